Release 2.1: laying out the spare islands
=========================================

Release 2.1 adds islands of spare cells to release 2.0's layout (Clifden-SRCH
specification, section Spare cells). The islands are placed by a flow stage of
their own, flow/spares.tcl, between global placement and scan stitching: it
writes the floor (core, macros with their halos, rows, the exclusive fence and
the cells' places) for flow/spare_plan.py, which chooses the places, then
builds the islands there and writes the insertion list
(``build/srch/spares/insertion.csv``). Three layouts settled it. Every
figure below comes from the working build at the commit named.

First layout (ef98c72)
----------------------

The plan asked for three islands within 34 um of grid path of every globally
placed cell, and five at the command, sequencer, result and peak-list logic.
It gave 58 islands with 1,403 cells, 11 of them with a ``clk_smem`` flop. The
layout routed clean with +20.0 ps of setup at SS, the chains came out at 828
to 829 flops, and the rule report and the scan shift simulation passed. The
new spare rows of the targets check failed::

   targets: spare_islands  whole, within 8 um   54 of 58 whole  FAIL
   targets: spare_reach    3 islands in 40 um   8 cells short, worst load_slew3187 (119.7, 88.4) with 2  FAIL

Timing repair after the clock tree had resized one spare flop to SDFHx2,
swapped two to other threshold flavors and moved one 9.7 um away, because the
flops were left free for the tree builder and the flow times the shift paths
from ``QN`` to ``SI`` in the functional mode too. Two of the short cells were
repair buffers that did not exist when the plan ran, at the north end of the
delay macros' wall, and six step-3 flops were short by 0.1 to 0.4 um, because
the plan measured to the island's place while the check measures to its
farthest cell.

Second layout
-------------

Two fixes went in. The plan now asks for three islands at every node of the
rows, not only under today's cells, so that cells added later by repair are
covered, and it measures 32 um to leave room for the island's extent and
for legalization. That gave 71 islands with 1,717 cells, 13 of them with a
``clk_smem`` flop. The spare flops became dont_touch right after the clock
tree was built. Reach passed with the third island of the worst cell at
35.1 um, and sign-off passed every check but record (power 21.40 mW,
setup +65.4 ps, hold +13.1 ps). But two ``clk_smem`` spare flops still left
their islands, by 10.9 and 9.3 um::

   targets: spare_islands  whole, within 8 um   69 of 71 whole, worst 10.9 um (spare_30_sdfh_smem_1)  FAIL

A probe of the clock tree stage on the stitched database showed the flop in
place after ``clock_tree_synthesis`` and 10.9 um away after
``repair_timing -setup``, dont_touch or not. With the flops also fixed, the
same probe kept both in place.

Third layout (7d02a11)
----------------------

From the clock tree on, every spare is fixed (FIRM) in its legalized place,
and the flops are dont_touch. The targets check then read::

   targets: spare_islands  whole, within 8 um     71 of 71 whole, 1717 cells, worst 2.6 um (spare_49_inv_2)  PASS
   targets: spare_flops    planned clock, chained 155 of 155 on their clock and chained (142 clk_srch, 13 clk_smem)  PASS
   targets: spare_reach    3 islands in 40 um     57883 cells, 0 short, worst _060906_ (233.4, 48.5) with 9, third at 33.4 um  PASS
   targets: clk_srch_skew  80 ps                  29.0 ps (12130 flops, SPEF)  PASS

Setup at global and detailed route was +41.9 ps at SS, and the record run of
the same flow (runs/release_2_1.rst) gave identical stage figures.

==========================================  ===========  ===========  ===========
figure                                      first        second       third
==========================================  ===========  ===========  ===========
islands, spare cells                        58, 1,403    71, 1,717    71, 1,717
islands with a ``clk_smem`` flop            11           13           13
islands whole (within 8 um)                 54           69           71
cells short of three islands in 40 um       8            0            0
setup at route, SS                          +20.0 ps     +57.9 ps     +41.9 ps
scan chains                                 828 to 829   829 to 830   829 to 830
==========================================  ===========  ===========  ===========
