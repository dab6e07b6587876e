Unit boundaries
===============

The top module ``srch`` holds the reset synchronizers, the FIFO, the sample
distributor, the command, sequencer and result units, three clock gates and the
three step units. Every unit below is in ``rtl/``, one module per file. Inside
``clk_srch`` every unit takes ``reset``, the synchronized reset (active high),
and uses it synchronously. A pulse is high for exactly one cycle.

Clocks
------

``clk_srch`` runs free into the FIFO read side, ``sample_dist``, ``cmd_if``,
``seq``, ``res_if`` and the group table. Each step unit runs on its own gated
clock from a ``clock_gate``, whose enable ``seq`` drives from a register. The
enable is high while the step is active and while ``reset`` is asserted, and it
rises at least one cycle before ``seq`` sends the step any pulse. Results that
a step unit holds in registers stay readable while its clock is stopped.

Wrappers
--------

=============  ===========================================================================
module         ports
=============  ===========================================================================
clock_gate     clk, enable, test_enable, gated_clk (ICGx2_ASAP7_75t_L inside)
reset_sync     clk, reset_n_in, reset (async assert, release after STAGES clk edges, 2 by default)
sync_bit       clk, reset, data_in, data_out (two flip-flops, for levels only)
sram_256x128   clk, enable, write, address[7:0], write_data[127:0], read_data[127:0]
sram_256x32    clk, enable, write, address[7:0], write_data[31:0], read_data[31:0]
sram_128x64    clk, enable, write, address[6:0], write_data[63:0], read_data[63:0]
regfile_64x64  clk, write, write_address[5:0], write_data[63:0], read, read_address[5:0], read_data[63:0]
regfile_32x46  clk, write, write_address[4:0], write_data[45:0], read, read_address[4:0], read_data[45:0]
=============  ===========================================================================

Each memory wrapper holds one macro instance named ``u_macro``. A read issued
in cycle t gives ``read_data`` in cycle t + 1, straight from the macro, and the
user registers it before any logic. A single-port macro reads or writes in a
cycle, never both. A two-port macro may read one address and write another in
the same cycle, and never reads the address written in that cycle. Our own
models of the macros are in ``macros/``.

smem_fifo
---------

============================================  ===  ===========================================
port                                          dir  meaning
============================================  ===  ===========================================
clk_smem, smem_reset                          in   write side clock and synchronized reset
srch_reset_at_smem                            in   rst_srch_n synchronized to clk_smem
smem_tdata[63:0], smem_tvalid, smem_tlast     in   sample port
smem_tready                                   out
clk_srch, srch_reset                          in   read side clock and synchronized reset
fifo_valid, fifo_data[63:0], fifo_last        out  read side
fifo_ready                                    in
smem_in_reset                                 out  clk_srch level: the write side is in reset
============================================  ===  ===========================================

sample_dist
-----------

=====================================================  ======  ======================================================
port                                                   dir     meaning
=====================================================  ======  ======================================================
fifo_valid, fifo_data[63:0], fifo_last, fifo_ready     in/out  FIFO read side
pass_start                                             in      pulse: start a pass
pass_chip_rate                                         in      with pass_start: 0 four samples a cycle, 1 one chip a cycle
pass_drop                                              in      with pass_start: take the pass up to its tlast and send nothing
pass_slots[3:0]                                        in      with pass_start: S
pass_abort                                             in      pulse: stop the pass, or a tail drop, now
pass_done                                              out     pulse: the pass's last expected group has been sent
pass_early                                             out     pulse: tlast came early, the pass has ended
pass_dropped                                           out     pulse: the tlast of a dropped pass has been taken
quad_valid, quad_data[31:0], quad_first, quad_last     out     samples 4q to 4q + 3, sample k in byte k
chip_valid, chip_data[15:0], chip_first, chip_last     out     samples 2c (bits 7:0) and 2c + 1 (bits 15:8)
=====================================================  ======  ======================================================

