Release 2.0 power analysis: where the baseline's power goes
===========================================================

The baseline (runs/baseline_2_0.rst) draws 32.15 mW on the whole workload
run: 12.55 mW of SRAM Liberty power, 5.10 mW of SRAM power that the
specification states and sign-off adds to each instance, and 14.50 mW of
standard cells. This page takes it apart by unit, clock domain, SRAM and
register bank, and sets out which clock gates release 2.0 builds.

How it was made
---------------

Two inputs, both of the baseline:

* the power check's per-instance figures (``power/instances.tsv`` of its
  sign-off run, typical corner, the whole workload run) and its final netlist;
* the register activity of the same workload run at gate level on the
  baseline's synthesized netlist (``make gating-activity``): for every
  register bank the rising edges at its clock and the cycles in which at
  least one of its flops would take a new value (D differs from its state),
  and for every SRAM clock pin its edges and the cycles with an access on it.

The tables were printed by::

   python3 checks/power_table.py --instances POWER/instances.tsv \
       --netlist build/srch/final/srch.v --activity ACTIVITY.tsv

Clock cells (the tree's buffers and the gates) are counted apart from the
units. The synthesized netlist keeps no unit name for combinational cells, so
their 2.80 mW is not split by unit.

By class, unit and clock domain
-------------------------------

============  =====
class         mW
============  =====
SRAMs         12.55
flops         8.43
clock cells   3.27
logic         2.80
============  =====

=============  =====  =====
unit           SRAM   flops
=============  =====  =====
u_step1        7.10   2.50
u_step3        1.45   3.61
u_step2        4.00   0.35
u_smem_fifo    0      1.16
u_sample_dist  0      0.32
u_cmd_if       0      0.30
u_seq          0      0.11
u_res_if       0      0.06
=============  =====  =====

=====================  =====  ===========  =====
clock domain           flops  clock cells  mW
=====================  =====  ===========  =====
clk_smem, free         1.02   0.50         1.52
clk_srch, free         0.94   0.51         1.45
clk_srch, step 1 gate  2.50   0.73         3.23
clk_srch, step 2 gate  0.35   0.16         0.51
clk_srch, step 3 gate  3.61   1.37         4.98
=====================  =====  ===========  =====

Step 3 runs its gate open in 82,515 of the run's 180,781 ``clk_srch``
cycles and its registers take 4.98 mW with their tree, more than step 1's
with half the cycles. The sample FIFO's 16 entries take 1.02 mW on
``clk_smem``, which runs in all 129,129 of its cycles.

SRAMs
-----

Each SRAM model charges a fixed energy at every edge of its clock pin, with
or without an access, and 0.129 mW of leakage. The saving of an access gate
is therefore the model's clocked power times the share of edges without an
access.

========================  ======  ===========  =============  =====  =========
SRAM                      pins    clock edges  access cycles  mW     saving mW
========================  ======  ===========  =============  =====  =========
profile 0 (256x128)       1       43,843       17,154         0.832  0.428
profile 1 (256x128)       1       43,843       17,152         0.833  0.428
profile 2 (256x128)       1       43,843       8,577          0.832  0.565
Golay delay 64x64         2       87,686       77,313         1.536  0.166
Golay delay 32x46, I      2       87,686       77,313         1.534  0.166
Golay delay 32x46, Q      2       87,686       77,313         1.535  0.166
group table 128x64        1       180,781      129            3.021  2.890
step-2 energies 256x32    1       53,224       15,121         0.981  0.610
step-3 energies 256x32    1       82,515       1,536          1.449  1.296
========================  ======  ===========  =============  =====  =========

Together 6.72 mW, which would take the SRAMs from 12.55 to about 5.8 mW. The
step-2 energy memory is read in every decoding cycle (15,121 accesses, as the
review's finding P5 counts), and the Golay delays are read and written in
every cycle of a step-1 pass, so they gain least. The group table is clocked
in every cycle and used in 129.

Register banks
--------------

The banks with the largest power in cycles when none of their flops would
change (flop power times the share of such edges), of 518 in all:

==================================================  =====  ===========  =============  =======  ======
bank                                                flops  clock edges  change cycles  flop mW  idle mW
==================================================  =====  ===========  =============  =======  ======
step-3 pair 0..3 shadow chain (each)                512    82,515       428 to 1,676   0.31     0.30
step-3 pair 0..3 sums (each)                        512    82,515       6,124          0.31     0.29
``u_cmd_if.table_data``                             64     180,781      64             0.084    0.083
step-3 code generator 0..7 frame start (each)       18     82,515       2              0.082    0.082
``u_smem_fifo.output_register``                     65     180,781      57,984         0.104    0.071
``u_sample_dist.beat_data``                         64     180,781      57,984         0.099    0.068
``u_smem_fifo.entries[0..15]`` (each)               65     129,129      3,624          0.057    0.055
``u_step1.u_psc_mf.delay16_i``, ``_q`` (each)       704    43,843       38,566         0.39     0.047
command head, skid and table words (each)           32     180,781      64 to 194      0.042    0.042
``u_step1.u_profile_acc.u_slice2.stored``           128    43,843       3,840          0.046    0.042
``u_step1.u_peak_list.entry_energy``                128    43,843       48             0.040    0.040
``u_res_if.res_data``                               32     180,781      21             0.039    0.039
step-3 pair 0..3 code and sample pipeline (each)    56     82,515       77,313         0.033    0.002
==================================================  =====  ===========  =============  =======  ======

A flop's power here includes its data toggles, so the idle share is an upper
bound for what a gate saves on the flops. A gate also stops the leaf buffers
below it, which the table leaves out.

Candidate gates
---------------

A gate was built where the idle share reaches 0.05 mW per gate and an existing
load condition of the unit, made from its own registers, can open it. A gate
costs about 0.001 to 0.005 mW in the first gated layout (its ICG cell's own
power), plus one or two gates of enable logic.

====================================  =====  =============  ===========  ==========================================
candidate                             gates  saving (mW)    cost (mW)    decision
====================================  =====  =============  ===========  ==========================================
SRAM clock pins                       12     6.72           0.03         built, opened by each pin's access enable
step-3 pair shadow chains             4      1.21           0.004        built, copy and drain count
step-3 pair sums                      4      1.14           0.004        built, accumulate or clear
FIFO entries                          16     0.88           0.013        built, the entry's write
step-3 frame starts                   8      0.66           0.008        built, the setup's save state
group table entry register            1      0.083          0.001        built, the entry's load condition
FIFO output and distributor beat      2      0.14           0.005        not built: their loads follow ``fifo_ready``
                                                                         through the FIFO's pop, a path the design
                                                                         already keeps short, and a gate's enable
                                                                         has less of the cycle than a flop's D
Golay 16-cycle delay lines            2      0.09           0.005        not built: under 0.05 mW a gate
command head, skid and table words    3      0.13           0.006        not built: under 0.05 mW a gate
peak list entries                     1      0.07           0.002        not built: an entry loads on the
                                                                         eight-entry compare of the same cycle,
                                                                         so no register holds the enable
packet word ``res_data``              1      0.04           0.001        not built: under 0.05 mW
step-3 pair pipeline                  4      0.01           0.016        not built: moves in 94% of a step's
                                                                         cycles; built in the first gated layout
                                                                         and taken out (see runs/gated_layout.rst)
====================================  =====  =============  ===========  ==========================================

With the gates built, the expected SRAM power is about 5.8 mW and the flops
save up to 3.9 mW before the tree's share, so the standard cells come to at
most about 10.6 mW and the total to about 21.5 mW.

Goals
-----

The goals set in signoff/srch.toml before the RTL changed are 25.0 mW for
``power_mw`` and 13.5 mW for the standard cells' sum. The analysis would
allow tighter ones, but they are kept as set, because the SRAM part rests on
the kit's models, which charge every edge whether the SRAM is enabled or not,
and a compiled SRAM that draws little when deselected would show a smaller
gain. The standard-cell goal stands on its own.

All figures are estimates: the SRAM views are typical only, and the activity
comes from a simulation without cell delays.
