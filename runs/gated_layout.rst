Release 2.0: the gated layouts
==============================

Two layouts decided the gates of release 2.0. Both keep release 1.2's
floorplan, macro places and pin order, and the flow of the baseline.

First gated layout (43 gates)
-----------------------------

The first gated RTL (94e7f49) gates every SRAM clock pin, the 16 FIFO entries,
and three banks in each step-3 column pair: the code and sample pipeline, the
sums and the shadow chain. Synthesis kept all 43 gate cells.

The tree stage stopped at once::

   cts: no register leaf below _013803_ for u_step1.u_profile_acc.u_profile0.u_macro/clk

The stage takes each SRAM clock pin off its net while the tree is built and
hangs it on the net that feeds the nearest register leaf afterwards. With a
gate in the wrapper, the pin's net is the gate's output and no register hangs
below it. Fix (f78eba3): the stage now holds the gate's clock input off the
tree instead, puts the gate on that register leaf's net, places it beside the
pin and sizes it to ICGx4, since the pin loads 25 fF.

The tree stage then ended 341 ps short::

   Startpoint: u_smem_fifo.entries[14][34]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_smem)
   Endpoint: scan_out[8] (output port clocked by clk_srch)
   -341.2   slack (VIOLATED)

Scan stitching sorts each chain's ``clk_smem`` flops to its front, behind one
lockup latch, and found a flop's domain by its direct clock net. The gated
entries' clock is a gate's output, so they were taken for ``clk_srch`` flops,
and two chains ended on them. Fix (same commit): the domain is the clock port
found through the gates. The chains then held 820 to 821 flops with five
lockup latches, and the layout routed:

=========================  ========  ===========
figure                     baseline  first gated
=========================  ========  ===========
placed setup, SS (ps)      +3.2      -2.3
routed setup, SS (ps)      +47.6     +16.4
routed hold, FF (ps)       +13.1     +12.4
skew on clk_srch (ps)      21.6      25.3
cells                      55,827    57,354
SLVT share                 5.9%      6.6%
power (mW)                 32.15     20.95
standard cells (mW)        14.50     10.01
=========================  ========  ===========

Power and the standard cells' sum are from a sign-off run of the power check
alone. A whole sign-off of this layout passed every group it reached (lock,
size, structure, design, equivalence, LVS, crossings, placement, grid,
electrical, parasitics, slack, corners, routing, power, coverage, exceptions,
constrained, clocks, SDC, bench, IR, DRC, macros, mutants and goals) and was
stopped before its gate-level simulations ended, once the RTL had changed.

Second gated layout (48 gates)
------------------------------

The analysis (runs/power_analysis.rst) showed the pairs' pipeline moving in
94% of a step's cycles, where its gate costs more than it saves, and two banks
worth a gate that the first RTL had left on the step clock: the frame start
of the eight scrambling code generators and the group table's entry register.
The RTL of 0ec1ab0 takes out the four pipeline gates and adds these nine.
It placed with +24.8 ps of setup at SS, within 5% of the period, and RTL
freeze for release 2.0 was declared there. It routed with +34.7 ps of setup
and +12.6 ps of hold at FF, and the gating check passed on its netlist with
45 gates judged, none with a miss. Its sign-off run is the record of
runs/release_2_0.rst.

Hold in scan shift mode after routing
-------------------------------------

The first sign-off run of the second gated layout (with ``--record``) failed
one item::

   FAIL  slack        41 of 42 items passed
         fail hold/shift/FF: -0.004344 ns (at least 0), u_smem_fifo.entries[15][34]$_DFFE_PP_/QN
         to u_smem_fifo.output_register[34]$_DFFE_PP_/D; 2 of 27047 endpoints miss

Scan shift times ``clk_smem`` and ``clk_srch`` as one tester clock, so the
FIFO's entry-to-output paths, a crossing in the functional mode, get a hold
check there. The tree stage's shift-mode repair had met them on estimated
wires with its 15 ps margin, the gated entries' clocks now arrive at 16
different times, and after routing two paths fell below zero. The ECO stage
repaired only in the functional mode. Fix (ef9a5d7): a second ECO round under
the shift constraints, for hold alone, on the functional round's database.
With the 15 ps margin it put in 1,266 buffers and routed 2,856 nets again, so
both ECO rounds now repair hold with 5 ps, which only has to cover the
difference between the router's extraction and sign-off's. The round then
found 2 endpoints, put in 135 buffers and routed 361 nets again, and
sign-off's slack check passed all 42 items (setup +34.7 ps at SS, by the
flow's estimate).

The same run's ``rtl`` check could not run::

   ERROR rtl          0 of 1 items passed
         error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

With a gate for each FIFO entry, the entries' unpacked array is written from
16 processes on 16 clocks, which sign-off's RTL reading takes for one memory
with 16 write ports and cannot map to registers. Synthesis had made registers
of it. Fix (0d485bf): the entries are one packed array, so each entry's
registers stand apart; the check then passed all 7 items. The record was
taken again on this RTL.

That second record run failed the crossings check::

   FAIL  crossings    7 of 8 items passed
         fail synchroniser/u_smem_fifo.read_pointer_gray: ... stage 1 of 2
         (u_smem_fifo.g_pointer_sync[3].u_read_pointer_sync.stages[0]) must feed one
         flip-flop of its own clock and nothing else, and feeds scan_lockup_8, ...

With the gated entries now counted as ``clk_smem`` flops, the chains' slices
changed, and chain 8's last ``clk_smem`` flop, the one that feeds the lockup
latch, was a synchronizer's first stage. Stitching kept such stages off the
chain ends but not off that place. Fix (fa278c2): the stage is swapped with an
earlier ``clk_smem`` flop, and the five lockup latches are now fed by FIFO
entries and the write pointer. The third record run is the one of
runs/release_2_0.rst.

Clock tree
----------

With the gates in, ``clk_srch`` has its insertion delay measured again from
the routed layout: the targets check read 221.7 to 247.1 ps at the registers
on the first gated layout, against 221.2 to 242.9 ps on the baseline, and
skew within 80 ps held. The trunks of the deeper tree (125 trunk nets against
53) are all on M5 and M6 at double spacing (the rule-compliance report).
