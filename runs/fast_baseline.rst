The fast grade's baseline
=========================

The fast grade runs ``clk_srch`` at 1.2288 GHz (813.8 ps) instead of 1.0752
GHz (930 ps), with ``clk_smem`` at 768 MHz as before. Before any speed work we
laid out the main line's RTL, release 2.2's function, with the flow unchanged
apart from the functional constraints, so that synthesis and every repair in
the flow aim at 813.8 ps. This page records how far that layout is from the
fast grade. It made no RTL or flow change for speed.

How it was run
--------------

``make fast-baseline`` at commit 4c56f5f runs the whole flow with
``FUNC_SDC=constraints/func_fast.sdc`` into ``build/srch_fast`` (the base
grade's constraints with the period alone changed, written by
``constraints/fast_grade.py``), then the views, the targets check (into
``build/checks_fast``), the path table and ``signoff run
signoff/srch_fast.toml -D layout=build/srch_fast``. Global routing left no
overflow, so the flow went on through detailed routing, the ECO rounds and
the GDS. Make found every layout stage up to date at commit 4c56f5f, so the
layout's inputs are that commit's. Its sign-off was run twice: first with
the testbench of commit 1ee5d93, which failed the bench, coverage, mutant
and gate simulation checks on ``reset_smem`` as below and the record check
for want of a row, then, as the record, with ``make fast-baseline
SIGNOFF_FLAGS=--record`` at 4c56f5f, with the testbench for both grades. The
record run gave::

   PASS  slack        42 of 42 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

with every other check passing as in the base grade's runs. The plan
expected this run to fail on timing. It did not, so the baseline has no
failing path to sort by cause (section Causes, and what the speed job would do). The testbench fix of
commit faee08f, which keeps an abort's reset release clear of clock edges,
came after this run and was not in it.

The testbench first
-------------------

On release 2.2's testbench and RTL, eleven of the twelve bench runs passed at
``+period_ns=0.8138`` and ``reset_smem`` failed, both in our simulator and in
the sign-off command's build. The first run's bench check read::

   FAIL  bench        15 of 16 items passed
         fail run/test=reset_smem: BENCH FAIL, after: ABORT error 2, one pass dropped:
         fall -7.99, reaches the sequencer -6, error 4 after 127 cycles

and the run's log::

   ERROR at 718301.683 ns: error 2, one pass dropped, rst_smem_n +162.27 cycles from the
   event: event at 718172.396 ns, 718172.079 ns in the calibration job, so the job did
   not repeat

The 1 ps time precision had made the clock 814 ps, and the abort sweep lined
its jobs up on the 7-cycle pattern of the base grade, which does not exist at
8:5. The testbench now runs at both grades (tb/README.rst, section Clock
grades). The same failure made the first run's coverage, mutant and gate
simulation checks fail, since each plays ``reset_smem``.

Synthesis and starting utilization
----------------------------------

======================================  ==============  ==============
figure                                  base grade      fast grade
======================================  ==============  ==============
synthesis cells                         49,776          50,856
SLVT cells after synthesis              2,886 (5.8%)    4,537 (8.9%)
synthesis area (um²)                    13,236.9        13,345.9
cells at global placement               52,109          53,038
starting utilization, floorplan check   52.7%           53.0%
setup at global placement               +24.7 ps        -27.6 ps
======================================  ==============  ==============

Synthesis at 813.8 ps took 1,080 more cells and 109 um² more than at 930 ps,
most of it SLVT cells on the arithmetic. The floorplan check passes at 53.0%
(``ok   utilization 53.0%``), the top of its band of 52% within a point. So
there is no room left in the band for anything the speed work adds, and the
bound of release 3.0 must be set from this figure before that work starts.
The base grade's layout of the same RTL starts at 52.7%.

Timing
------

Sign-off's slack check passed at the fast grade, 42 of 42 items. Setup at
SS in functional mode is +26.7 ps with no failing endpoint, so the total
negative slack is 0 and no unit has a failing endpoint::

   setup/func/SS 0.026728 ns (at least 0), u_step1.u_psc_mf.history[132]$_DFFE_PP_/QN
                 to u_step1.u_psc_mf.inner_q[6]$_DFF_P_/D
   output_setup/func/SS 0.10582 ns (at least 0), u_step1.u_psc_mf.correlation_q[31]$_DFF_P_/QN
                 to scan_out[3]
   hold/func/FF 0.012834 ns (at least 0), scan_in[2] to u_step1.u_psc_mf.a3_i[7]$_DFF_P_/SI

