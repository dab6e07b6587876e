First full pass to GDS
======================

The back end took the placed design through scan stitching, the clock tree,
routing, filler and the GDS, and the whole sign-off run was then made in both
modes. The first run showed five faults, all in the flow and the constraints.
The second, after the fixes below, failed only for the unlisted lockup latches
and the missing figure record.

First sign-off run (commit 419da02)
-----------------------------------

::

   ERROR rtl          yosys exited with 1: final.v:217384: ERROR: Cannot add cell `\scan_enable_0_0'
                      because a signal with the same name was already created
   FAIL  parasitics   624 of 56785 loaded nets have no or partial parasitics: scan_enable_0_0, ...
   FAIL  constrained  9 register clock pins have no clock: u_step1.u_profile_acc.u_profile0.u_macro/clk, ...
                      1329 endpoints are unconstrained: u_step1.u_profile_acc.u_profile0.u_macro/addr_in[0], ...
                      16 inputs have no set_input_delay: scan_in[0], ...
   FAIL  slack        hold/shift/FF: -0.038699 ns, u_smem_fifo.write_pointer_gray[2] to
                      u_smem_fifo.g_pointer_sync[2].u_write_pointer_sync.stages[0]; 75 of 25609 endpoints miss
   FAIL  exceptions   2 of 12 exceptions match no path in any mode: set_false_path at constraints/func.sdc:61, 63

The causes:

* The tree stage takes the SRAM clock pins off their nets while the tree is
  built and hangs each on a buffer of its own afterwards. An inner ``lmap`` in
  that loop reused the loop's variable, so the pins were never reconnected and
  all nine SRAMs were unclocked. The flow's own timing therefore left out
  every SRAM path, which is why it read +45.8 ps of setup.
* The scan enable tree named each buffer after the net it drives, which is
  legal in the database but not in a Verilog netlist, so every check that
  reads the final netlist stopped.
* Shift mode times clk_smem and clk_srch together from one tester clock. The
  FIFO's Gray pointers then get a hold check across the two trees, which the
  flow had repaired only in functional mode.
* The functional constraints cut the scan ports with false paths instead of
  giving them budgets, and those false paths matched nothing once case
  analysis held scan_en at 0.

The fixes: the SRAM pins are reconnected through a variable of their own, the
enable buffers are named ``scan_enable_buffer_*``, a new stage repairs hold
under the shift constraints after the tree, and the scan ports get the
command stream's budget in functional mode (3 ns in shift) with a bound where
a chain starts on clk_smem flops.

Second sign-off run (commit 71b63cf)
------------------------------------

=======================  ===================  ===================
figure                   first run            second run
=======================  ===================  ===================
SRAM clock pins clocked  0 of 12              12 of 12
setup, func SS           +55.4 ps             +15.6 ps
hold, worst corner       -38.8 ps (shift)     +11.8 ps (shift FF)
checks failed or error   13                   2
placed cells             55,092               55,745
=======================  ===================  ===================

Setup fell by 40 ps once the SRAM paths were timed, and the flow's own
extraction agreed with sign-off within 5 ps (+10.9 against +15.6 ps). The
second run passed placement, grid, routing (0 router violations), DRC (0
beyond the 14 rules that stock ASAP7 blocks break too), LVS (metal traced to
pins, since ASAP7 has no LVS deck), equivalence, the RTL comparison, gate-level
simulation, crossings, power (32.1 mW on the workload, 17.7 mW of it the
SRAMs' stated figures) and IR drop (1.85% against 3%). It failed only on:

::

   FAIL  structure    5 latches not listed under [[allow]] what = "latch": scan_lockup_5, ... scan_lockup_9
   ERROR record       runs/signoff.csv has no row for srch: run once with --record, and commit it

The lockup latches are there on purpose and are now listed. The figures are
recorded by the next run.

Not checked: timing rests on typical-only SRAM views derated by 10%, so it is
an estimate. Sign-off's DRC ran on 66 of the die's 330 windows. The SRAMs have
no layout, so DRC and LVS take them as their LEF pins.
