Clifden-SRCH release 1.0
========================

Release 1.0 is the searcher block as it goes to chip integration: the routed
block signed off in its frozen outline with the manufacturability rules
applied, its abstract and timing models, the pin order and the
rule-compliance report, and the files that rebuild them. The release commit
is 0a4bcac (0a4bcac22b1eef0040daebd4d95c4338c2e8f6b4). It carries no tag,
so it is checked out by its hash. One ``make release`` from a fresh clone of
it, with an empty build folder, gave SIGNOFF PASS under the sign-off command's
release bars (runs/release.rst). Every figure on this page comes from that
run. This page and the run's record were written in the commits after it,
which change only doc/, runs/ and the README.

What 1.0 contains
-----------------

* The specification, interface, unit boundaries and design review table
  (doc/), the bit-exact model and its generated cases (model/, tests/cases/).
* The RTL, 29 hand-written modules built with HYPOTHESES = 8 (rtl/), the
  SRAMs' simulation models (macros/), and the self-checking testbench with
  its unit benches and the four-state reset check (tb/, tests/).
* The constraints of the functional and scan shift modes (constraints/).
* The flow from synthesis to GDS with scan, clock tree, routing, the ECO stage
  and the hand-off views (flow/, tools/), our own checks (checks/) and the
  sign-off configuration (signoff/).
* The hand-off views that ``make views`` writes into ``build/srch/views/``:
  GDS, abstract LEF, timing models at the slow and fast corners, netlist,
  SPEF, the constraints of both modes, the pin order and the rule-compliance
  report. The integration notes list each with the command that builds it.

Figures
-------

From the release run of commit 0a4bcac:

=======================================  =====================  ====================
figure                                   specification          release 1.0
=======================================  =====================  ====================
clock, ``clk_srch``                      1.0752 GHz (930 ps)    930 ps
setup slack, SS 0.63 V 100 C, func       at least 0             +23.4 ps
hold slack, worst of modes and corners   at least 0             +13.0 ps (FF)
die area                                 at most 29,746 um²     29,746 um²
cells at synthesis / placed / routed     about 52,000 placed    49,406 / 51,729 / 55,348
static IR drop, VDD / VSS                within 3% a rail       1.55% / 1.85%
router and DRC violations                none                   0 and 0
power on the sign-off workload                                  32.05 mW (see Power)
coverage, lines / branches               90%                    98.7% / 97.0%
mutants caught, all / control            87% / 70%              30 of 30 / 20 of 20
step-1 cycles, 15 slots, two antennas    at most 38,400         38,400
=======================================  =====================  ====================

The README's targets table has the rest (skew, SLVT share, scan chains,
rules), all from the same run.

Power
-----

Sign-off's power check ran the workload run of the testbench (168.1 us simulated) on
the routed netlist with its extracted parasitics, in the functional mode at
the typical corner, and gave 32.05 mW. It counts every SRAM by two figures
added together: the internal, switching and leakage power of its Liberty
view, as for any cell, and the figure that the specification states for it
(0.9 mW per 256x128 and 0.4 mW per other SRAM), which the sign-off
configuration adds to each instance (``power.macro_mw``). The nine stated
figures come to 5.10 mW. So the 32.05 mW holds the standard cells, the SRAMs'
Liberty power and the stated figures, and the 17.65 mW of SRAM power is
12.55 mW by Liberty plus the 5.10 mW stated, not the stated figures alone.

=============================  ========  =========  =======  ========
part, mW                       internal  switching  leakage  total
=============================  ========  =========  =======  ========
standard cells                 10.28     4.07       0.05     14.40
SRAMs by Liberty               11.38     0.01       1.16     12.55
SRAMs, stated figures                                        5.10
all                            21.66     4.08       1.21     32.05
=============================  ========  =========  =======  ========

The check's own split is 3.23 mW clock, 8.40 mW sequential, 2.77 mW
combinational and 17.65 mW macro, the last with the stated figures in. By
Liberty each of the six smaller SRAMs draws 2.5 to 7.6 times its stated
0.4 mW, and each profile SRAM a little less than its stated 0.9 mW:

=================================  =====  ==============  ==============
SRAM                               count  Liberty, mW     stated, mW
=================================  =====  ==============  ==============
fakeram_256x128 (slot profile)     3      2.497           2.7
fakeregfile_32x46 (Golay delay)    2      3.070           0.8
fakeregfile_64x64 (Golay delay)    1      1.535           0.4
fakeram7_128x64 (group table)      1      3.021           0.4
fakeram7_256x32 (energies)         2      2.430           0.8
all                                9      12.553          5.1
=================================  =====  ==============  ==============

