Release 2.2: the release run from a clean checkout
==================================================

Release 2.2 is ECO 3, a change made in the metal and via layers alone on
release 2.1's final database (runs/eco3.rst). Its release run rebuilds
release 2.1's database from the committed files, makes the metal-only stage
on it, and signs off both configurations under the sign-off command's release
bars: ``signoff/srch.toml`` (release 2.1) and ``signoff/srch_eco3.toml``
(release 2.2).

How it was run
--------------

The ECO's figures in runs/signoff.csv were recorded first, with ``signoff
run signoff/srch_eco3.toml --record`` at commit d8f5997 on that commit's ECO
database (runs/eco3.rst, section Sign-off). Then the repository was cloned
afresh at commit 4278fa7, which adds the record, ``build/`` was pointed at an
empty folder, and one command was run::

   make release

It ran release 2.1's whole release (synthesis, the layout to GDS with the
spare stage and both ECO rounds, our own checks, the views and their check,
the bench runs, unit benches, four-state check, 24-hypothesis runs, abort
probe and full abort sweep, the gating check and its four fault runs,
and sign-off of srch with ``--release``), and then ``make eco3-signoff
RELEASE=1``: the patched copy and its synthesis, the register comparison,
the ECO 3 layout stage on the rebuilt database, the copy's own checks with
the change list's spare rows and the four damaged copies, the views with
their check and the mask comparison, the copy's bench runs, unit benches and
four-state check, the ``tables`` run at gate level on the ECO's routed
netlist, the gating check on that netlist with its fault run, and sign-off
of srch_eco3 with ``--release``. It took 2 h 14 min on this machine, with 8
threads in the layout steps and ``-j 8`` in each sign-off, while CI of the
same commit ran beside it in its first hour: started with an emptied
environment, without the flow's install path, it failed its synthesis steps,
and started again as CI starts it, it passed all 12 steps in 26 min 25 s.

Release 2.1's sign-off
----------------------

The sign-off command's lines for srch, with times left out::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS srch: 31 passed; not applicable: frozen, antenna, levels

Its figures line read setup slack 50.4 ps, hold slack 14.0 ps, power
21.409 mW, the standard cells 10.468 mW and 306,420 um of wire, and
``record`` found every recorded figure of release 2.1 again. Release 2.1's
own checks, views check, bench runs and gating check gave the lines of
runs/release_2_1.rst again, line for line.

Release 2.2's sign-off
----------------------

The sign-off command's lines for srch_eco3, with times left out::

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  placement    4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  frozen       16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed
   PASS  faults       3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS srch_eco3: 32 passed; not applicable: antenna, levels

The frozen check compared the ECO's final DEF with release 2.1's final DEF
as this run rebuilt it: ports, pins, pin order, outline, base layers, clock
tree and each of M5 to M9 and V4 to V8 with 0 changes. Its figures, which
the goals judged, are 0 cells added, removed, moved and resized and 26 nets
rerouted (at most 26). The goals gave ``power_mw`` 21.41 mW (at most 25.0)
and the standard cells 10.469 mW (at most 13.5). The three faults each failed
the ``tables`` run: the hold taken out and the window that closes when step
2's pass ends both on group packet 2's word 1 (``00000428`` for
``00000705``), the window that a bad command opens on a write that waited
1,008 cycles. ``record`` found every figure of the ECO's record run again
(commit d8f5997): setup slack 50.4 ps, hold slack 14.0 ps, 306,752 um of
wire and 544,879 vias. Both sign-offs gave the same coverage, 98.8% of lines
and 96.5% of branches, and the same mutant scores, 30 of 30 and 19 of 20,
whose control survivor is release 2.1's (``u_step3.u_bank.drain_elapsed``).

Our own checks on the ECO database
----------------------------------

