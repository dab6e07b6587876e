Release 1.1: the release run from a clean checkout
==================================================

Release 1.1 is ECO 1 (runs/eco1.rst) on the routed release 1.0 database. Its
release run is the whole sign-off of both configurations under the sign-off
command's release bars, rebuilt from the committed files alone: first release
1.0's (``signoff/srch.toml``), then the ECO's (``signoff/srch_eco1.toml``) on
the ECO database that the first one's layout feeds.

How it was run
--------------

The repository was cloned afresh at commit c70afaa, ``build/`` was pointed
at an empty folder, and one command was run::

   make release

For release 1.0 it ran synthesis, the layout to GDS with the ECO stage, our
own checks, the hand-off views and ``make views-check``, the twelve testbench
runs, the unit benches, the four-state reset check, the HYPOTHESES 24 runs
and sign-off with ``--release``. For ECO 1 it then made the patched copy and
its synthesis, the register comparison and cones, the three ECO stages on the
release database, the GDS merge, our own checks on the ECO database against
the ECO's chain report, the hand-off views and their check, the ECO
testbench's twelve runs, the copy's unit benches and reset check, release
1.0's testbench and cases on the patched RTL and, at gate level, on the ECO's
routed netlist, the five HYPOTHESES 24 runs on the patched RTL, and sign-off
with ``--release``. It took 50 min 51 s on this machine, with 8 threads in the
layout steps and ``-j 8`` in sign-off, and nothing else running. ``make
eco1-picture`` was then run on the same database for doc/images/eco1.png.

An earlier release run, from a fresh clone of commit 7d259f9 in the same way,
gave SIGNOFF PASS for both configurations in 54 min 11 s. The gate-level run
of release 1.0's cases on the ECO netlist was added after it, and the run was
made again at c70afaa. Every check line and figure of both configurations
came out the same. The ECO's hand-off views of the two runs are byte for byte
the same, apart from the GDS's time stamps (1,464 bytes in files of the same
size) and the database path in the title of the rule-compliance report.

Report
------

Release 1.0's configuration::

   SIGNOFF PASS srch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same check lines and figures as its own release run
(runs/release.rst), ``record`` included. ECO 1's configuration, the sign-off
command's lines with times left out::

   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed
   figures: bench_step1_cycles=38400 synth_cells=49855 die_area_um2=29746 core_area_um2=28846
            cell_area_um2=9208.1 wire_length_um=3.0927e+05 power_mw=32.09 period_ns=0.93
            setup_slack_ns=0.023393 hold_slack_ns=0.013046 timed_endpoints=54080 exceptions=12
            excepted_endpoints=192 max_delays_ns=0.93
   SIGNOFF PASS srch_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Under the release bars ``record`` held each of the fourteen figures that
``make signoff SIGNOFF_FLAGS=--record`` wrote into runs/signoff.csv at commit
544152d; every one came out equal.

Items of note::

   frozen    ports, pins, pin_order, outline   0 changes each
   frozen    placement, clock_tree             0 changes (97 and 16 listed exceptions)
   frozen    layer/M8, layer/V8, layer/M9      0 changes each
   frozen    listed                            0 frozen.except names that match no change
   goals     cells_added                       380 (at most 430)
   goals     cells_removed                     97 (at most 344)
   goals     cells_resized, cells_moved        0 (at most 0)
   goals     nets_rerouted                     1145 (at most 1376)
   slack     setup/func/SS                     0.023393 ns, u_step3.u_energy.round_value[1] to square_value[23]
   slack     hold/func/FF                      0.013046 ns, u_step3.u_bank.g_pair[3].u_pair.shadow[23][9] to sum_q[0][6][10] (SI)
   slack     output_setup/func/SS              0.11943 ns, u_reset_srch.stages[1] to cmd_ready
   ir        drop/VDD                          1.5461 % (at most 3), 10.8 mV at u_step1.u_psc_mf.u_mf_delay32_hi
   ir        drop/VSS                          1.8537 % (at most 3), 13 mV at u_step1.u_psc_mf.u_mf_delay32_hi
   coverage  lines                             98.745 % (at least 90), 1573 of 1593
   coverage  branches                          97.033 % (at least 90), 654 of 674
   mutants   all                               100 % (at least 85), 30 of 30 caught
   mutants   control                           100 % (at least 70), 20 of 20 caught
   power     total                             32.09 mW on the run test=workload, mode func, corner TT
   equiv     registers                         13122 of 13122 next states proved equal to the synthesized netlist