With the stated figures alone for the SRAMs the block would draw
14.40 + 5.10 = 19.50 mW. The IR drop check runs at the power check's power,
so the drop figures above carry the SRAMs at 17.65 mW as well. Every figure
here is an estimate, because the SRAMs' Liberty views are typical only and
the activity comes from a simulation without cell delays, which leaves glitch
power out. The totals are the power check's figures in
``build/signoff/srch-release/report.json`` of the release run, and the split
between standard cells and SRAMs is the sum of ``power/instances.tsv`` beside
it, which lists each instance's Liberty power.

Known limitations
-----------------

* The kit's SRAMs have no layout and only a typical timing view, which
  serves both corners derated by 10%. Timing and power figures that rest on
  them are estimates, and the SRAMs are empty cells in the GDS.
* ASAP7 has no antenna rules and no LVS deck. Sign-off traced the GDS's metal
  and vias to the cells' pins; no antenna ratio was computed and no device
  extracted.
* The timing models carry the functional mode only; scan shift is timed on
  the netlist.
* The timing of a reset's assertion within its own domain is checked by no
  tool. It rests on the reasoning of the Clifden-SRCH specification, section
  Clocks, resets and test.
* The 13-bit saturation at the step-3 copy cannot be reached from 4-bit
  samples, so that branch is never taken in simulation (model/README.rst).
* Sign-off's DRC deck runs on a fifth of the die's 10 um windows in a run.
  Three other draws of windows passed as well (runs/release.rst).
* Seven mutants of other draws of sign-off's mutants change no port in a
  zero-delay simulation, so no run catches them (tb/README.rst).
* A defect found after the release, by reading the sequencer, and shown by
  the probe ``make probe-abort-smem-reset``: a ``rst_smem_n`` whose
  synchronized rise lands in the cycle that aborts a job with error 2 or 3,
  or in the cycle after it, leaves the job waiting for a dropped pass that
  never starts. The next ``rst_smem_n`` or ``rst_srch_n`` ends the wait. In
  a sweep of ``rst_smem_n`` across an error-2 abort, 41 of 280 delays left
  the job waiting. Release 1.1 has the same defect, also after error 5.
  Release 1.2 fixes it.

How to rebuild and re-run sign-off
----------------------------------

The tools that the README names must be installed. Then::

   git clone <repository> srch && cd srch
   git checkout 0a4bcac22b1eef0040daebd4d95c4338c2e8f6b4
   mkdir -p /var/cache/srch-build && ln -s /var/cache/srch-build build
   make release

``make release`` runs synthesis, floorplan, placement, scan, the clock tree,
routing, the GDS merge and the ECO stage, our own checks, the hand-off views
and their check, our four-state simulations and the whole sign-off run under
the release bars. It took 28 min 10 s on this machine with 8 threads. The verdict
and figures are in ``build/signoff/srch-release/report.json``, the views in
``build/srch/views/``. ``make signoff`` runs the same without the release
bars, and ``make test`` is the shorter set that CI runs.

Release 1.1
-----------

Release 1.1 adds the STEP1_FLOOR register (address 0x02) and error 5, as the
interface specification's section on release 1.1 describes. With the floor
at 0, every input except a register write to 0x02 gives release 1.0's
packets. It was made as ECO 1 on the routed release 1.0 database, so it keeps
the outline, the pins and their order, every release 1.0 cell's place and the
clock tree. Its 380 new cells take free sites near their logic and 97 cells
of the old logic are gone; no release 1.0 cell moved or changed size. The
layout has no spare cells, so this is not a metal-only change, and every
hand-off view is new (``make eco1-views``, into ``build/eco1/views/``).

The change lies in eco/: the patch of the RTL, model, testbench and cases,
and the scripts that apply it to a copy and bring its logic into the
release database (eco/README.rst). Release 1.0's files are unchanged.

From the release run of commit c70afaa, one ``make release`` from a fresh
clone that ran both configurations under the release bars and gave SIGNOFF
PASS for each (runs/release_1_1.rst):