From the same run, with the targets check's limit column and the scan
chains' lines left out. The four ``FAIL`` rows are the damaged copies, each
of which must fail its row: one island cell moved 20 um, the 14 islands
within 40 um of ECO 2's flop removed, a spare input of island 38 rewired to
an ECO net, and a used spare's output left out of the change list::

   eco3: 38 pin moves, 12 new nets, 26 nets to route
   eco3: 61507 nets held as 1067189 special shapes, 26 nets to route
   eco3: global routing without overflow
   eco3: 0 router violations
   rules: block shapes on reserved M7 tracks                                0  PASS
   rules: clock trunk shapes off M5/M6, apart from pin access               0  PASS
   rules: clock trunk nets without double spacing                           0  PASS
   rules: padding violations                                                0  PASS
   targets: clk_srch_skew        29.0 ps (12130 flops, SPEF)                    PASS
   targets: slvt_share           7.8% (4493 of 57883)                           PASS
   targets: scan_balance         829 to 830 flops (0.1%) in 16 chains           PASS
   targets: scan_coverage        13279 of 13279 chained, 0 SE not on scan_en    PASS
   targets: spare_islands        71 of 71 whole, 1717 cells, worst 2.6 um (spare_49_inv_2) PASS
   targets: spare_flops          155 of 155 on their clock and chained (142 clk_srch, 13 clk_smem) PASS
   targets: spare_used           12 used (island 38), 38 of 38 listed pins on their nets (3 start cells),
                                 1705 of 1705 unused on ties and open, 0 unlisted pins wired PASS
   targets: spare_reach          57883 cells, 0 short, worst _060906_ (233.4, 48.5) with 9,
                                 third at 33.4 um, 70 free islands PASS
   targets: clk_srch latency 224.8 ps at spare_9_sdfh_2/CLK, 253.7 ps at u_step1.u_psc_mf.current64_q[8]$_DFF_P_/CLK
   targets: spare_islands        70 of 71 whole, 1717 cells, worst 18.5 um (spare_1_nand2_1) FAIL
   targets: spare_reach          57883 cells, 10258 short, worst output2924 (178.8, 1.2) with 0,
                                 third at 61.6 um FAIL
   targets: spare_used           ... 1704 of 1705 unused on ties and open, 1 unlisted pin wired FAIL
   targets: spare_used           ... 37 of 37 listed pins on their nets ..., 1 unlisted pin wired FAIL
   views check: PASS: 174 port bits, LEF 327.888 by 90.72 um, 161 reserved M7 groups open,
   res_valid clock-to-output 432 ps slow and 246 ps fast, 1717 spare cells, 12 used; abstract
   held to build/srch/views/srch.lef in size, 176 pins and the obstructions on 11 layers
   (LVTN LVTP M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP); M1 to M4 obstructions M3 +266 -257,
   M4 +314 -344
   masks: 45 layers compared, masks that change: M2 V1 V2 M3 V3 M4
   masks: PASS
   ECO3 BENCH PASS
   UNIT PASS
   PASS xcheck
   PASS eco3 gate tables (17.2 s)
   PASS eco3 gate table_window (8.0 s)
   PASS eco3 gate table_window_errors (7.7 s)
   PASS eco3 gate table_window_stall (4.3 s)
   ECO3 GATE PASS
   GATING PASS: 45 gates without misses and within their idle pulse allowance
   GATING PASS: 45 gates without misses and within their idle pulse allowance
   ECO3 GATING PASS: workload table_window on build/eco3/final/srch.v
   table_gate_no_hold: GATING FAIL: idle pulses outside reset at 1 SRAM gates
   PASS table_gate_no_hold: failed with idle pulses outside reset at 1 SRAM gates
   GATING FAULTS PASS: every fault failed the check as expected

The earliest clock arrival, at a spare flop of island 9, reads 224.8 ps on
the ECO's parasitics against 224.7 ps on release 2.1's; the range's other
end and the skew are unchanged. The two gating lines are the workload run and the ``table_window`` case on
the ECO's routed netlist. In the second the group table's gate opened 726
times, each time with a write, and the table write gate of the command
parser 149 times; in the fault run, whose gate enable leaves the hold out,
the group table's gate gave 28,859 idle pulses. The mask comparison found
shapes only in one file on M2 (72 old, 62 new), V1 (37, 50), V2 (79, 101),
M3 (49, 122), V3 (28, 175) and M4 (12, 77), and none on the other 39
layers.

Before and after
----------------

Release 2.1's column is srch and release 2.2's srch_eco3, both from this
run:

======================================  ==============  ==============
figure                                  release 2.1     release 2.2
======================================  ==============  ==============
placed cells (design and spares)        59,600          59,600
used spares                             none            12 (island 38)
setup slack, SS, functional mode        +50.4 ps        +50.4 ps
hold slack, worst of modes and corners  +14.0 ps        +14.0 ps
output port slack, SS                   +147.4 ps       +148.2 ps
wire length                             306,425 um      306,752 um
vias                                    544,697         544,879
IR drop, VDD / VSS (%)                  1.41 / 1.69     1.41 / 1.69
power on the workload run (mW)          21.41           21.41
clock (mW)                              2.177           2.178
sequential (mW)                         5.388           5.388
combinational (mW)                      2.903           2.903
SRAMs by Liberty and stated (mW)        10.94           10.94
router and DRC violations               0 and 0         0 and 0
coverage, lines / branches              98.8% / 96.5%   98.8% / 96.5%
mutants, all / control                  30/30, 19/20    30/30, 19/20
======================================  ==============  ==============

The output port slack of both is the functional-mode path from the last
flop of chain 1 to ``scan_out[1]``; the new wires nearby move it by 0.8 ps.
The workload run loads its tables before its job, so the hold is never set
there, and release 2.2 draws 0.4 uW more than release 2.1.

What was not run
----------------

The frozen check holds the ECO against release 2.1's database as this run
rebuilt it from commit 4278fa7; the record check found every recorded figure
of release 2.1 again on that database. Other draws of sign-off's
mutants were not run. The ECO's timing views were written and checked, but
no top level read them.
