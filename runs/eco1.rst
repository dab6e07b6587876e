ECO 1: the peak list floor on the routed release 1.0 database
=============================================================

ECO 1 adds STEP1_FLOOR and error 5 (release 1.1). It was made on the final
database of release 1.0 as eco/README.rst describes. This page records the
runs that decided how, the figures of the last one, and what is left.

Size of the patch
-----------------

The patched copy synthesizes to 49,855 cells against the release's 49,406
(the gap is spread over the netlist by synthesis, and most of it does not
enter the ECO). The register comparison of the two netlists
(``tools/register_diff.tcl``) found 18 compare points that differ: the state,
step select, error code and step, antenna, pass-first and the three gate
enables of ``u_seq``, and two state bits of ``u_cmd_if``. The 16 flops of
``u_cmd_if.step1_floor`` are new, and ``u_step1.u_peak_list.candidate_peak``
reads them. The cones of these 35 registers hold 328 gates in the new
netlist, so the patch's synthesized size is 344 cells. The ECO's goals in
``signoff/srch_eco1.toml`` come from it:

===============  =====  ====================================================
figure           max    reason
===============  =====  ====================================================
cells_added      430    the patch's 344 cells and a quarter more for repair
cells_removed    344    the old cones go, and they are no larger than the
                        new ones
cells_resized    0      start cells are dont_touch in every repair
cells_moved      0      start cells are locked from the edit on
nets_rerouted    1,376  about two nets a patch cell, and the router may move
                        as many neighbours again
===============  =====  ====================================================

Runs that decided the method
----------------------------

Every run started from the release database (``build/srch/final``) and ended
with the stage figures of the router's own extraction. "Hold" is the fast
corner's, where the release stands at 13.25 ps.

#. **First edit.** New cells were placed at the mean of their drivers and
   loads, repair ran on global-route estimates with the flow's 15 ps hold
   margin, and start cells were locked only around each detailed placement.
   It routed clean with setup and hold as the release, but added 542 cells,
   168 of them hold buffers, mostly on start paths (the FIFO's output
   register, SRAM inputs, scan inputs) whose estimated slack lay under
   15 ps. Repair also moved 16 start cells by one to three sites while
   making room. Start cells are now locked from the edit to the end of each
   stage, and hold is repaired only where it misses a 10 ps margin
   (``-hold_missed_only``), below the release's least hold slack.
#. **Release parasitics for start nets.** Reading the release's SPEF after
   the estimates left the new nets timed without wires. Repair then saw no
   setup miss, and after routing the floor compare missed by 554.7 ps, its
   gates driving 13 to 15 fF of wire each. Functional repair went back to
   global-route estimates for every net. The shift-mode hold repair keeps
   the release's SPEF, where timing new nets without wire only makes hold
   look worse.
#. **Cones placed on their register.** Seeding every cone cell on the
   register it feeds kept the compare short, but its inputs come from
   ``u_peak_list``'s input registers near x = 31 um while
   ``candidate_peak`` sits near x = 146 um. The new nets crossed the M6
   crowd over ``u_profile1`` and the router left 355 violations, and 453
   after the scan insertion limit below was raised, with two further
   detailed routing calls that changed nothing. The seed is kept, and twelve
   rounds of moves to the mean of each cell's drivers and loads now follow
   it.
#. **Scan insertion.** At most two new flops a chain put some of them 49 um
   from their chain neighbour. Eight a chain put every new flop within
   4.3 um of the flop that it precedes, and kept the chains within 1.1% of
   each other.
#. **Names.** The first full sign-off of the ECO database failed
   ``parasitics``, ``power`` and ``ir``: the new flops were created with
   plain brackets in their names, which the database keeps escaped, so the
   extracted parasitics did not match them. They are now created with
   escaped names.

The last run
------------

Commit 544152d, ``make eco1-layout`` and ``make eco1-checks`` on the release
database of the same commit:

=============================  ===================  ===================
figure                         release 1.0          ECO 1
=============================  ===================  ===================
cells (without fill and taps)  55,348               55,631
cells added / removed          -                    380 / 97
start cells moved / resized    -                    0 / 0
nets routed again              -                    629 (ECO's count)
router violations              0                    0
setup, SS (router's RC)        +18.97 ps            +18.97 ps
hold, FF (router's RC)         +13.25 ps            +13.25 ps
scan chains                    818 to 819           818 to 827 (1.1%)
clk_srch skew                  16.4 ps              16.8 ps
SLVT share                     5.7%                 5.7%
=============================  ===================  ===================

Of the 380 cells, 344 are the patch, 30 are functional repair (13 for slew
and load, 17 for setup, and the gates of the floor compare sized and swapped
in threshold) and 6 are hold buffers (4 in functional mode, 2 in shift
mode). The 16 new flops joined chains 4, 5 and 6 (seven, eight and one), in
front of flops within 4.3 um. The own checks pass on the ECO database (rules 0 of 4
kinds, targets, scan shift of all 16 chains against the ECO's chain
report), and the views check passes on the views built from it.

The layout has no spare cells, so this is not a metal-only change: the new
cells took free sites near their cones, 14 of them more than 12 rows from
where they were seeded because no site was free nearer.

Sign-off
--------

The sign-off figures of both configurations come from the recorded run in
runs/signoff.csv and are given in the README. The first full sign-off of the
ECO database (before the escaped names) passed everything else: frozen
(ports, pins, pin order, outline, placement and clock tree kept, M8, V8 and
M9 unchanged, 113 listed exceptions all used), equiv, slack, drc, lvs,
gatesim, coverage and bench.

Not run or not checked
----------------------

* The ECO's timing is repaired on estimates. The router's extraction and the
  sign-off run judge it afterwards. No repair round on extracted parasitics
  was needed, so none is scripted.
* Of the 24-hypothesis build, only the five runs of ``make sim-h24`` are run
  on the patched RTL (``make eco1-sim-h24``), as for release 1.0; it is not
  synthesized or laid out.
* A reset defect of release 1.0 stays in release 1.1 (README, open items):
  the probe ``make probe-abort-smem-reset`` shows it in both.
