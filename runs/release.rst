Release 1.0: the release run from a clean checkout
==================================================

The release run is the whole sign-off under the sign-off command's release
bars, where nothing may be open, rebuilt from the committed files alone. Its
database is the one that the hand-off views of release 1.0 come from. It was
made twice: once at commit 6c64c91, where it passed, and again at the release
commit 0a4bcac, after other draws of mutants had shown gaps in the testbench.

How it was run
--------------

The repository was cloned afresh at the release commit, ``build/`` was
pointed at an empty folder, and one command was run::

   make release

It ran synthesis, floorplan, power grid, scan swap and placement, scan
stitching, the clock tree, shift-mode hold repair, routing, filler, the GDS
merge and the ECO stage; then the own checks (rule compliance, targets, scan
shift simulation), the hand-off views and ``make views-check``, the twelve
testbench runs on the team's simulator (``make bench``), the unit benches, the
four-state reset check, the HYPOTHESES 24 runs, and the whole sign-off run
with ``--release``. It took 28 min 10 s on this machine, with 8 threads in the
layout steps and ``-j 8`` in sign-off. ``make pictures`` was then run on the
same database for doc/images/units.png.

The first release run
---------------------

The first release run, from a fresh clone of commit 6c64c91 in the same way,
gave SIGNOFF PASS with 29 passed in 27 min 47 s, with every figure equal to
the closure run's. The release bars needed no change to the design, the flow
or the configuration.

Sign-off draws its mutants and its DRC windows from a fixed seed. On that
database we ran its ``drc`` and ``mutants`` checks again with three other
seeds (``signoff run ... --only drc,mutants --seed N``). The DRC deck passed
in all three, on 66 other windows each. The mutants did not:

=======  ==============================  ==============================
seed     all (bar 85%)                   control (bar 70%)
=======  ==============================  ==============================
1        22 of 30, FAIL                  17 of 20
2        28 of 30                        13 of 20, FAIL
3        29 of 30                        17 of 20
=======  ==============================  ==============================

The 24 survivors showed that the testbench had been tuned to the default draw.
Step 3 reports only the best and the second of its 64 correlator cells, and
no run made most cells either, so a mutant that spoils one cell went unseen.
Other survivors needed a situation that no run made: an overlong table write,
a bad job word right ahead of a step-2 job, a step-2 or step-3 window that
ends on the pass's last sample, a FIFO that waits full, a short
``rst_smem_n`` pulse, a cut while step 1 sums its last energies, or a peak
list with nothing above energy 0. The testbench and the cases were extended in
commits 549d28b to c054764, and the RTL was not changed. tb/README.rst
describes each new part and the mutant it was seen to catch.

Seventeen of the survivors are caught now. Seven change no port in a
zero-delay simulation, and tb/README.rst gives the reason for each: bit 62 of
the group table's write data (an ignored field), bit 28 of the step-2 energy
memory's write data (never set, since a word stays below 2^24), step 1's clock
gate held open, ``clk_srch`` inverted at that gate, the write clock of the
matched filter's 64-word register file inverted, an SRAM enable stuck at 1
(reads whose data is unused), and the FIFO's output register loaded one cycle
later (a cycle and a beat of FIFO depth that the interface does not fix).

With the extended testbench, on the release commit:

=======  ==============================  ==============================
seed     all                             control
=======  ==============================  ==============================
default  30 of 30                        20 of 20
1        26 of 30                        20 of 20
2        29 of 30                        19 of 20
3        29 of 30                        20 of 20
=======  ==============================  ==============================

The default draw is the release run's. Every survivor left in
seeds 1 to 3 is one of the seven above. The twelve runs took 8.8 s together in the
release run's Verilator build and 8.9 s in the first release run's, so the
machine's load moves that figure more than the added cycles do.

Report
------

The sign-off command's lines (times left out)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  macros       23 of 23 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed
   figures: bench_step1_cycles=38400 synth_cells=49406 die_area_um2=29746 core_area_um2=28846
            cell_area_um2=9180.1 wire_length_um=3.014e+05 power_mw=32.049 period_ns=0.93
            setup_slack_ns=0.023394 hold_slack_ns=0.013046 timed_endpoints=54016 exceptions=12
            excepted_endpoints=192 max_delays_ns=0.93
   SIGNOFF PASS srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars ``record`` is judged: each of the fourteen figures in
runs/signoff.csv was measured again and lay within its bar (16 items).