``quad_first`` and ``quad_last`` mark the pass's first and last group (and
``chip_first``, ``chip_last`` alike). The distributor registers the sample
buses on their way along the strip, so the steps see them a few cycles after
``pass_start``. Beats after the expected count are dropped up to the tlast
before the next pass begins. A pass started with ``pass_drop`` is taken at a
beat a cycle up to its tlast, whatever its length, and no step sees it. The
sequencer uses it for the passes that a job still expects after error 2, 3 or
5 (error 5 from release 1.1 on).

step1
-----

Holds ``psc_mf``, ``psc_energy``, ``profile_acc`` with ``u_profile0`` to
``u_profile2``, and ``peak_list``.

====================================================  ===  ===================================================
port                                                  dir  meaning
====================================================  ===  ===================================================
clk, reset                                            in   gated clock
cfg_shift[3:0]                                        in   STEP1_SHIFT
cfg_floor[15:0]                                       in   STEP1_FLOOR (release 1.1)
pass_start, first_pass, slots[3:0]                    in   pulse and its fields
abort                                                 in   pulse: drop the pass, back to idle
quad_valid, quad_data[31:0], quad_first, quad_last    in
pass_done                                             out  pulse: the pass's last profile write is done
scan_start                                            in   pulse: build the peak list
scan_done                                             out  pulse
peak_valid[7:0]                                       out  entry valid
peak_position[7:0][12:0], peak_energy[7:0][15:0]      out  entries, 0 is the best
update_cycles[15:0]                                   out  step-1 cycle count, cleared by pass_start with first_pass
====================================================  ===  ===================================================

step2
-----

Holds ``ssc_corr`` with ``u_ssc_energy``, ``cfd`` and ``u_group_table``.

========================================================  ===  =================================================
port                                                      dir  meaning
========================================================  ===  =================================================
clk, reset                                                in   gated clock
clk_free                                                  in   clk_srch, for the group table
pass_start, first_pass, slots[3:0], position[12:0]        in   pulse and its fields
abort                                                     in   pulse
quad_valid, quad_data[31:0], quad_first, quad_last        in
pass_done                                                 out  pulse: the pass's last energy write is done
decode_start, bank                                        in   pulse and its field
decode_done                                               out  pulse
group[5:0], frame_slot[3:0]                               out  reset to 0
metric_best[31:0], metric_second[31:0]                    out
table_write, table_address[6:0], table_data[63:0]         in   clk_free side
table_ready                                               out  low in a cycle when the decoder reads the table
========================================================  ===  =================================================

A table write takes place in a cycle with ``table_write`` and ``table_ready``
both high. ``table_ready`` may depend on ``table_write`` only through
registers.

step3
-----

Holds ``gold_gen`` (eight), ``cpich_bank``, ``cpich_energy`` with
``u_cpich_energy``. Parameter ``HYPOTHESES``.

========================================================  ===  =================================================
port                                                      dir  meaning
========================================================  ===  =================================================
clk, reset                                                in   gated clock
cfg_shift[4:0]                                            in   STEP3_SHIFT
setup_start                                               in   pulse: find b and position the generators
group[5:0], frame_slot[3:0], position[12:0]               in   with setup_start
slots[3:0], long, periods[3:0]                            in   with setup_start
setup_done, setup_error                                   out  pulse; error when the window fits nowhere
pass_start, first_pass                                    in   pulse after setup_done
abort                                                     in   pulse
chip_valid, chip_data[15:0], chip_first, chip_last        in
pass_done                                                 out  pulse: pass consumed and its last energy written
result_start                                              in   pulse: find the best code and hypothesis
result_done                                               out  pulse
code_index[2:0], hypothesis[4:0]                          out
energy_best[31:0], energy_second[31:0]                    out
========================================================  ===  =================================================

``seq`` runs setup before every step-3 pass, since each pass is the same burst.

cmd_if, seq, res_if
-------------------

These three share the free clock and are defined together with the top. The
step units see only the signals above.
