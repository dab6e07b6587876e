Closure: the whole sign-off from a clean checkout
=================================================

The locked limits now hold the outline frozen at RTL freeze as a goal
(``die_area_um2`` at most 29,746). This run shows that the committed files
alone rebuild the signed-off block under that goal.

How it was run
--------------

The repository was cloned afresh at commit 8ab09d1, ``build/`` was pointed at
an empty folder, and one command was run::

   make signoff SIGNOFF_FLAGS=--record

It ran synthesis, floorplan, power grid, scan swap and placement, scan
stitching, the clock tree, shift-mode hold repair, routing, filler, the GDS
merge and the ECO stage; then the own checks (rule compliance, targets, scan
shift simulation), the hand-off views and ``make views-check``, the twelve
testbench runs on the team's simulator (``make bench``), the unit benches,
the four-state reset check, the HYPOTHESES 24 runs, and the whole sign-off
run with ``--record``. It took 26 min 43 s on this machine, with 8 threads in
the layout steps and ``-j 8`` in sign-off. ``--record`` wrote the same fourteen figures that
runs/signoff.csv already held, so the file did not change. ``make pictures`` was then run on
the same database for doc/images/units.png and routed.png.

A first attempt from a clean clone of commit f43d3be stopped
at the scan shift check: its log lies one folder below the checks folder, and
on an empty build folder that folder did not exist. Earlier runs had always
found it left from before. Commit 8ab09d1 makes each check's log folder, and
the run above started again from a fresh clone and an empty folder.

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
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       23 of 23 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_step1_cycles=38400 synth_cells=49406 die_area_um2=29746 core_area_um2=28846
            cell_area_um2=9180.1 wire_length_um=3.014e+05 power_mw=32.049 period_ns=0.93
            setup_slack_ns=0.023394 hold_slack_ns=0.013046 timed_endpoints=54016 exceptions=12
            excepted_endpoints=192 max_delays_ns=0.93
   SIGNOFF PASS srch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of note::

   goals    die_area_um2        29746 (at most 29746)
   goals    bench_step1_cycles  38400 (at most 38400)
   mutants  all                 100 % (at least 85), 30 of 30 caught
   mutants  control             100 % (at least 70), 20 of 20 caught
   ir       drop/VDD            1.546 % (at most 3)
   ir       drop/VSS            1.8536 % (at most 3)
   slack    setup/func/SS       0.023394 ns, u_step3.u_energy.round_value[1] to square_value[23]

The own checks on the same database::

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
   views check: PASS: 174 port bits, LEF 327.888 by 90.72 um, 161 reserved M7 groups open,
                res_valid clock-to-output 454 ps slow and 261 ps fast
   BENCH PASS (12 runs), UNIT PASS, XCHECK PASS, SIM-H24 PASS

Against the run of commit bab2ff4
---------------------------------

==============================  ==================  ==================
figure                          commit bab2ff4      commit 8ab09d1
==============================  ==================  ==================
checkout                        working tree        fresh clone, empty
                                                    build folder
die area, goal 29,746 um²       29,746 (no goal)    29,746
cells at synthesis              49,406              49,406
cells placed, before the tree   51,729              51,729
cells routed                    55,348              55,348
setup slack, func SS            +23.4 ps            +23.4 ps
hold slack, worst (FF)          +13.0 ps            +13.0 ps
clk_srch skew, own check        16.4 ps             16.4 ps
static IR drop, VDD / VSS       1.55% / 1.85%       1.55% / 1.85%
power on the workload           32.0 mW             32.0 mW
coverage, lines / branches      98.6% / 96.6%       98.6% / 96.6%
mutants, all / control          29 of 30, 20 of 20  30 of 30, 20 of 20
own simulations                 unit benches and    all on the team's
                                HYPOTHESES 24 in    simulator, plus the
                                Verilator           twelve bench runs
==============================  ==================  ==================

The RTL, constraints and flow are those of bab2ff4, and every layout figure
came out the same to the last digit that sign-off prints, so the rebuild from
the committed files is repeatable. The hand-off views were written again and
give the same arcs as before (``res_valid`` clock-to-output 487 ps slow and
281 ps fast at a 20 ps transition and 10 fF, as doc/integration.rst states).
What changed is the testbench (``reset_smem`` part 7 catches the mutant that
survived before), where our own simulations run, and the unit picture.

Not run or not checked: antenna rules and an extracted LVS (the kit has
neither; sign-off traced metal to the pins), the SRAMs' layout and corner
views (typical only, so timing and power are estimates), and the timing of a
reset's assertion within its own domain, which no tool checks.