Items of note::

   goals     die_area_um2        29746 (at most 29746)
   goals     bench_step1_cycles  38400 (at most 38400)
   slack     setup/func/SS       0.023394 ns, u_step3.u_energy.round_value[1] to square_value[23]
   slack     hold/func/FF        0.013046 ns, u_step3.u_bank.g_pair[3].u_pair.shadow[23][9] to sum_q[0][6][10] (SI)
   ir        drop/VDD            1.546 % (at most 3), 10.8 mV at u_step1.u_psc_mf.u_mf_delay32_hi
   ir        drop/VSS            1.8536 % (at most 3), 13 mV at u_step1.u_psc_mf.u_mf_delay32_hi
   coverage  lines               98.736 % (at least 90), 1562 of 1582
   coverage  branches            97.019 % (at least 90), 651 of 671
   mutants   all                 100 % (at least 85), 30 of 30 caught
   mutants   control             100 % (at least 70), 20 of 20 caught
   power     total               32.05 mW on the run test=workload, mode func, corner TT

The own checks, views and simulations on the same database::

   rules: block shapes on reserved M7 tracks                  0  PASS
   rules: clock trunk shapes off M5/M6, apart from pin access 0  PASS
   rules: clock trunk nets without double spacing             0  PASS
   rules: padding violations                                  0  PASS
   targets: clk_srch_skew      80 ps        16.4 ps (11963 flops, SPEF)                  PASS
   targets: slvt_share         28%          5.7% (3128 of 55348)                         PASS
   targets: start_utilization  52% +- 1     52.52%                                       PASS
   targets: scan_chains        16           16 whole of 16                               PASS
   targets: scan_balance       within 10%   818 to 819 flops (0.1%) in 16 chains         PASS
   targets: scan_coverage      every flop   13099 of 13099 chained, 0 SE not on scan_en  PASS
   SCAN SHIFT PASS: 16 chains, 1702 shifts at 10 ns
   views: 10 files in build/srch/views
   views check: PASS: 174 port bits, LEF 327.888 by 90.72 um, 161 reserved M7 groups open,
                res_valid clock-to-output 454 ps slow and 261 ps fast
   BENCH PASS (12 runs), UNIT PASS, XCHECK PASS, SIM-H24 PASS

Against the closure run
-----------------------

==============================  ==================  ==================  ==================
figure                          closure, 8ab09d1    first release,      release, 0a4bcac
                                                    6c64c91
==============================  ==================  ==================  ==================
sign-off bars                   ordinary            release             release
verdict                         PASS, 28 passed     PASS, 29 passed     PASS, 29 passed
die area, goal 29,746 um²       29,746              29,746              29,746
cells at synthesis              49,406              49,406              49,406
cells placed, before the tree   51,729              51,729              51,729
cells routed                    55,348              55,348              55,348
setup slack, func SS            +23.4 ps            +23.4 ps            +23.4 ps
hold slack, worst (FF)          +13.0 ps            +13.0 ps            +13.0 ps
clk_srch skew, own check        16.4 ps             16.4 ps             16.4 ps
SLVT share                      5.7%                5.7%                5.7%
static IR drop, VDD / VSS       1.55% / 1.85%       1.55% / 1.85%       1.55% / 1.85%
power on the workload           32.0 mW             32.0 mW             32.0 mW
coverage, lines / branches      98.6% / 96.6%       98.6% / 96.6%       98.7% / 97.0%
mutants, default draw           30 of 30, 20 of 20  30 of 30, 20 of 20  30 of 30, 20 of 20
run time                        26 min 43 s         27 min 47 s         28 min 10 s
==============================  ==================  ==================  ==================

Between the three commits the RTL, constraints, layout flow and sign-off
configuration stayed the same. What changed is the Makefile (the release
target), the testbench, its cases and their generator, the reset check's word
count, the unit picture's script and the documents. Every layout figure came
out the same to the last digit that the
reports print; only coverage moved, with the new testbench parts. The
hand-off views of the release run were compared file by file with those of
the first release run: the abstract LEF, both timing models, the netlist, the
SPEF, the pin order and the rule-compliance report are byte for byte the same,
as they were against the closure run. The GDS has the same size and differs in
1,428 bytes, all in the time stamps that each structure carries. The one more
check that passed is ``record``, which the ordinary run leaves to
``--record``.

Not run or not checked
----------------------

* Antenna rules and an extracted LVS: the kit has neither. Sign-off traced
  the GDS's metal and vias to the cells' pins and extracted no device.
* The SRAMs' layout and corner views: the kit has typical views only, so the
  timing and power figures that rest on them are estimates.
* The timing of a reset's assertion within its own domain, which no tool
  checks.
* The DRC deck ran on 66 of the die's 330 windows of 10 um, the share that
  sign-off draws in one run. The three other draws above ran on the database
  of the first release run, which has the same layout.
* Sign-off's ``rtl`` check proved 40,129 of 40,281 compare points between the
  RTL and the netlist; 152, in the step-1 energy magnitudes, rest on 20,000
  random cycles. Its ``equiv`` and ``rtl`` checks compare with scan_en at 0
  and leave the scan outputs out; the scan shift simulation covers the chains.
* Seven mutants of the other draws survive, for the reasons above.