=======================================  =====================  ====================
figure                                   target                 release 1.1
=======================================  =====================  ====================
setup slack, SS, functional mode         at least 0             +23.4 ps
hold slack, all corners and modes        at least 0             +13.0 ps
output port slack, SS                    at least 0             +119.4 ps (1.0: +156.2)
cells added / removed / moved / resized  430 / 344 / 0 / 0      380 / 97 / 0 / 0
nets routed again                        at most 1,376          1,145
scan chains                              16, within 10%         818 to 827 flops
static IR drop, VDD / VSS                within 3% a rail       1.55% / 1.85%
router and DRC violations                none                   0 and 0
power on the sign-off workload                                  32.09 mW
coverage, lines / branches               90%                    98.7% / 97.0%
mutants caught, all / control            87% / 70%              30 of 30 / 20 of 20
=======================================  =====================  ====================

Everything listed under Known limitations holds for release 1.1 as well. In
addition:

* The outputs' port slack at the slow corner fell by 37 ps. The ECO's
  copy of the reset inverter hangs on the reset synchronizer's output, which
  also drives ``cmd_ready`` and ``res_valid``, so the timing models of
  release 1.1 give those outputs a later arrival than release 1.0's.
* Among the DRC markers of rules that sign-off does not judge, the ECO
  database has 11 of GATE.S.1 at the edge of one ECO cell that abuts a
  one-site filler. Release 1.0's own cells show the same pattern elsewhere.

To rebuild release 1.1, clone the repository, check out commit c70afaa
(c70afaaa71abecc5c10d24404ddffd352212d9b5), point ``build/`` at an empty
folder and run ``make release``. It builds the release 1.0 database and signs
it off first, then the ECO on it, and took 50 min 51 s on this machine with 8
threads. The reports are in
``build/signoff/srch-release/`` and ``build/signoff/srch_eco1-release/``,
the views of release 1.1 in ``build/eco1/views/``.

Release 1.2
-----------

Release 1.2 fixes the defect of releases 1.0 and 1.1 that Known limitations
lists: a ``rst_smem_n`` that reaches the sequencer in the cycle that aborts a
job for error 2, 3 or 5, or in the ABORT cycle after it, now ends the job
with its one error packet, which keeps the first error's code and step, and
drops nothing more. The interface specification gives the rule in Error codes
and the window in which the code may be 4 or the first error's under Resets,
"Reset near an error". Every input sequence that puts no ``rst_smem_n``
between an error and the last word of its packet gives release 1.1's packets.

It was made as ECO 2 on the routed release 1.1 database, so it keeps the
outline, the pins and their order, every release 1.1 cell's place and the
clock tree. Only the logic that differs came in: the changed registers' cones
were matched to the database's gates by logic function, and 51 gates and one
flop, all in the sequencer, take free sites near their logic, while 31 gates
of the old cones are gone (runs/eco2.rst). The layout has no spare cells, so
this is not a metal-only change, and every hand-off view is new (``make
eco2-views``, into ``build/eco2/views/``).

The change lies in eco/: the second patch (RTL, model, testbench and cases),
applied to a copy on top of ECO 1's, and the scripts that match its logic to
the database and bring it in (eco/README.rst). The RTL and the scripts that
build releases 1.0 and 1.1 are unchanged, and both rebuild and sign off with
their figures. Two of ECO 1's scripts, the writer of the frozen table's list
and the picture, gained optional arguments whose defaults give their old
output.

From the release run of commit 937ae0d, one ``make release`` from a fresh
clone that ran all three configurations under the release bars and gave
SIGNOFF PASS for each (runs/release_1_2.rst):

=======================================  =====================  ====================
figure                                   target                 release 1.2
=======================================  =====================  ====================
setup slack, SS, functional mode         at least 0             +23.4 ps
hold slack, all corners and modes        at least 0             +13.0 ps
output port slack, SS                    at least 0             +121.7 ps (1.1: +119.4)
cells added / removed / moved / resized  65 / 202 / 0 / 0       52 / 31 / 0 / 0
nets routed again                        at most 208            207
wrong fixes that the bench catches       both                   both
scan chains                              16, within 10%         818 to 827 flops
static IR drop, VDD / VSS                within 3% a rail       1.55% / 1.85%
router and DRC violations                none                   0 and 0
power on the sign-off workload                                  32.09 mW
coverage, lines / branches               90%                    98.7% / 97.0%
mutants caught, all / control            87% / 70%              30 of 30 / 20 of 20
=======================================  =====================  ====================

Everything listed under Known limitations holds for release 1.2 as well,
apart from the reset defect that it fixes, and so do the two items of
release 1.1. In addition:

* The goal for nets routed again was set before layout at four a new cell,
  as for ECO 1, and the ECO uses 207 of its 208.
* Release 1.2's outputs leave as release 1.1's do (``res_valid`` 489 ps after
  the clock at the slow corner, 279 ps at the fast one). No ECO 2 cell lies on
  the reset synchronizer's output or on an output port's path.
* In the window that the interface gives around each error, either code may
  come, 4 or the first error's, depending on the clock phase and the FIFO's
  fill. A search DSP that resets the sample memory near an error must accept
  both.

To rebuild release 1.2, clone the repository, check out commit 937ae0d
(937ae0d52ec24e6d0ee1bf9e0b4aed5d6f87e8e7), point ``build/`` at an empty folder and run ``make
release``. It builds and signs off release 1.0's database, then ECO 1's on it
and ECO 2's on that, and took 91 min 6 s on this machine with 8 threads. The
reports are in ``build/signoff/srch-release/``,
``build/signoff/srch_eco1-release/`` and ``build/signoff/srch_eco2-release/``,
the views of release 1.2 in ``build/eco2/views/``.


Release 2.0
-----------

Release 2.0 is release 1.2's function with less power, for the same place in
the modem. Ports, registers, packets and cycle counts are release 1.2's, and
so are the outline, the floorplan, the macro places and the pins with their
order, which sign-off holds to release 1.2's pin-order view. The RTL gains 45
clock gates behind the existing ``clock_gate`` wrapper: one for each SRAM clock
pin, opened by that pin's access enable, and one for each of 33 register banks
that the analysis of the workload run found clocked while idle (runs/
power_analysis.rst). The specification's section Clocks, resets and test
lists them. No RTL file was added.

Unlike releases 1.1 and 1.2 it is a new synthesis and layout from RTL, so
every hand-off view is new: the timing models, the abstract, the netlist, the
parasitics and the GDS. The outline, the pins and their order, the supply
straps and the function stay. A top built around release 1.2 takes release
2.0 with its new views and no change to floorplan or pin planning.

The ECO configurations, patches and make targets of releases 1.1 and 1.2 are
not on the main line any more. Releases 1.0 to 1.2 rebuild from commit
937ae0d as described above.

From the release run of commit f64302a, one ``make release`` from a fresh
clone under the release bars, which gave SIGNOFF PASS with both power goals
met (runs/release_2_0.rst):

=======================================  =====================  ===========  ===========
figure                                   target                 release 1.2  release 2.0
=======================================  =====================  ===========  ===========
setup slack, SS, functional mode         at least 0             +23.4 ps     +55.8 ps
hold slack, all corners and modes        at least 0             +13.0 ps     +12.7 ps
output port slack, SS                    at least 0             +121.7 ps    +159.8 ps
pins and pin order                       release 1.2's          reference    equal
cells, placed                            about 52,000           55,652       57,801
scan chains                              16, within 10%         818 to 827   820 to 821
static IR drop, VDD / VSS                within 3% a rail       1.55% /      1.41% /
                                                                1.85%        1.69%
router and DRC violations                none                   0 and 0      0 and 0
power on the sign-off workload           at most 25.0 mW        32.09 mW     20.76 mW
standard cells                           at most 13.5 mW        14.44 mW     9.82 mW
coverage, lines / branches               90%                    98.7% /      98.8% /
                                                                97.0%        96.5%
mutants caught, all / control            85% / 70%              30 / 20 of   30 / 19 of
                                                                30 / 20      30 / 20
=======================================  =====================  ===========  ===========

The control draw's survivor holds the step-3 shadow gates open, which no port
shows; the gating check catches it (tb/README.rst, section Mutants).

Power
~~~~~

Sign-off's power check ran the whole workload run (168.1 us) on the routed
netlist at the typical corner, as for every release. The baseline is release
1.2's function laid out once from RTL with the release flow, before any gate
went in (runs/baseline_2_0.rst).

==================================  ===========  ========  ===========  ==============
part, mW                            release 1.2  baseline  release 2.0  saving on the
                                                                        baseline
==================================  ===========  ========  ===========  ==============
clock                               3.24         3.27      1.92         1.35
sequential                          8.42         8.43      5.09         3.34
combinational                       2.78         2.80      2.82         -0.02
standard cells, the sum             14.44        14.50     9.82         4.68
SRAMs by Liberty                    12.55        12.55     5.84         6.71
SRAMs, stated figures               5.10         5.10      5.10         0
all                                 32.09        32.15     20.76        11.39
==================================  ===========  ========  ===========  ==============

