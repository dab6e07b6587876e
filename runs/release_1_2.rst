Release 1.2: the release run from a clean checkout
==================================================

Release 1.2 is ECO 2 (runs/eco2.rst) on the routed release 1.1 database. Its
release run is the whole sign-off of all three configurations under the
sign-off command's release bars, rebuilt from the committed files alone:
release 1.0's (``signoff/srch.toml``), ECO 1's (``signoff/srch_eco1.toml``) on
the database that the first one's layout feeds, and ECO 2's
(``signoff/srch_eco2.toml``) on ECO 1's final database.

How it was run
--------------

The repository was cloned afresh at commit 937ae0d, ``build/`` was pointed
at an empty folder, and one command was run::

   make release

Release 1.0's and ECO 1's parts ran as in the release 1.1 run
(runs/release_1_1.rst). For ECO 2 it then made the twice-patched copy and its
synthesis, the register comparison against release 1.1's netlist, the cone
match, the start database without ECO 1's dont_touch marks, the three ECO
stages with the per-unit report after the edit and on the final database,
the GDS merge, our own checks on the ECO 2 database against its chain report,
the hand-off views and their check, the ECO 2 bench's twelve runs, the copy's
unit benches and reset check, release 1.1's testbench and cases on the
twice-patched RTL, the defect's probe on it, the full abort sweep, release
1.1's testbench and cases at gate level on the ECO 2 routed netlist, and
sign-off with ``--release``. It took 91 min 6 s on this machine, with 8
threads in the layout steps and ``-j 8`` in sign-off, and nothing else
running. ``doc/images/eco2.png`` was drawn afterwards from the ECO 2 database
of our working build, whose DEF is byte for byte the release run's.

Report
------

Release 1.0's and ECO 1's configurations::

   SIGNOFF PASS srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS srch_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure of both equals that of their own release runs (runs/release.rst,
runs/release_1_1.rst) apart from the simulation's run time, ``record``
included, and their views checks printed the same lines. ECO 2's
configuration, the sign-off command's lines with times left out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  frozen       10 of 10 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       23 of 23 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       16 of 16 items passed
   figures: bench_step1_cycles=38400 synth_cells=49467 die_area_um2=29746 core_area_um2=28846
            cell_area_um2=9210.5 wire_length_um=3.0953e+05 power_mw=32.092 period_ns=0.93
            setup_slack_ns=0.023393 hold_slack_ns=0.013046 timed_endpoints=54084 exceptions=12
            excepted_endpoints=192 max_delays_ns=0.93
   SIGNOFF PASS srch_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Under the release bars ``record`` held each of the fourteen figures that
``make eco2-signoff SIGNOFF_FLAGS=--record`` wrote into runs/signoff.csv at
commit 7fa136c; every one came out equal.

Items of note::

   frozen    ports, pins, pin_order, outline   0 changes each
   frozen    placement, clock_tree             0 changes (31 and 1 listed exceptions)
   frozen    layer/M8, layer/V8, layer/M9      0 changes each
   frozen    listed                            0 frozen.except names that match no change
   goals     cells_added                       52 (at most 65)
   goals     cells_removed                     31 (at most 202)
   goals     cells_resized, cells_moved        0 (at most 0)
   goals     nets_rerouted                     207 (at most 208)
   faults    fix_removed                       caught by bench:run/test=reset_smem,cases=cases: BENCH FAIL
   faults    level_test                        caught by bench:run/test=reset_smem,cases=cases: BENCH FAIL
   slack     setup/func/SS                     0.023393 ns, u_step3.u_energy.round_value[1] to square_value[23]
   slack     hold/func/FF                      0.013046 ns, u_step3.u_bank.g_pair[3].u_pair.shadow[23][9] to sum_q[0][6][10] (SI)
   slack     output_setup/func/SS              0.12171 ns, u_reset_srch.stages[1] to res_valid
   ir        drop/VDD                          1.5461 % (at most 3), 10.8 mV at u_step1.u_psc_mf.u_mf_delay32_hi
   ir        drop/VSS                          1.8537 % (at most 3), 13 mV at u_step1.u_psc_mf.u_mf_delay32_hi
   coverage  lines                             98.749 % (at least 90), 1579 of 1599
   coverage  branches                          97.041 % (at least 90), 656 of 676
   mutants   all, control                      30 of 30, 20 of 20 caught

The faults' logs show the failures that they were written for: with the fix
taken out, "error 2, one pass dropped, rst_smem_n +0.36 cycles from the
event: no error packet within 551 cycles of the job's start, so the job
hangs"; with the level test, "error packet 3 sent before the tlast of the
job's last pass was taken", after which the next job's peaks packet never
comes.

