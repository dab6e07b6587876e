Sign-off pass
=============

After the lockup latches were listed, the layout was rebuilt from the
committed files of commit 157ad85 with ``make layout`` (synthesis through the
ECO stage), our own checks were run on the final database, and the whole
sign-off run was made in both modes with ``--record``, which wrote
runs/signoff.csv. The rebuilt layout matched the previous one cell for cell
(55,745 cells, the same slacks), so the flow repeats.

::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_step1_cycles=38400 synth_cells=49774 die_area_um2=29746 core_area_um2=28846
            cell_area_um2=9195.3 power_mw=32.061 period_ns=0.93 setup_slack_ns=0.015564 hold_slack_ns=0.011831
   SIGNOFF PASS srch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  ==========================  =====================
figure                       limit                       measured
===========================  ==========================  =====================
setup slack, func SS         0                           +15.6 ps
hold slack, worst            0                           +11.8 ps (shift FF)
clk_srch skew                80 ps                       14.8 ps
static IR drop               3% per rail                 1.85%
router and DRC violations    0                           0 and 0
coverage, lines/branches     90%                         97.9% / 95.9%
mutants, all/control         87% / 70%                   93% / 75%
===========================  ==========================  =====================

Our own checks passed on the same database: the rule-compliance report (no
block wire on the reserved M7 tracks, no clock-trunk segment off M5 and M6
apart from pin access, no padding violation), the targets (skew 15.0 ps on
the flops, SLVT 5.4%, starting utilization 52.6%, 16 chains of 818 to 819
flops), and the scan shift simulation through all 16 chains. The four-state
reset check, the HYPOTHESES 24 build and the unit benches passed on the same
RTL.

Not applicable or not checked: ASAP7 has no antenna rules and no LVS deck
(sign-off traced the GDS's metal to the cells' pins), the SRAMs have no
layout, their timing views are typical only (so timing is an estimate), and
sign-off's DRC ran on 66 of the die's 330 windows.
