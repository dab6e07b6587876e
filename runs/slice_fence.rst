Fence for u_profile2's slice, and band densities
================================================

The floorplan check failed on the first placed run at 8 hypotheses
(placed_h8.rst) on two macros whose logic lay behind them:

::

   FAIL u_step1.u_profile_acc.u_profile2.u_macro has its pins east but its logic centre at x 48.2 um lies behind it
   FAIL u_step3.u_energy.u_cpich_energy.u_macro has its pins east but its logic centre at x 216.3 um lies behind it

u_profile2's read-modify-write registers had gone into the channel between
u_profile0 and u_profile1, 282 registers at x 25 to 45 um, while the macro's
pins face east at x 76.6 um. The placer pulls them there because they share
the energy word, the control and the peak list's select with the other two
slices. So the slice's 128-bit read and write buses crossed two macros, which
is the case of finding R6. An exclusive fence 8 um wide east of u_profile2 now
holds the slice's registers. The scan swap had recreated every flop outside
its group, so it now puts a swapped flop back into the group of the flop it
replaces.

cpich_energy's logic sits between the middle band and the macro, where the
bank's drain and the sequencer's control reach it, so the macro now faces west
(R0) toward it. The drain's 26 bits cross the macro to the bank's head on M5
to M7.

The check also gained the per-band density of finding R5, the standard-cell
area over the free area of each band of the floorplan table. The densest band
may be at most 1.5 times the sparsest.

===========================  ===============  ===============
figure                       before           after
===========================  ===============  ===============
slice registers, x           25 to 45 um      77.6 to 85.6 um
u_profile2 logic centre      48.2 um          79.2 um
u_cpich_energy logic         behind           in front (219.7 um)
band densities               27, 45, 38, 37%  33, 39, 43, 36%
placed WNS, slow corner      +17.1 ps         +9.3 ps
floorplan check              3 failures       passed
===========================  ===============  ===============

The slack moved by 8 ps. The worst paths are now inside psc_mf (history
registers into the inner filter) and step 2, not on the fenced slice, so the
change costs no timing that matters at this stage.

Not checked: the routed congestion over the profile macros, which the first
routed run shows.