==================================  ===========================================
figure                              fast grade baseline
==================================  ===========================================
setup WNS / TNS, SS, func           +26.7 ps / 0 ps, no failing endpoint
hold, FF                            +12.8 ps
worst output port                   +105.8 ps (chain 3's last flop to ``scan_out[3]``)
worst input port                    +30.0 ps (``res_ready`` to ``u_res_if``, path table)
clk_srch skew                       23.9 ps
clk_srch insertion at the flops     214.7 to 238.7 ps
SLVT share                          6.8% (4,030 of 59,024)
==================================  ===========================================

The path table (``make path-table``, with the flow's own timing of the final
database and its SPEF) reads +21.2 ps for the worst endpoint, 5.5 ps below
sign-off's figure, and this histogram of the 27,498 setup endpoints::

   slack (ps)     endpoints
   0 to 20               0
   20 to 40             16
   40 to 60            104
   60 to 80            234
   80 to 100           605
   100 and up       26,539

The 20 worst distinct paths, one for each pair of start and end register
banks, all end at flops. None starts at an SRAM or ends at a clock gate
enable, so those columns are left out. Launch is the late clock arrival at
the start, and cells include each cell's clock-to-output or delay.

=====  =====  ======  ======  ====  =====  ================================================================
slack  depth  launch  cells   wire  port   start to end
=====  =====  ======  ======  ====  =====  ================================================================
21.1   14     233.6   714.4   2.8          ``u_psc_mf.history`` to ``u_psc_mf.inner_q``
24.7   17     229.9   719.0   2.2          ``u_psc_mf.history`` to ``u_psc_mf.inner_i``
30.0   8      240.3   207.6   3.3   469.0  ``res_ready`` to ``u_res_if.word_index``
31.8   18     240.7   710.8   3.9          ``u_psc_mf.correlation_i`` to ``u_psc_energy.magnitude``
33.1   18     230.3   708.3   3.7          ``u_psc_mf.correlation_q`` to ``u_psc_energy.magnitude``
39.3   18     237.3   654.5   17.7         ``u_profile_acc.word_energy`` to ``u_slice2.memory_write_data``
39.8   20     232.1   698.4   3.0          ``u_energy.round_value`` to ``u_energy.square_value`` (step 3)
41.5   18     237.0   702.9   2.9          ``u_fht.out_i`` to ``u_ssc_corr.energy_middle`` (step 2)
44.1   7      240.3   192.9   2.8   469.0  ``res_ready`` to ``u_res_if.res_last``
44.8   3      240.3   44.8    22.7  431.4  ``scan_in[10]`` to a spare ``clk_smem`` flop's ``SI``
45.0   8      240.3   192.1   9.9   469.0  ``res_ready`` to ``u_res_if.res_data``
45.7   8      240.3   205.8   3.0   469.0  ``res_ready`` to ``u_res_if.sending``
50.4   7      240.3   187.3   2.9   469.0  ``res_ready`` to ``u_res_if.valid_register``
50.5   3      240.3   45.8    16.4  431.8  ``scan_in[8]`` to ``u_smem_fifo.entries``' ``SI``
55.5   19     246.4   653.7   6.8          ``u_profile_acc.word_energy`` to ``u_slice0.memory_write_data``
58.2   18     236.4   665.7   25.4         ``u_slice2.stored`` to ``u_slice2.memory_write_data``
58.8   16     237.4   694.7   1.6          ``u_fht.stage3_i`` to ``u_fht.delay4_i`` (step 2)
59.4   20     237.4   683.6   5.5          ``u_profile_acc.word_energy`` to ``u_slice1.memory_write_data``
60.9   18     237.8   699.1   1.9          ``u_fht.stage3_q`` to ``u_fht.out_q`` (step 2)
62.6   3      240.3   43.5    14.7  424.1  ``scan_in[5]`` to a spare ``clk_smem`` flop's ``SI``
=====  =====  ======  ======  ====  =====  ================================================================

Causes, and what the speed job would do
---------------------------------------

No path fails, so there is no failing group to fix. The nearest paths fall
into the groups below. Each has at least 21 ps, and the table gives what the
speed job would change if it wants more margin on the one layout that must
sign off at both grades, and the rule of the plan that the change must keep.

.. list-table::
   :header-rows: 1

   * - group
     - cause
     - fix
     - rule kept
   * - step 1 matched filter, ``history`` to ``inner_i`` / ``inner_q``, +21 ps
     - 14 to 17 levels of adders over four samples of one lane
     - Vt and sizing first, else a register stage inside the inner sum (RTL)
     - step 1 takes 1,280 cycles per slot per antenna, so a stage adds latency and no cycles
   * - step 1 energy, ``correlation`` to ``magnitude``, +32 ps
     - the 24-bit squares and their sum in one cycle
     - a register between the squares and their sum (RTL)
     - the same
   * - profile write-back, ``word_energy`` or ``stored`` to ``memory_write_data``, +39 ps
     - the 16-bit add, saturation and select of the profile slice, with 17.7 to 25.4 ps of wire to slice 2
     - placement of each slice next to its profile SRAM, and a stage only if the read-to-write time stays within four cycles
     - the energy word is written back at most four cycles after its read
   * - step 3 energy, ``round_value`` to ``square_value``, +40 ps
     - a 13-bit signed square in one cycle
     - a register inside the square (RTL)
     - one chip per cycle in step 3
   * - step 2 FHT, ``out`` / ``stage3`` to ``energy_middle``, +42 ps
     - the last butterfly stages and the energy's square
     - Vt and sizing
     - the interface's cycle figures for step 2
   * - ``res_ready`` into ``u_res_if``, +30 ps
     - the 465 ps input budget leaves 349 ps for the port's input buffer and 7 or 8 levels of word and handshake logic
     - placement of ``u_res_if`` at its pins and sizing, with no register at the port
     - the interface's cycle figures for ``res_ready``, which a register would move
   * - ``scan_in`` to the ``clk_smem`` chain heads (``SI``), +45 ps
     - the 420 ps scan budget against the 813.8 ps bound of the crossing
     - placement of the chain heads near their pins
     - none

Clock gate enables arrive early in this layout. None of the 20 worst paths
ends at one, so the plan's rule that an enable arrives ahead of its gate,
which sits early in the tree, needs no change here.

Power and IR drop
-----------------

Power is sign-off's, on the whole workload run at each grade's period, with
the stated SRAM power of that grade. The fast grade's column is the record
run's (24.213 mW against 24.208 mW in the first run, whose testbench ran the
clock at 814 ps). The base grade's column is ``signoff run
signoff/srch.toml -D layout=build/srch_fast --only slack,power,ir,goals`` on
the same layout, with the testbench of commit 1ee5d93 at 930 ps. Its goals
check judged both power goals (pass) and could not judge the step-1 cycles
and the die area, which that partial run does not measure.

