ECO 2: a sample-memory reset during an abort, on the routed release 1.1 database
===================================================================================

ECO 2 fixes the hang of releases 1.0 and 1.1 when ``rst_smem_n`` reaches the
sequencer in the cycle that aborts a job for error 2, 3 or 5, or in the ABORT
cycle after it (release 1.2). It was made on release 1.1's final database,
which is ECO 1's, as eco/README.rst describes. This page records the size of
the fix, the runs that decided the method and the figures of the last one.
The release run is in runs/release_1_2.rst.

Where the fix goes
------------------

The probe's traces (``make probe-abort-smem-reset``) show two cases. A rise of
``smem_reset_rise`` in the cycle that finds the error is spent there, because
the error found first has priority over error 4, and ABORT then starts a drop.
A rise in the ABORT cycle is not looked at by ABORT, and its abort pulse
reaches ``sample_dist`` in the same cycle as the drop's start, where the
clear wins. In both the sequencer then waits in DROP for a ``pass_dropped``
that cannot come. A drop start and an abort one cycle apart, and a rise in
DROP, already end the job. So the fix is in ``u_seq`` alone: one flop keeps a
rise from the cycle whose next state is ABORT, and ABORT drops nothing when
that flop or a rise in its own cycle is set. The distributor is unchanged.
The specification's section Releases gives each case.

Size of the fix
---------------

The twice-patched copy synthesizes to 49,467 cells. The register comparison
against release 1.1's synthesized netlist finds one new flop,
``u_seq.smem_reset_at_abort``, and leaves the 23 compare points that read it
undecided, all registers of ``u_seq``: the state, ``passes_due``, the
distributor's start, drop and chip-rate pulses, ``dist_open``,
``dist_finished``, ``unit_finished``, ``packet_start``, ``packet_kind``, the
three gate enables, ``antenna``, ``pass_first``, ``pass_expected`` and
``job_busy``. The match (eco/README.rst) finds that 7 of them keep their
function, and that the other 16 and the new flop have cones of 151 gates in
the new netlist, where the database holds 202 gates for the same 16 cones.
The fix's own size is therefore 152 cells of new logic. Of these, 68 nets
match a database net (59 compared over every input combination, 9 with more
than 20 inputs by 4,096 random patterns, which the equivalence check then
covers), so 51 gates and the flop come in and 16 D pins are reconnected.

The goals in ``signoff/srch_eco2.toml`` were set from these figures before
the first layout:

===============  =====  ====================================================
figure           max    reason
===============  =====  ====================================================
cells_added      65     the 52 cells that come in and a quarter more for
                        repair, as in ECO 1
cells_removed    202    at most the database's gates of the 16 changed cones
cells_resized    0      start cells are dont_touch in every repair
cells_moved      0      start cells are locked from the edit on
nets_rerouted    208    four a new cell, ECO 1's rule (two nets a cell, and
                        as many neighbours again)
===============  =====  ====================================================

Runs that decided the method
----------------------------

Each run started from ``build/eco1/final`` and was judged by sign-off's
layout checks (``--only`` without the bench, into folders of their own).

#. **Support.** The first match compared two nets only when their cones read
   the same registers. The seven registers whose function did not change
   read the new flop structurally, because synthesis shares the next-state
   logic, so all 23 were reconnected and 63 gates came in. A variable that
   one cone reads and the other does not now has to leave that cone's
   function unchanged (checked with the variable at 0 and at 1), and the
   seven keep their D nets and hold buffers.
#. **dont_touch.** The edit stopped at the first D pin that it reconnected:
   ECO 1's repairs marked every start cell dont_touch, and the database keeps
   the marks. ``eco/eco2_start.tcl`` now takes them off a copy of the start,
   and the edit sets its own.
#. **Units.** The per-unit report stopped the edit: the unit picture gave one
   new gate to step 2 and one to the sample FIFO and distributor, and one
   removed gate to the distributor, because at the boundary a gate takes the
   unit of the nearest named cells, and these read the distributor's output
   registers or ECO 1's state decode. New gates are now named after the unit
   whose registers they feed (all ``u_seq``), and the distributor's unit is
   allowed, as eco/README.rst explains. The removed gate, an AND5 of the
   distributor's pass flags, remains in the report under that unit.
#. **Output paths.** The first complete layout signed off its layout checks
   (frozen, equivalence, slack, DRC, IR, routing) with 52 cells added and 31
   removed, but the output port slack at the slow corner fell from +119.4 to
   +110.3 ps, reset synchronizer to ``res_valid``. Seven new gates had been
   matched to ``rebuffer1713``, an inverter of the reset tree that lies on
   that path. The match now takes a net on an output port's path only when
   nothing else matches, and no such net was taken: the slack is +121.7 ps.
#. **A patch without the fix.** Once, the patch was written from the wrong
   base and left out ``rtl/seq.sv``. The register comparison found no
   difference, nothing came in, and the per-unit report stopped the stage
   with "no cell added or removed, which an ECO cannot be".

The last run
------------

