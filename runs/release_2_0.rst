Release 2.0: the release run from a clean checkout
==================================================

Release 2.0 is release 1.2's function with 45 clock gates for lower power,
laid out anew from RTL in release 1.2's outline and pins (runs/
power_analysis.rst, runs/gated_layout.rst). Its release run is the whole
sign-off of ``signoff/srch.toml`` under the sign-off command's release bars,
rebuilt from the committed files alone.

How it was run
--------------

The figures of runs/signoff.csv were recorded first, with ``make signoff
SIGNOFF_FLAGS=--record`` at commit fa278c2 in the working build; that run
gave SIGNOFF PASS with 30 checks passed (the step-3 unit bench change of
550af51 was committed while it ran and changes no figure of it). Then the repository was cloned afresh at commit f64302a,
``build/`` was pointed at an empty folder, and one command was run::

   make release

It ran synthesis, the layout to GDS with both ECO rounds, our own checks
(rules, targets, scan shift), the hand-off views and their check, the twelve
bench runs, the unit benches, the four-state check, the 24-hypothesis runs,
the abort probe, the full abort sweep, the gating check and its two fault
runs, and sign-off with ``--release``. It took 47 min 54 s on this machine, with 8
threads in the layout steps and ``-j 8`` in sign-off, while a CI run of the
same commit ran beside it.

Report
------

The sign-off command's lines, with times left out::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed
   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS srch: 31 passed; not applicable: frozen, antenna, levels

Every figure of the report equals the record run's apart from the RTL
simulation's run time, and the final DEF is byte for byte the record run's.
The goals gave ``power_mw`` 20.76 mW (at most 25.0) and the standard cells'
sum 9.82 mW (at most 13.5); ``rebuilt`` found the pin-order view equal to
release 1.2's.

Our own checks and simulations, from the same run::

   rules: block shapes on reserved M7 tracks                                0  PASS
   rules: clock trunk shapes off M5/M6, apart from pin access               0  PASS
   rules: clock trunk nets without double spacing                           0  PASS
   rules: padding violations                                                0  PASS
   targets: clk_srch_skew        80 ps                  22.2 ps (11988 flops, SPEF)   PASS
   targets: slvt_share           28%                    6.3% (3618 of 57801)          PASS
   targets: scan_chains          16                     16 whole of 16                PASS
   targets: scan_balance         within 10%             820 to 821 flops (0.1%)       PASS
   SCAN SHIFT PASS: 16 chains, 1706 shifts at 10 ns
   views check: PASS: 174 port bits, LEF 327.888 by 90.72 um, 161 reserved M7 groups open,
   res_valid clock-to-output 446 ps slow and 252 ps fast
   BENCH PASS (12 runs), UNIT PASS, PASS xcheck, SIM-H24 PASS, PASS probe abort smem reset,
   PASS abort_reset_sweep full
   GATING PASS: 45 gates without misses and within their idle pulse allowance
   GATING FAULTS PASS: every fault failed the check as expected

Before and after
----------------

======================================  ===========  ===========  ===========
figure                                  release 1.2  baseline     release 2.0
======================================  ===========  ===========  ===========
setup slack, SS, functional mode        +23.4 ps     +54.9 ps     +55.8 ps
hold slack, worst of modes and corners  +13.0 ps     +7.0 ps      +12.7 ps
output port slack, SS                   +121.7 ps    +125.6 ps    +159.8 ps
placed cells                            55,652       55,827       57,801
clock gates                             3            3            48
IR drop, VDD / VSS (%)                  1.55 / 1.85  1.54 / 1.85  1.41 / 1.69
power on the workload run (mW)          32.09        32.15        20.76
clock (mW)                              3.24         3.27         1.92
sequential (mW)                         8.42         8.43         5.09
combinational (mW)                      2.78         2.80         2.82
standard cells, the sum (mW)            14.44        14.50        9.82
SRAMs by Liberty (mW)                   12.55        12.55        5.84
SRAMs, stated figures (mW)              5.10         5.10         5.10
======================================  ===========  ===========  ===========

Against the baseline, the standard cells save 4.68 mW (32%) and the SRAMs'
Liberty power 6.71 mW (53%). The analysis expected about 5.8 mW of SRAM
Liberty power and at most 10.6 mW of standard cells (runs/power_analysis.rst),
and the run gave 5.84 and 9.82 mW. By clock domain the step-3 gate's registers
and tree fell from 4.98 to 1.65 mW and ``clk_smem``'s from 1.52 to 0.31 mW;
step 1's stayed at 3.2 mW, whose registers move in most cycles of a pass. By
SRAM the group table fell from 3.02 to 0.13 mW and the step-3 energies from
1.45 to 0.15 mW, while the Golay delays, read and written in every cycle of a
pass, fell only from 1.54 to 1.37 mW each.

The SRAM part rests on the kit's SRAM models, which charge every clock edge
whether the SRAM is enabled or not. A compiled SRAM that draws little when
deselected would show a smaller gain. Without any SRAM saving the standard
cells would still meet their own goal (9.82 against 13.5 mW), but the total
would not: release 1.2's 17.65 mW of SRAM power and 9.82 mW of standard cells
give 27.5 mW against 25.0.

What was not run
----------------

Other draws of sign-off's mutants were run after the release run on the same
RTL (``--only mutants --seed 1`` to ``3``): 27 of 30 and 20 of 20, 29 of 30 and 19 of 20, and 29 of 30 and 20 of 20
with seeds 1, 2 and 3. Their survivors are listed in tb/README.rst, section
Mutants. The default draw's one control survivor, which holds the shadow
gates open, is caught by the gating check's third fault run, which was added
after this run and so did not run in it. The gate-level
simulation of sign-off runs release 1.2's locked bench on the routed netlist
and the gating check runs the workload on the synthesized one; no gate-level
run of the gating check on the routed netlist was made.