The own checks, views and simulations on the ECO database::

   rules: block shapes on reserved M7 tracks                  0  PASS
   rules: clock trunk shapes off M5/M6, apart from pin access 0  PASS
   rules: clock trunk nets without double spacing             0  PASS
   rules: padding violations                                  0  PASS
   targets: clk_srch_skew      80 ps        16.8 ps (11979 flops, SPEF)                  PASS
   targets: slvt_share         28%          5.7% (3195 of 55631)                         PASS
   targets: start_utilization  52% +- 1     52.52%                                       PASS
   targets: scan_chains        16           16 whole of 16                               PASS
   targets: scan_balance       within 10%   818 to 827 flops (1.1%) in 16 chains         PASS
   targets: scan_coverage      every flop   13115 of 13115 chained, 0 SE not on scan_en  PASS
   SCAN SHIFT PASS: 16 chains, 1718 shifts at 10 ns
   views: 10 files in build/eco1/views
   views check: PASS: 174 port bits, LEF 327.888 by 90.72 um, 161 reserved M7 groups open,
                res_valid clock-to-output 489 ps slow and 279 ps fast
   ECO1 BENCH PASS (12 runs), UNIT PASS, XCHECK PASS, ECO1 RELEASE CASES PASS (12 runs),
   ECO1 RELEASE CASES GATE PASS (12 runs), SIM-H24 PASS (5 runs)

The gate-level run of release 1.0's cases is our own check. It was seen to
fail on a bad input: with the output buffer of ``res_data[3]`` in the ECO
netlist turned into an inverter (a copy, by hand), the ``step1`` run reported
36 errors and ended in ``BENCH FAIL``.

Against release 1.0
-------------------

==============================  ==========================  ==========================
figure                          release 1.0, 0a4bcac        release 1.1, c70afaa
==============================  ==========================  ==========================
sign-off bars                   release                     release
verdict                         PASS, 29 passed             PASS, 30 passed (frozen
                                                            judged), and release 1.0's
                                                            configuration PASS again
die area, goal 29,746 um²       29,746                      29,746
cells at synthesis              49,406                      49,855 (the patched copy)
cells routed                    55,348                      55,631
cells added / removed           -                           380 / 97
start cells moved / resized     -                           0 / 0
nets routed again               -                           1,145 (sign-off's count)
setup slack, func SS            +23.4 ps                    +23.4 ps
hold slack, worst (FF)          +13.0 ps                    +13.0 ps
output port slack, func SS      +156.2 ps (to res_valid)    +119.4 ps (to cmd_ready)
clk_srch skew, own check        16.4 ps                     16.8 ps
SLVT share                      5.7%                        5.7%
scan chains                     818 to 819 flops            818 to 827 flops
static IR drop, VDD / VSS       1.55% / 1.85%               1.55% / 1.85%
power on the workload           32.05 mW                    32.09 mW
wire length                     301,400 um                  309,267 um
coverage, lines / branches      98.7% / 97.0%               98.7% / 97.0%
mutants, default draw           30 of 30, 20 of 20          30 of 30, 20 of 20
res_valid clock-to-output       454 ps slow, 261 ps fast    489 ps slow, 279 ps fast
run time                        28 min 10 s                 50 min 51 s for both
==============================  ==========================  ==========================

The output port slack fell by 37 ps because the ECO's copy of the reset
inverter loads the reset synchronizer's output, which also drives
``cmd_ready`` and ``res_valid`` (runs/eco1.rst). The timing models carry it
as a later clock-to-output.

DRC on other windows
--------------------

Sign-off's DRC deck runs on 66 of the die's 330 windows, drawn from a seed.
On the ECO database of the run at 7d259f9, whose DEF is the same file as that
of the run at c70afaa, we ran ``signoff run
signoff/srch_eco1.toml --only drc --seed N`` for seeds 1 to 3, each into a
folder of its own: the deck passed in all three. The markers of rules that
stock blocks break too, which sign-off does not judge, lay in 14 to 16 rules
a draw. One of them, GATE.S.1, is new against release 1.0's default draw: 11
markers along the left edge of an ECO cell (an OA332x1 at x = 188.568 um)
that abuts a one-site filler. The same pattern, a one-site filler between two
cells, gives 11 GATE.S.1 markers in release 1.0's own cells at the die's
left edge (x = 1.657 um, input buffers), which seed 2 drew; both databases
have it there.

Not run or not checked
----------------------

* ``--record`` was not given: the recorded figures are those of ``make
  signoff`` at commit 544152d, and ``record`` held every one of them.
* The mutants of other draws were run on the patched copy at 544152d (26 of
  30 and 20 of 20, 29 of 30 and 19 of 20, 29 of 30 and 20 of 20 for seeds 1
  to 3); the patch has not changed since, and they were not run again.
* The DRC deck ran on 66 windows a draw, four draws in all on the ECO
  database. The rest of the die was not checked by it.
* The probe of the reset defect (``make probe-abort-smem-reset``) is not
  part of the release run; it fails while the defect stands, in both
  releases (README, open items).
* The 24-hypothesis build is simulated only, on both RTLs; it is not
  synthesized or laid out.
* Everything listed as not run in runs/release.rst holds for release 1.1 as
  well: no antenna rules or extracted LVS in the kit, typical-only SRAM
  views, no check of a reset's assertion timing in its own domain, and 152
  compare points of the ``rtl`` check (152 of 40,329 here) that rest on
  random cycles.