Commit 46e59d5, ``make eco2-layout`` and ``make eco2-checks``. On the same
database ``make eco2-signoff SIGNOFF_FLAGS=--record`` at commit 7fa136c gave
SIGNOFF PASS for ``signoff/srch_eco2.toml`` (30 passed, faults included) and
wrote its figures into runs/signoff.csv. The release run
(runs/release_1_2.rst) rebuilt the same database from a fresh clone. The
stages printed:

::

   eco1: 52 cells added, 31 dead cells removed
   eco1: u_seq.smem_reset_at_abort$_DFF_P_ joins chain 8 ahead of u_seq.state\[3\]$_DFF_P_ (1.0 um away)
   eco1: repair added 0 cells
   unit report: sample FIFO and distributor: 0 added, 1 removed
   unit report: command, sequencer, results, resets, gates: 52 added, 30 removed
   unit report: PASS, every added and removed cell lies in the units of the fix
   eco1: 146 nets routed again
   eco1: 0 router violations left after detailed routing call 1

The new flop sits 1.0 um from the flop it precedes on chain 8, and the
chains still hold 818 to 827 flops. Repair added no buffer in functional
mode and none in shift mode. Each stage took under 25 s.

The reset synchronizer's load, counted in the routed netlists: its output
drives 3 cells before and after, and its buffer and inverter tree holds 17
cells before and after, with 224 gate and flop pins at the leaves before and
222 after (10 pins of ECO 2's gates in place of 12 of the removed ones). No
new cell hangs on the synchronizer's output or on an output port's path.

==============================  ==========================  ==========================
figure                          release 1.1                 ECO 2
==============================  ==========================  ==========================
cells added / removed           380 / 97 (against 1.0)      52 / 31
start cells moved / resized     0 / 0                       0 / 0
nets routed again               1,145                       207 (sign-off's count)
setup slack, func SS            +23.4 ps                    +23.4 ps
hold slack, worst (FF)          +13.0 ps                    +13.0 ps
output port slack, func SS      +119.4 ps (to cmd_ready)    +121.7 ps (to res_valid)
res_valid clock-to-output       489 ps slow, 279 ps fast    489 ps slow, 279 ps fast
==============================  ==========================  ==========================

The nets routed again lie one under their goal of 208. The count is sign-off's
comparison of the two DEFs, which takes in every net whose wires moved, and
the router's own count is 146.

Tests of the fix
----------------

All lie in the second patch and run on the twice-patched copy:

========================================================  ==============================================
test                                                      where it runs
========================================================  ==============================================
``rst_smem_n`` swept across error 2 (one and five passes  bench run ``reset_smem``, part 11 (short form,
dropped), 3 and 5, quarter-cycle steps near each event,   two clock phases, CI and sign-off's bench);
jobs back to back, each next job checked against the      ``make eco2-sweep-full`` (five phases, with the
model, a time bound per job, the window checked           inside monitor, in ``make signoff``)
a job taken under a held ``rst_smem_n``, error found      bench run ``reset_smem``, part 12
before and after the release (F3)
a reset as the last dropped pass's tlast reaches the      the sweeps, which place falls around every
read side and at each later drop start                    dropped tlast and drop start
release 1.1's testbench and cases                         ``make eco2-release-cases`` (RTL) and ``make
                                                          eco2-release-cases-gate`` (routed netlist)
each reset alone in mid-traffic, and an access in the     bench runs ``reset_srch`` and ``reset_smem``
first cycle after each reset ends                         (parts 1 to 10), as in release 1.1
the defect's probe                                        ``make eco2-probe`` (passes);
                                                          ``make probe-abort-smem-reset`` still fails
                                                          on releases 1.0 and 1.1
========================================================  ==============================================

The sweep can reach a reset in the cycle that the read side takes a dropped
tlast only as a fall that closes the FIFO's read side in that cycle, so the
tlast is then not taken. The sweep therefore puts the reset in the cycle
before and the two after. With the clocks' 7:5 ratio a reset lands in 5 of
every 7 ``clk_srch`` cycles at one phase, which is why the short form runs
two phases.

Mutants of the fix
------------------

No mutant of sign-off's default draw falls on the fix's lines. We made four
by hand in a copy of the patched tree and ran bench run ``reset_smem`` on
each (commit 937ae0d's patch, the simulator's four-state run):

==============================================================  ===================================
change to ``u_seq``                                             first failure
==============================================================  ===================================
``smem_reset_at_abort`` held at 0                               error 2, one pass dropped, fall
                                                                +0.36 cycles from the event: hangs
ABORT ignores a rise in its own cycle                           the same job, fall +1.76: hangs
the flop set from ``state == ABORT`` instead of the next state  the same job, fall +0.36: hangs
ABORT ignores the flop                                          the same job, fall +0.36: hangs
==============================================================  ===================================

Each failed the run. The two faults of ``signoff/srch_eco2.toml`` (the fix
taken out, and a fix that tests the reset level) failed it too, in sign-off's
own ``faults`` check: the first hangs at the same job, the second sends error
3 before the held-reset job's last pass was dropped, and the next job's peaks
packet then never comes.

What was not run
----------------

* The match's 9 nets with more than 20 inputs were compared by random
  patterns only; the equivalence check of the whole netlist against the
  patched RTL proves them.
* Sign-off's mutants of other draws ran after the release run
  (runs/release_1_2.rst); none of them was aimed at the fix's lines.
