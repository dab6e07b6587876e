First synthesis and the choice of HYPOTHESES
============================================

The first complete RTL (commit b4584f3) was synthesized at the slow corner
with HYPOTHESES at its planned 16 and taken through global placement on the
designed floorplan. It came out far larger than the plan's estimate of about
40,000 cells at synthesis.

==========================  ===========  ===========
figure                      16 hyp.      8 hyp.
==========================  ===========  ===========
cells at synthesis          70,530       49,863
registers                   17,447       13,103
cell area at synthesis      16,351 um²   13,293 um²
cells after placement       73,551       52,051
core at 52% start           35,925 um²   28,961 um²
placed WNS (slow corner)    -4.3 ps      +17.1 ps
==========================  ===========  ===========

The difference between the two syntheses, 20,667 cells for 8 hypotheses, puts
a hypothesis column at about 2,600 cells against the plan's 800. Each column
holds eight correlators with 16-bit I and Q sums, their adders and the 13-bit
shadow registers, and the plan had counted the sums alone. The rest of the
design is about 29,000 cells.

The specification sets HYPOTHESES to come nearest 52,000 placed cells. With
16 the placed count before the clock tree is already 73,551 and would pass
80,000 with the tree, hold and repair buffers. With 8 it is 52,051 before the
tree. So HYPOTHESES is 8, the low end of the accepted range, which covers
eight half-chip timings (plus or minus two chips) around each step-1 peak.

At 16 hypotheses the synthesis estimate put the worst path at the reset
synchronizer output that gates ``res_valid``, 3.9 ps short against the 465 ps
output budget. The placed path report of that run was not kept, so the placed
-4.3 ps is not tied to a path here. At 8 hypotheses no path misses at
placement (placed_h8.rst).

Not checked in this run: hold, the clock tree, routing, and the shift mode.
