Release 2.1: the release run from a clean checkout
==================================================

Release 2.1 is release 2.0 with 71 islands of spare cells for later
metal-only fixes, laid out anew from release 2.0's RTL in its outline and
pins (runs/spare_layout.rst). Its release run is the whole sign-off of
``signoff/srch.toml`` under the sign-off command's release bars, rebuilt from
the committed files alone.

How it was run
--------------

The figures of runs/signoff.csv were recorded first, with ``make signoff
SIGNOFF_FLAGS=--record`` at commit a48d092 in the working build; that run
gave SIGNOFF PASS with 30 checks passed (the unit picture's colors were
committed while it ran and change no figure). Then the repository was cloned afresh
at commit a243393, which adds the record, ``build/`` was pointed at an empty
folder, and one command was run::

   make release

It ran synthesis, the layout to GDS with the spare stage and both ECO rounds,
our own checks (rules, targets with the spare rows, scan shift), the spare
rows' two damaged copies, the hand-off views with the spare view and their
check, the twelve bench runs, the unit benches, the four-state check, the
24-hypothesis runs, the abort probe, the full abort sweep, the gating check
and its four fault runs, and sign-off with ``--release``. It took 49 min 7 s
on this machine, with 8 threads in the layout steps and ``-j 8`` in sign-off,
while a CI run of the same commit ran beside it.

Report
------

The sign-off command's lines, with times left out::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  crossings    8 of 8 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  macros       23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS srch: 31 passed; not applicable: frozen, antenna, levels

Every figure of the report equals the record run's apart from the RTL
simulation's run time, and the final DEF is byte for byte the record run's.
The goals gave ``power_mw`` 21.41 mW (at most 25.0) and the standard cells'
sum 10.47 mW (at most 13.5); ``rebuilt`` found the pin-order view equal to
release 1.2's. Sign-off counts 59,600 placed cells, the design's 57,883 and
the 1,717 spares, and flagged no spare cell in any check.

Our own checks and simulations, from the same run, with the targets check's
limit column left out. The two ``FAIL`` rows are the damaged copies of
``make targets-spares-faults`` (one island cell moved 20 um, and the 14
islands within 40 um of ECO 2's flop removed), each of which must fail::

   rules: block shapes on reserved M7 tracks                                0  PASS
   rules: clock trunk shapes off M5/M6, apart from pin access               0  PASS
   rules: clock trunk nets without double spacing                           0  PASS
   rules: padding violations                                                0  PASS
   targets: clk_srch_skew        80 ps                  29.0 ps (12130 flops, SPEF)   PASS
   targets: slvt_share           28%                    7.8% (4493 of 57883)          PASS
   targets: scan_balance         within 10%             829 to 830 flops (0.1%)       PASS
   targets: scan_coverage        every scan flop        13279 of 13279 chained        PASS
   targets: spare_islands        71 of 71 whole, 1717 cells, worst 2.6 um (spare_49_inv_2)  PASS
   targets: spare_flops          155 of 155 on their clock and chained (142 clk_srch, 13 clk_smem)  PASS
   targets: spare_reach          57883 cells, 0 short, worst _060906_ (233.4, 48.5) with 9, third at 33.4 um  PASS
   targets: clk_srch latency 224.7 ps at spare_9_sdfh_2/CLK, 253.7 ps at u_step1.u_psc_mf.current64_q[8]$_DFF_P_/CLK
   SCAN SHIFT PASS: 16 chains, 1724 shifts at 10 ns
   targets: spare_islands        70 of 71 whole, 1717 cells, worst 18.5 um (spare_1_nand2_1) FAIL
   moved: the spare_islands row fails on the damage, log in build/srch/spare_faults/moved.log
   targets: spare_reach          57883 cells, 10258 short, worst output2924 (178.8, 1.2) with 0, third at 61.6 um FAIL
   removed: the spare_reach row fails on the damage, log in build/srch/spare_faults/removed.log
   views check: PASS: 174 port bits, LEF 327.888 by 90.72 um, 161 reserved M7 groups open,
   res_valid clock-to-output 432 ps slow and 246 ps fast, 1717 spare cells
   BENCH PASS (12 runs), UNIT PASS, PASS xcheck, SIM-H24 PASS, PASS probe abort smem reset,
   PASS abort_reset_sweep full
   GATING PASS: 45 gates without misses and within their idle pulse allowance
   GATING FAULTS PASS: every fault failed the check as expected (four faults)

Before and after
----------------

======================================  ==============  ==============
figure                                  release 2.0     release 2.1
======================================  ==============  ==============
design cells, placed                    57,801          57,883
spare cells (islands)                   none            1,717 (71)
placed cells in sign-off's count        57,801          59,600
utilization, cells and macros / core    52.8%           53.7%
starting utilization, placed netlist    52.7%           52.7%
setup slack, SS, functional mode        +55.8 ps        +50.4 ps
hold slack, worst of modes and corners  +12.7 ps        +14.0 ps
output port slack, SS                   +159.8 ps       +147.4 ps
clk_srch skew at the flops              22.2 ps         29.0 ps
clk_srch insertion delay, SS            218.3-240.5 ps  224.7-253.7 ps
SLVT share of design cells              6.3%            7.8%
scan chains                             820 to 821      829 to 830
IR drop, VDD / VSS (%)                  1.41 / 1.69     1.41 / 1.69
power on the workload run (mW)          20.76           21.41
clock (mW)                              1.92            2.18
sequential (mW)                         5.09            5.39
combinational (mW)                      2.82            2.90
standard cells, the sum (mW)            9.82            10.47
SRAMs by Liberty and stated (mW)        10.94           10.94
spare islands whole                     none            71 of 71
cells with three islands in 40 um       none            all, third at 33.4 um or less
======================================  ==============  ==============

The output port slack of release 2.1 is the functional-mode path from the
last flop of chain 1 to ``scan_out[1]``; the slack to ``res_valid``, the
worst port of release 2.0, is no longer the least. The insertion delay is the
targets check's range of clock arrivals at the ``clk_srch`` flops at SS, and
the spare flops lie inside it (224.7 ps at ``spare_9_sdfh_2``).

Power rose by 0.65 mW, within the goals. The spare flops themselves draw
0.198 mW, because they are clocked on every edge of the free clock (the plan
estimated 0.06 mW); the combinational spares and ties draw 0.1 uW. The
clock power rose by 0.26 mW, with the tree now reaching 71 islands more; we
did not split that rise by cause. The standard cells' sum, 10.47 mW, stays 3.0 mW under its goal
of 13.5 mW, and the total, 21.41 mW, 3.6 mW under 25.0 mW.

What was not run
----------------

No metal-only change was made or tried on the release 2.1 database, so the
spares' use is shown only by their connections, the targets check's rows and
the scan shift simulation. Other draws of sign-off's mutants were not run
again, because the RTL and the testbench are release 2.0's (their results
are in tb/README.rst, section Mutants). The reach row counts paths around
the macros only, not over them on M5 to M7.