.. list-table::
   :header-rows: 1

   * - figure
     - fast grade
     - base grade
   * - power, ``power_mw``
     - 24.21 mW (goal 28.5)
     - 21.36 mW (goal 25.0)
   * - standard cells, clock + sequential + combinational
     - 2.53 + 6.06 + 3.26 = 11.85 mW (goal 15.4)
     - 2.23 + 5.32 + 2.86 = 10.42 mW (goal 13.5)
   * - SRAMs, Liberty plus stated
     - 12.36 mW
     - 10.94 mW
   * - coverage, lines / branches
     - 98.8% / 96.5%
     -
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     -
   * - static IR drop, VDD / VSS
     - 1.61% / 1.92%
     - 1.42% / 1.70%
   * - setup at SS, func
     - +26.7 ps
     - +142.9 ps
   * - hold at FF
     - +12.8 ps
     - +12.8 ps

The plan estimated about 24.5 mW and 1.61% and 1.93% of drop at the fast
grade from release 2.1's cells.

What this means for release 3.0
-------------------------------

The flow, unchanged apart from the period, closed the fast grade at sign-off
(SIGNOFF PASS of srch_fast), and the same layout meets the base grade's
timing with +142.9 ps and its power goals. Its full sign-off under srch was
not run. The speed job therefore starts from a layout that meets both
grades' timing and power goals, with the starting utilization at the top of
the floorplan check's band. What remains for release 3.0 is one layout that
signs off in full under both configurations, with the locked testbench, and
the bound on starting utilization.

What was not run
----------------

The baseline's gating check, gating faults, spare-row fault copies, views
check and our own simulations were not run on ``build/srch_fast``, since
they do not depend on the period or belong to the base grade's sign-off.
Timing rests on the SRAMs' typical-only views, derated by 10%, so every
figure that touches an SRAM is an estimate.