The standard cells save 4.68 mW, mostly in the step-3 correlator pairs and
the sample FIFO, whose flops and leaf buffers no longer see idle edges. The
SRAMs save 6.71 mW, 2.89 mW of it in the group table, which was clocked in
every cycle and is used in 129 of the run's 180,781.

The SRAM part of the saving rests on the kit's SRAM models, which charge
every clock edge whether the SRAM is enabled or not. A compiled SRAM that
draws little when deselected would show a smaller gain, so the SRAM and the
standard-cell savings are given apart, and the standard cells have a goal of
their own. All power figures are estimates at the typical corner, with
typical-only SRAM views and activity from a simulation without cell delays.

Everything listed under Known limitations holds for release 2.0 as well,
apart from the reset defect, which release 1.2 fixed. In addition:

* The registers behind the new gates have no reset, so none of the new gates
  opens for one, apart from the shadow chains' (see the specification). A
  gate added later in front of registers that reset must be held open
  through the reset (the design review's finding P1), and the four-state
  check reads every gate's enable.
* The gating check starts the gate-level run's flops from a random state, as
  silicon does, and judges a cycle only where the registers' values are
  known. An SRAM gate's enable is the macro's own enable, so those twelve
  gates can fail the check only through their test enable.

Release 2.1
-----------

Release 2.1 is release 2.0 with islands of spare cells in its base layers, for
the same place in the modem. A small logic fix after the masks are made can
then be wired in the metal and via layers alone, and the release 2.1 database
is the one such fixes start from. The RTL is release 2.0's without change, and
so are the function, ports, registers, packets, cycle counts, outline,
floorplan, macro places and pins with their order, which sign-off holds to
release 1.2's pin-order view. The layout is new: a flow stage between global
placement and scan stitching adds 71 islands, each of two ``clk_srch`` scan
flip-flops, four NAND2, four NOR2, four inverters, two AOI22, two OAI22, two
XOR2, two BUFx2 and a TIEHI and a TIELO, and 13 of them a third flip-flop on
``clk_smem`` (the specification's section Spare cells).

What an integrator takes anew: every view from ``make views`` (timing
models, abstract, netlist, parasitics, GDS) and the new spare view
``srch_spares.csv``, which lists each spare with its cell, place,
orientation, island and clock. What stays: the outline, the pins, their order
and positions, the supply straps, the clocks, the port budgets and the
function. A top built around release 2.0 takes release 2.1 with its new views
and no change to floorplan or pin planning. The integration notes' section
Spares and metal-only changes says what a later metal-only change may touch
and how a gated register is built from a free-clock spare.

From the release run of commit a243393, one ``make release`` from a fresh
clone under the release bars, which gave SIGNOFF PASS with both power goals
met (runs/release_2_1.rst):

=======================================  =====================  ===========  ===========
figure                                   target                 release 2.0  release 2.1
=======================================  =====================  ===========  ===========
setup slack, SS, functional mode         at least 0             +55.8 ps     +50.4 ps
hold slack, all corners and modes        at least 0             +12.7 ps     +14.0 ps
output port slack, SS                    at least 0             +159.8 ps    +147.4 ps
pins and pin order                       release 1.2's          equal        equal
design cells, placed                     about 52,000           57,801       57,883
spare cells (islands)                                           none         1,717 (71)
scan chains                              16, within 10%         820 to 821   829 to 830
clk_srch skew                            within 80 ps           22.2 ps      29.0 ps
static IR drop, VDD / VSS                within 3% a rail       1.41% /      1.41% /
                                                                1.69%        1.69%
router and DRC violations                none                   0 and 0      0 and 0
power on the sign-off workload           at most 25.0 mW        20.76 mW     21.41 mW
standard cells                           at most 13.5 mW        9.82 mW      10.47 mW
islands within 40 um of every cell       three                               three or more
=======================================  =====================  ===========  ===========

The spare flip-flops are clocked on every edge of the free clock and draw
0.198 mW on the workload run, and the clock power rose by 0.26 mW in all, so
release 2.1 draws 0.65 mW more than release 2.0, within both goals.

Everything listed for release 2.0 holds for release 2.1 as well. In addition:

* No metal-only change has been made on the release 2.1 database. Which
  islands a fix uses, and whether its timing closes with the spares where
  they are, is decided with that fix. A fix the size of ECO 1, with 380 new
  cells and a register, does not fit the spares and remains a change of the
  base layers.
* Every spare is fixed in place from the clock tree on, and the spare
  flip-flops are dont_touch. A later flow run on this database must keep
  them so.
* Reach is measured around the macros and their halos only, not over them.

Release 2.2
-----------

Release 2.2 fixes the outcome of a group table write that meets a job. Up to
release 2.1 a write to the bank that the running step 2 decodes takes effect
whenever it is taken, so the group packet depends on when the software loads
the table. From release 2.2 step 2 decodes the table as it stood when the job
word was taken, and a write to that bank waits until step 2 can no longer read
it (interface, section Table writes during a job). Nothing else changes at the
ports, and an input sequence with no such write gives exactly the packets and
``cmd_ready`` timing of release 2.1.

It is ECO 3, the first change made on the release 2.1 database in the metal
and via layers alone. Twelve spares of island 38 are wired in, three cells of
release 2.1 hand their outputs to the new logic, and 26 nets are routed anew
on M2 to M4 (runs/eco3.rst). Every cell and its place, the fill, the pins, the
outline, the clock tree, the power grid and every wire and via from V4 up are
release 2.1's, which sign-off's frozen check holds against release 2.1's final
database. Release 2.1's RTL and flow stay on the main line so that make
rebuilds that database, and release 2.2's RTL, model, testbench and cases are
the patch eco/eco3.patch, which make applies to a copy in build/eco3/src.

What an integrator takes anew:

* the metal masks M2, V1, V2, M3, V3 and M4, from the layer-by-layer
  comparison of the two GDS files (``srch_masks.csv``), and the GDS;
* the netlist, the parasitics and the timing models from ``make eco3-views``;
* the abstract, whose M1 to M4 obstructions follow the new wires;
* the spare view, with the used spares marked;
* the software rule: a table write to the running job's bank waits with the
  job, so the search DSP must go on taking result words while it loads that
  bank, or both streams stop. Loading the other bank never waits.

What stays: every base mask and the masks from V4 to M9, the outline, the
pins and their positions, the supply straps, the clocks and the port budgets.

From the release run of commit 4278fa7, one ``make release`` from a fresh
clone under the release bars, which gave SIGNOFF PASS for release 2.1's
configuration and for release 2.2's (runs/release_2_2.rst):

=======================================  =====================  ==============  ==============
figure                                   target                 release 2.1     release 2.2
=======================================  =====================  ==============  ==============
setup slack, SS, functional mode         at least 0             +50.4 ps        +50.4 ps
hold slack, all corners and modes        at least 0             +14.0 ps        +14.0 ps
output port slack, SS                    at least 0             +147.4 ps       +148.2 ps
cells added, removed, moved, resized     0 each                                 0, 0, 0, 0
nets rerouted                            at most 26                             26
held layers, pins, clock tree            release 2.1's                          unchanged
static IR drop, VDD / VSS                within 3% a rail       1.41% / 1.69%   1.41% / 1.69%
router and DRC violations                none                   0 and 0         0 and 0
power on the sign-off workload           at most 25.0 mW        21.41 mW        21.41 mW
standard cells                           at most 13.5 mW        10.47 mW        10.47 mW
coverage, lines / branches               90%                    98.8% / 96.5%   98.8% / 96.5%
=======================================  =====================  ==============  ==============

The workload run loads its tables before its job, so the hold is never set
there, and release 2.2 draws release 2.1's power within a microwatt.

Everything listed for release 2.1 holds for release 2.2 as well. In addition:

* Island 38 has no inverter or NOR2 left. The reach row counts only the 70
  islands that no change used, and every standard cell still has three of
  them within 40 um.
* The testbench checks the window's ends at the ports, but a ``rst_smem_n``
  near a group packet was swept at one clock phase only, and no run resets
  the block after a waiting write has reached the table.
* A table write that waits also stops the command stream behind it, which
  release 2.1 never did for a table write. Software that loads the bank of
  the running job must keep taking result words.

Releases 2.1 and 2.2 rebuild from a fresh clone of commit 45face4 with ``make
release``, which makes release 2.1's database from its RTL and then ECO 3 on
it. ECO 3's configuration, patch, change list, layout stage and make targets
stay at that commit. The main line after it holds release 2.2's function in
its RTL and makes new layouts from it.