Our own steps on the ECO 2 database, from the same run::

   match: 23 registers read the 1 added; 16 of them change function; their cones hold 151 gates in the new netlist and 202 in the database
   match: 68 nets matched (59 over every input combination, 9 by random patterns); 51 gates and 1 registers come in; 16 D pins reconnected
   unit report: PASS, every added and removed cell lies in the units of the fix
   targets: clk_srch_skew        80 ps                  17.0 ps (11980 flops, SPEF)                    PASS
   targets: slvt_share           28%                    5.7% (3195 of 55652)                           PASS
   targets: scan_balance         within 10%             818 to 827 flops (1.1%) in 16 chains           PASS
   SCAN SHIFT PASS: 16 chains, 1718 shifts at 10 ns
   views check: PASS: 174 port bits, LEF 327.888 by 90.72 um, 161 reserved M7 groups open, res_valid clock-to-output 489 ps slow and 279 ps fast
   ECO2 BENCH PASS
   ECO2 RELEASE 1.1 CASES PASS
   PASS probe abort smem reset eco2 (0.2 s)
   PASS eco2 abort_reset_sweep full (41.7 s)
   ECO2 RELEASE 1.1 CASES GATE PASS

The rule-compliance report passed with 0 violations of each rule. Sign-off's
``gatesim`` ran the twelve bench runs, the abort sweep and the held-reset job
among them, on the synthesized and the routed netlists from four start
states.

Before and after
----------------

==============================  ==========================  ==========================
figure                          release 1.1                 release 1.2
==============================  ==========================  ==========================
cells at synthesis              49,855 (ECO 1's copy)       49,467 (ECO 2's copy)
cells routed                    55,631                      55,652
cells added / removed           380 / 97 (against 1.0)      52 / 31 (against 1.1)
start cells moved / resized     0 / 0                       0 / 0
nets routed again               1,145                       207
setup slack, func SS            +23.4 ps                    +23.4 ps
hold slack, worst (FF)          +13.0 ps                    +13.0 ps
output port slack, func SS      +119.4 ps (to cmd_ready)    +121.7 ps (to res_valid)
clk_srch skew, own check        16.8 ps                     17.0 ps
scan chains                     818 to 827 flops            818 to 827 flops
static IR drop, VDD / VSS       1.55% / 1.85%               1.55% / 1.85%
power on the workload           32.09 mW                    32.09 mW
wire length                     309,267 um                  309,526 um
coverage, lines / branches      98.7% / 97.0%               98.7% / 97.0%
mutants, default draw           30 of 30, 20 of 20          30 of 30, 20 of 20
res_valid clock-to-output       489 ps slow, 279 ps fast    489 ps slow, 279 ps fast
hang of the probe's sweep       41 of 280 delays            0 of 280
run time of make release        50 min 51 s (two configs)   91 min 6 s (three)
==============================  ==========================  ==========================

The synthesized count fell by 388 cells with one flop more, because
synthesis of the whole copy spreads its choices over the netlist; the ECO
takes only the 52 cells that the match leaves (runs/eco2.rst).

What was not run
----------------

* ``--record`` was not given: the recorded figures are those of ``make
  eco2-signoff SIGNOFF_FLAGS=--record`` at commit 7fa136c, and ``record``
  held every one of them.
* The release run's DRC deck ran on its default draw of windows. Its markers
  of rules that stock blocks break too fall in the same 14 rules as release
  1.1's, with the 11 GATE.S.1 markers at ECO 1's cell unchanged. After the
  run, ``signoff run signoff/srch_eco2.toml --only drc --seed N`` for seeds
  1 to 3, each into a folder of its own, on the ECO 2 database of our working
  build (whose DEF is the release run's), passed all three. Their unjudged
  markers lie in 15 or 16 rules, and the GATE.S.1 ones at ECO 1's cell
  (seed 1) and release 1.0's input buffers (seed 2), as in release 1.1.
* Sign-off's mutants of other draws, ``--only mutants --seed N`` on the
  twice-patched copy, ran after the release run too: 26 of 30 and 20 of 20
  (seed 1), 29 of 30 and 19 of 20 (seed 2), 30 of 30 and 20 of 20 (seed 3).
  The survivors are among those that tb/README.rst explains (a clock
  inverted at a clock gate or memory, memory data bits that no read uses, the
  profile memory's enable, the FIFO's output load).
* The 24-hypothesis runs were not run on release 1.2's RTL, which changes only
  the sequencer.
* ``make eco2-views`` in a build folder whose ECO layout was rebuilt kept the
  earlier copies of the GDS, netlist and parasitics, because the copy's make
  takes the final files as old. This cannot happen in a clean build such as
  the release run's. ``eco/eco2.mk`` now copies them anew every time, a
  change made after the release commit that a clean build does not see.
  ``make eco1-views`` of release 1.1 has the same behaviour and is unchanged.
