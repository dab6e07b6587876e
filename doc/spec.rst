Clifden-SRCH specification
==========================

Clifden-SRCH is the cell searcher of our 3G/4G handset modem. It finds a WCDMA
cell in three steps on a captured burst of samples that the sample memory
replays once per pass, so the radio can sleep while the search runs. Step 1
runs a matched filter for the primary synchronization code and builds a
5,120-position slot profile, from which a peak list keeps the eight best slot
timings. Step 2 correlates the secondary codes at one of those timings and
decodes the code group and the frame timing. Step 3 correlates the common
pilot against the group's eight scrambling codes around the frame timing. A
sequencer takes jobs from the command stream and returns one result packet per
step to the search DSP.

The block is one flat level in ASAP7 with nine SRAMs, closed at 1.0752 GHz
(930 ps, 35 times the 30.72 MHz LTE rate), the base grade. Release 3.0 adds a
fast grade at 1.2288 GHz (813.8 ps, 40 times the LTE rate) with the same
``clk_smem``, whose constraints are the base grade's with the period alone
changed (constraints/func_fast.sdc). The budgets on this page are the base
grade's. What is seen at the ports, the
packet formats and the arithmetic of every step are given in the interface
specification (doc/interface.rst). This page covers the structure, the clocks,
the memories, the floorplan and the budgets behind them. It describes release
2.0, and Releases lists what changed in each release since 1.0. The code definitions
follow W-CDMA Mobile Communications System, chapter 2 (Radio Transmission
Systems), section 2.2.2, and the 3GPP specification for spreading and
modulation (FDD), sections 5.2.2 and 5.2.3.

Data flow
---------

Samples enter at the north edge on ``clk_smem`` (768 MHz) as 64-bit beats of
eight half-chip samples, 4-bit I and Q each. They cross into ``clk_srch``
through ``smem_fifo``, 16 beats of flip-flops with Gray pointers. Then
``sample_dist`` unpacks the beats and feeds each step at its own rate: four
samples a cycle to steps 1 and 2, and one chip (two samples) a cycle to step
3. The sample bus is registered at most every 100 um on its way west to step 1
and east to the step-3 bank.

.. list-table::
   :header-rows: 1
   :widths: 16 44 16 14

   * - unit
     - job
     - memory
     - first estimate (cells)
   * - smem_fifo
     - clock crossing, 64 bits
     - flip-flops
     - 2,600
   * - sample_dist
     - unpacking, pass position, pipelined distribution
     -
     - 800
   * - psc_mf
     - 16-tap inner filter and four-stage outer Golay correlator, four lanes
     - 64x64, 2 x 32x46
     - 7,000
   * - psc_energy
     - I² + Q², shift and saturation, four a cycle
     -
     - 1,600
   * - profile_acc
     - read-modify-write of the slot profile
     - 3 x 256x128
     - 1,800
   * - peak_list
     - eight best local maxima at or above a floor, one candidate a cycle
     -
     - 1,200
   * - ssc_corr
     - 16-chip block sums, 16-point FHT, slot-by-code energies
     - 256x32
     - 3,500
   * - cfd
     - comma-free decoding, 64 groups by 15 shifts
     - 128x64
     - 1,500
   * - gold_gen (8)
     - scrambling code generators with a 16-chip jump
     -
     - 1,600
   * - cpich_bank
     - HYPOTHESES columns of eight correlators, systolic
     -
     - 800 per column
   * - cpich_energy
     - drain, energies, accumulation, maximum
     - 256x32
     - 1,500
   * - cmd_if, seq, res_if
     - packets, registers, jobs and result packets
     -
     - 3,000

With HYPOTHESES = 16 that is about 40,000 cells at synthesis and about 52,000
placed once the clock tree, hold and repair buffers are in. The first
synthesis counts them and sets HYPOTHESES (runs/ keeps the count).

The step units are grouped in ``step1``, ``step2`` and ``step3``, each on its
own gated clock. doc/units.rst gives the ports between units.

Step 1
~~~~~~

The primary code is (1 + j) times a real 256-chip sequence, so I and Q are
correlated separately with the real sequence and the (1 + j) only scales the
energy. The real sequence is hierarchical: an inner 16-chip sequence a
repeated under a 16-chip outer sequence. The inner 16-tap filter, with taps
two samples apart, gives 8-bit outputs (16 x 8 at most in magnitude). The
outer sequence is a Golay sequence, correlated by four stages with delays of
128, 64, 16 and 32 chips, which are 64, 32, 8 and 16 cycles at four positions
a cycle. The 64-cycle stage holds 8-bit I and Q for four lanes, exactly 64
bits, in the 64x64 register file. The 32-cycle stage holds 9-bit values, 72
bits, split over the two 32x46 register files. The 8- and 16-cycle stages are
flip-flops. Each two-port delay reads the address that it will write one cycle
later, so no cycle reads and writes the same word. The filter delivers 12-bit
I and Q for four positions a cycle, 128 cycles after the pass starts.

The profile holds 16-bit saturating energies, eight positions to a 128-bit
word, 640 words across three 256x128 single-port macros by address range (the
third is half used). The macros alternate read and write cycles, and a word is
written back at most four cycles after its read. A word returns only 1,280
cycles later, so no forwarding is needed. The read and write slots run free
and do not follow the samples. A word's read is issued on the read slot one or
two cycles before its upper half arrives, and its write follows three cycles
after the read, so a gap in the samples delays a word but never moves a read
onto a write slot (the two words of the review's example, complete at cycles
0 and 3, are read at cycles -2 and 2 and written at 1 and 5). The first slot of a search writes
without reading. A pass of S slots carries S x 5,120 + 512 samples, so every
position is accumulated once per slot.

After the last pass ``peak_list`` scans the profile at one position a cycle
(5,120 cycles). A position is a candidate when it is at least as large as both
circular neighbours and at least STEP1_FLOOR. The floor compare is made in
the same stage as the two neighbour compares, ahead of the insertion. Each
candidate is compared against all eight entries in one cycle and inserted by
a shift, so that compare and shift is the unit's critical path.

Step 2
~~~~~~

For the chosen peak, ``ssc_corr`` takes the on-time sample of each chip in
the first 256 chips of every slot, multiplies it by the common sequence z,
sums blocks of 16 chips and runs a 16-point FHT. The 16 secondary codes are
the rows 16k of the 256-point Hadamard matrix times z, and those rows are
constant over blocks of 16 chips, so block sums and a 16-point transform give
all of them. The 16 energies per slot are accumulated over antennas in the
256x32 (address slot x 16 + code, 240 words), and the first antenna writes
without reading. The largest energy is 2 x 2,048² per antenna, so a 32-bit
word holds the sum over two antennas and a 15-slot metric without saturation.

``cfd`` then reads one group table word per group and, for each of the 15
cyclic shifts, sums the energies of the S measured slots, at most
64 x 15 x 15 = 14,400 single-port reads. The table holds two banks of 64
words of fifteen 4-bit code numbers, so a configuration packet can load one
bank while a job uses the other. A table write that meets a decoder read
waits a cycle, and the table's clock is not behind the step-2 gate.

Step 3
~~~~~~

The eight codes of group g are primary codes 16 x (8g + k). The window of
N_coh x M chips starts at the first slot boundary b of the burst after which
it fits, so it works for any S and any frame timing. Each ``gold_gen`` holds
the x and y registers and is positioned before the window by a 16-chip jump
per cycle: x by its code number plus the code phase 2,560 x ((b - s) mod 15),
y by the code phase alone. That takes at most (8,176 + 35,840) / 16 = 2,751
cycles. At the frame end the generators return to their frame-start state.

``cpich_bank`` has HYPOTHESES columns, one per half-chip hypothesis, grouped
in pairs that share a one-chip delay. Samples and code chips travel together
along the bank through one register per column pair, and only the sample path
gets the hypothesis delay, so no signal runs the length of the bank. Each
correlator accumulates 16-bit I and Q, enough for 1,024 chips of full-scale
input (16 x 1,024 = 16,384). Every column starts, copies and clears on the
same cycle, so all hypotheses integrate exactly N_coh chips. Samples and code
chips move one column pair per chip step, not per cycle, and the step signal
reaches every pair through the same two register levels as start, copy and
clear. A gap in the samples therefore holds the whole bank for a cycle, and
the hypothesis delays advance only with the chips. At the copy the
sums are rounded and saturated to 13 bits (a shift by log2(N_coh/256)) into a
shadow chain that shifts one entry every two cycles into ``cpich_energy``. It
computes I² + Q², shifts it by STEP3_SHIFT and accumulates it with saturation
over periods and antennas in the 256x32 (address code x HYPOTHESES +
hypothesis). The drain takes 16 x HYPOTHESES cycles, at most 384, so it ends
well inside the shortest coherent period of 512 chips.

Throughput
~~~~~~~~~~

The sample memory can send 8 x 768 = 6,144 Msample/s, and step 1 takes
4 x 1,075.2 = 4,301 Msample/s, so the FIFO stays full and the searcher sets the
pace. The table gives a 15-slot job with two antennas (S = 15, pass of 9,664
beats).

============================  =========================  ==============
phase                          cycles                     at 930 ps
============================  =========================  ==============
step 1, two passes             2 x (19,200 + 128)         36 us
peak list scan                 5,120                      4.8 us
step 2, two passes             2 x (19,200 + 128)         36 us
comma-free decoding            about 14,400               13 us
step 3, two passes             2 x (2,751 + 38,656)       77 us
============================  =========================  ==============

Step 1 itself, counted from the first to the last profile update of each
pass, takes 15 x 1,280 = 19,200 cycles a pass and 38,400 for both antennas,
which is the specification's goal (at most 38,400).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 12 8 38

   * - instance
     - macro
     - words x bits
     - ports
     - use
   * - u_mf_delay64
     - fakeregfile_64x64
     - 64 x 64
     - 1R1W
     - outer Golay stage of 64 cycles
   * - u_mf_delay32_lo, _hi
     - fakeregfile_32x46
     - 32 x 46
     - 1R1W
     - outer Golay stage of 32 cycles, 36 bits each
   * - u_profile0 to u_profile2
     - fakeram_256x128
     - 256 x 128
     - 1RW
     - slot profile, words 0-255, 256-511, 512-639
   * - u_ssc_energy
     - fakeram7_256x32
     - 256 x 32
     - 1RW
     - slot-by-code energies
   * - u_group_table
     - fakeram7_128x64
     - 128 x 64
     - 1RW
     - two group table banks
   * - u_cpich_energy
     - fakeram7_256x32
     - 256 x 32
     - 1RW
     - step-3 energies

Every macro sits behind a wrapper, and each has our own simulation model in
macros/. Their Liberty views are typical only, give read data 218 ps after the
clock and need 50 ps of setup and hold. So every read is registered before
use, the views are derated by 10% in timing (240 ps), and figures that rest on
them are estimates.

Clocks, resets and test
-----------------------

=========  ========  ===============  ===========================================
clock      period    source           loads
=========  ========  ===============  ===========================================
clk_srch   930 ps    south edge       FIFO read side, control, group table, three step gates
clk_smem   1,302 ps  north edge       FIFO write side only
=========  ========  ===============  ===========================================

There are no generated or divided clocks. ``clk_srch`` has one integrated
clock gate per step and runs free into the FIFO read side, packets, sequencer
and group table. Each gate is held open while the synchronized reset is
asserted, so the synchronous resets behind it act (finding R1 of the design
review). Above the leaf level both trees route on M5 and M6 with double
spacing. Skew on ``clk_srch`` must stay within 80 ps. The macros' clock pins
join the register tree, not a separate macro tree.

From release 2.0 more gates sit inside the steps and on the FIFO, all built
from the ``clock_gate`` wrapper (the kit's ICG cell) and all forced open by
``scan_en``:

==============================  =====  ==================================================
gate                            count  open in the cycles with
==============================  =====  ==================================================
each SRAM clock pin             12     an access on that pin: ``enable`` of a single-port
                                       SRAM, the write or read enable of a register file
each FIFO entry (``clk_smem``)  16     the write of that entry
group table entry register      1      the load of a table entry from a configuration
                                       packet (``cmd_if``)
step-3 pair sums                4      an accumulating chip step or a clear
step-3 pair shadow chain        4      the copy, and the shifts after it that still move
                                       an entry of this pair or of the pairs behind it
step-3 frame start of each      8      the save of the code's frame start in the job's
scrambling code generator              setup
==============================  =====  ==================================================

runs/power_analysis.rst gives the activity of every register bank on the
workload run and why these banks were chosen. The pairs' code and sample
pipeline, for one, moves in 94% of a step's cycles and stays on the step
clock.

A gate's enable comes from flip-flops through at most a few gates, so it has
most of the cycle although the gate is clocked ahead of its registers. The
registers behind the new gates have no reset, so only the shadow chain's gate
opens for one: the bank's drain count restarts at every reset, and the chains
shift zeros in for 32 cycles per pair after it, as they did on a free clock.
A gate whose registers reset would have to be held open through the reset,
by a flip-flop on the free clock that the reset sets, or below a step gate by
the reset itself in its enable. Each SRAM's gate stands where a register
leaf's buffer would, beside the macro's clock pin, and is sized to drive it.
The gates change no function and no cycle count, and the data registers keep
their own enables behind them.

Each reset is synchronized in its own domain and asserted at once.
``rst_smem_n`` is released after two ``clk_smem`` edges and ``rst_srch_n``
after three ``clk_srch`` edges, for the step gates below. A third
synchronizer brings ``rst_srch_n`` onto ``clk_smem``, so that the sample port
closes as soon as ``rst_srch_n`` falls, as it does for ``rst_smem_n``. A
reset of either domain also empties the FIFO on both sides, because each side
receives the other's reset through a synchronizer. What each reset does at
the ports is given in the interface specification.

The datapath uses synchronous resets, because ASAP7's scan flip-flops have no
asynchronous reset. Only the three reset synchronizers use flip-flops with an
asynchronous set. Their outputs change without a clock, so they feed only
the synchronous resets and port enables of their own clock, the reset gating
of ``cmd_ready``, ``res_valid`` and ``smem_tready``, and the first flip-flop
of the level that the other domain sees. The clk_srch side learns of a
``rst_smem_n`` only from the write side's registered reset level through a
two-stage synchronizer, so the logic that must keep running, such as the
sequencer that returns error 4, never sees an untimed edge. The write side
keeps the port closed after a ``rst_srch_n`` until it has seen the read
side's registered ``srch_active`` flag low, so no beat is taken that the read
side's flush would drop.

A flip-flop on a free clock that samples the asserting reset at a marginal
edge is held in reset for at least one more edge, two on ``clk_srch``, so it
settles. A flip-flop
behind a clock gate samples the reset only on the edges that its gate passes.
The step gates' enables are flip-flops on the free clock that the reset sets,
and a pulse that comes too late for them at the first edge reaches them at
the second. Their gates then pass the third edge, and because ``clk_srch``'s
reset is released only after that edge, every flip-flop behind a step gate
sees at least one edge with the reset settled. The one gate below a step
gate that opens for a reset is the shadow chain's, and since its enable holds
the reset itself, it passes the same third edge as the step-3 gate.
The group table keeps its contents through a reset, and its pins come from
flip-flops, so a table write that meets the asserting reset either takes
place whole or not at all.

Scan has 16 chains balanced within 10%, stitched by location after the first
global placement, with lockup latches where a chain passes from ``clk_smem``
to ``clk_srch`` flip-flops. In shift mode both clocks run at 100 MHz from one
tester clock and are timed together. The reset synchronizers stay out of the
chains, and no chain ends on a synchronizer's first stage. ``scan_en`` is also
the clock gates' test enable.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - clk_srch, setup
     - 930 ps, 30 ps uncertainty, 5% OCV, SS 0.63 V 100 C
   * - clk_smem, setup
     - 1,302 ps, 40 ps uncertainty
   * - hold
     - 8 ps uncertainty, at SS and FF
   * - smem inputs, smem_tready
     - 560 ps in, 600 ps out, against clk_smem
   * - cmd inputs, cmd_ready
     - 420 ps in, 420 ps out
   * - res outputs, res_ready
     - 465 ps out, 465 ps in
   * - minimum port delay
     - 0 ps
   * - port driver and load
     - BUFx2_ASAP7_75t_L, 10 fF

A clk_srch cycle leaves about 755 ps of logic: 930 ps less a scan flip-flop's
clock-to-output at SS (about 70 ps), setup (about 25 ps), the 30 ps
uncertainty, and 5% OCV on the data path and the tree's uncommon part (about
50 ps). A macro read takes 240 ps at sign-off. Every stream port is registered
right at the boundary, which leaves about 400 ps for the pin-to-flop or
flop-to-pin path. SLVT cells may be at most 28% of all cells.

The crossings are the FIFO's Gray pointers and the two reset levels, each into
a two-stage synchronizer. They are bounded by ``set_max_delay`` with the clock
latency ignored, so the pointer bits arrive within one read clock of each
other.

Floorplan
---------

The outline is a strip between the sample memory (north) and the search DSP
(south), about four times as long as it is high. Its area comes from 52%
starting utilization, counted on the placed netlist before the clock tree and
repair, with scan flip-flops, padding and macros in. Its height must clear the
84 um profile macros. The plan's first estimate was 7,750 um² of cells and
5,715 um² of macros, about 25,900 um², or 88 um by 294 um.

The synthesized netlist at RTL freeze (HYPOTHESES 8) holds 8,614 um² of
cells with every flip-flop counted as its scan twin, 532 um² of padding and
5,715 um² of macros. At 52% that asks for 28,846 um² of core. The height is
set by the profile macros (84 um) and the 4.32 um north channel above them,
88.56 um in whole rows, so the core is 325.728 by 88.560 um and the die, with
a 1.08 um margin, 327.888 by 90.720 um (29,746 um², aspect 3.6). That outline
is frozen in the flow settings.

The bands are sized from unit areas at one density, about 43% of the free area
in each band, so the placer has no reason to pull a unit out of its band. The
x figures are for a 294 um strip and scale with it (by 1.108 on the frozen
core). The floorplan check measures each band's standard-cell density on the
placed design and fails if the densest is more than 1.5 times the sparsest.

===============  ===========================================================
x from west      contents
===============  ===========================================================
0 to 68 um       u_profile0 mirrored (pins east) flush with the west and south
                 core edges, the read-modify-write channel with the peak list,
                 u_profile1 (pins west), u_profile2 mirrored (pins east)
                 against u_profile1's back
68 to 124 um     u_profile2's own read-modify-write slice at its pins,
                 psc_energy, psc_mf, the delay macros on the north edge with
                 pins toward the filter
124 to 199 um    smem_fifo and sample_dist under the north pins, ssc_corr and
                 cfd with u_ssc_energy and u_group_table, cmd_if, seq and
                 res_if over the south pins
199 to 294 um    gold_gen, cpich_energy and u_cpich_energy at the west end,
                 then the cpich_bank column pairs eastward
===============  ===========================================================

The profile is split so that each macro's read-modify-write registers and
adders sit at its own pins. u_profile0 and u_profile1 share the channel
between them, and u_profile2 has a slice east of it, held there by an
exclusive fence 8 um wide, because the placer otherwise pulls that slice into
the shared channel. u_cpich_energy faces west, toward cpich_energy's logic
between the middle band and the macro. The peak list reads
u_profile2 through that slice's selected 16-bit position, so only a few nets
cross the macros. Over the macros only M5 to M7 are free, since the macros
block M1 to M4, and M7 loses a quarter of its tracks.

Port pins sit on M5 on the north and south edges, samples north mid-strip and
commands and results south mid-strip. The scan pins sit on M4 and M6 on the
west edge, in the rows above u_profile0. Channels at the macros' pin edges
leave room for about five hold buffers per input, because every macro input
needs 50 ps of hold.

Power
-----

M1 and M2 rails, M5 and M6 straps over the core, macro grids over the macros'
M4 pins, and M8 and M9 straps at the top, where the block's supply pins are.
M8 and M9 carry no signals. Static IR drop must stay within 3% per rail,
counting 0.9 mW per 256x128 and 0.4 mW per other SRAM, which is 5.1 mW of
macro power in all.

Manufacturability rules
-----------------------

These are set by script from the installed kit at build time and checked on
the routed database by our own rule-compliance report.

* M7 tracks are reserved in groups of eight adjacent tracks every 32 tracks,
  counted from the die's west edge on the kit's M7 track grid. Routing
  blockages cover them, and the power grid's M6 to M8 via stacks use only free
  tracks.
* Clock nets above the leaf level get a non-default rule with double spacing
  and route on M5 and M6, apart from pin access.
* Every combinational cell with five or more signal pins (from the Liberty)
  gets one site of padding on each side, which stays on through hold fixing
  and ECOs.

Spare cells
-----------

From release 2.1 the layout carries islands of spare cells, so that a small
logic fix after the masks are made can be wired in the metal and via layers
alone. Each island holds 24 cells of the regular threshold flavor, like most
of the design's cells:

========================  =====  ==============================================
cell                      count  connections
========================  =====  ==============================================
SDFHx1 (scan flip-flop)   2      ``clk_srch`` tree, D tied low, SE on
                                 ``scan_en``, SI and QN in a scan chain
NAND2x1                   4      inputs high
NOR2x1                    4      inputs low
INVx1                     4      input low
AOI22x1                   2      inputs high
OAI22x1                   2      inputs low
XOR2x1                    2      inputs high
BUFx2                     2      input low
TIEHIx1, TIELOx1          1, 1   drive the island's tied inputs
========================  =====  ==============================================

The mix is the plan's. ECO 2, the larger of the two fixes that a spare budget
could have served, added NAND, NOR, AND-OR, inverter and buffer cells and one
register, which this mix covers. Islands within reach of the sample FIFO's
write side hold a third flip-flop on ``clk_smem``. Every spare flip-flop is on
a free clock, because wiring cannot add edges to a gated one. A register of a
gated step or of the configuration is built from a ``clk_srch`` spare as a
hold loop through the island's AOI22 and an inverter. Inputs are tied through
the island's own tie cells, never straight to a rail, so that a fix cuts a
short wire, and outputs are open. Cells are named
``spare_<island>_<kind>_<n>`` (``spare_17_nand2_3``).

The islands are placed by the flow (flow/spares.tcl) after global placement,
at places chosen by query from the rows outside the macros' halos, and
legalized with the design. The count follows from the reach: every place in
the rows must have three islands within 40 um of path around the macros and
their halos, and the command, sequencer, result and peak-list logic, where
both fixes so far were made, five. Three islands hold 60 gates and 6 flops,
about the size of ECO 2's fix. Path length, not straight distance, counts
because the delay macros and their halos form a wall from the south end of
``u_mf_delay32_lo`` to the north core edge, which a wire can pass only around
or over on M5 to M7. The plan gave 71 islands (1,717 cells), 13 of them with a
``clk_smem`` flop. The combinational spares and ties are dont_touch from the
start, and the flip-flops from the clock tree on, since the tree builder must
see them free. Once the tree is built every spare is fixed in place. Spare
cells are counted apart from the design's cells in every figure.

Releases
--------

Release 1.0 enters every local maximum of the slot profile into the peak
list, however weak. On a burst with no strong cell, noise maxima fill all
eight entries, and the search DSP then spends step-2 and step-3 jobs on them.
Release 1.1 adds a floor. Only a position whose profile energy reaches
STEP1_FLOOR is a candidate, and a job whose own step 1 finds none ends with
error 5 rather than decoding noise at position 0. The register, the
candidate rule and error 5 are given in the interface specification, sections
Registers, Step 1 and Error codes.

The change lands in three units:

=========  ==========================================================================
unit       change in release 1.1
=========  ==========================================================================
cmd_if     the register decode gains address 0x02 and the 16-bit STEP1_FLOOR,
           next to STEP1_SHIFT
peak_list  one more 16-bit compare in the candidate qualification
seq        error 5, on the path that error 3 already takes (the expected passes are
           dropped, then the error packet is sent)
=========  ==========================================================================

``step1`` and the top only carry the register to the peak list. The block's
ports, memories, clocks and floorplan do not change. Release 1.1 is made as an
ECO on the routed release 1.0 database, with new cells placed in free sites
near their logic (the layout has no spare cells, so this is not a metal-only
change).

Release 1.2 fixes a hang of releases 1.0 and 1.1. The sequencer learns of a
``rst_smem_n`` from ``smem_in_reset``, and ``smem_reset_rise`` is high for the
one cycle after that level rises. An error 2, 3 or 5 takes ``seq`` to ABORT,
and ABORT starts the drop of the next expected pass. Before release 1.2 a rise
in the cycle that entered ABORT was spent there, because the error already
found has priority over error 4, and a rise in the ABORT cycle itself was not
looked at. ABORT then started a drop, and a reset sample memory never sends
the pass it waits for. When the rise falls in the ABORT cycle, the start pulse
and ``seq``'s reset abort reach ``sample_dist`` in the same cycle. The
distributor's clear has priority over ``pass_start``, so no drop runs there
and ``seq`` waits in DROP for a ``pass_dropped`` that never comes.

The fix is in ``seq`` alone. One flip-flop, ``smem_reset_at_abort``, keeps a
rise seen in the cycle whose next state is ABORT. ABORT starts a drop only
when neither that flip-flop nor a rise in the ABORT cycle is set, and otherwise
sends the error packet with the first error's code and step. A rise after
ABORT finds ``seq`` in DROP, which already ends the drop and sends the packet.
What each unit does when the two events meet:

================================  ===============================================
the rise reaches ``seq``          what happens
================================  ===============================================
before the error is found         error 4, nothing is dropped (as before)
with the error, in its cycle      ABORT sends the error packet, no drop starts
in the ABORT cycle                the same; ``sample_dist`` gets only the abort
one cycle after a drop start      ``sample_dist`` starts the drop, the abort ends
                                  it a cycle later, ``seq`` sends the packet
during a drop                     the drop ends, ``seq`` sends the packet
with the last dropped tlast       the FIFO's read side closes in the same cycle,
                                  so the tlast is not taken, and the reset ends
                                  the drop as above
================================  ===============================================

``sample_dist`` is unchanged. Its clear still has priority over ``pass_start``,
so a start and an abort in one cycle leave it idle, which is now what ``seq``
expects. The rise, not the level, is what counts, so a job taken while
``rst_smem_n`` is held low still drops the passes of the fresh burst in full
after error 2, 3 or 5.

Release 2.0 changes no function, port, register, packet or cycle count of
release 1.2. It adds the clock gates of the section Clocks, resets and test,
and moves no unit: the floorplan, the macro places and the pins are release
1.2's. The registers behind each new gate keep their own load enables, so a
gate held open would change nothing but power.

Release 2.1 is release 2.0 with the spare islands of the section Spare cells.
Its RTL is release 2.0's without change, and so are its function, ports,
registers, cycle counts, outline, floorplan, macro places and pin order. It
is a new layout, and the database from which later metal-only fixes start.

Release 2.2 fixes the outcome of a group table write that meets a job. Up to
release 2.1 a write to the bank that the running step 2 decodes takes effect
whenever it is taken, so the group packet depends on the timing of the
software's table loads. From release 2.2 step 2 decodes the table as it stood
when the job word was taken (interface, section Table writes during a job).
The sequencer gives a window from its own registers::

   table_window = (job_busy & step_select[1]) | (pass_expected & steps_left[1])

Before step 2 starts the window is open while the job still expects passes
and has step 2 to run. Once step 2 is selected it stays open until the
sequencer leaves step 2, after the group packet or the error packet has been
taken. A bad command selects no step and expects no pass, so it opens no
window, whatever an earlier job left in ``steps_left`` and ``job_bank``. The
top level holds a waiting write whose bank matches the job's::

   table_hold = table_window & (table_address[6] == job_bank)

and the decoder then reports the table as busy to the parser and leaves the
write out of the memory's access enable, which also drives the memory's clock
gate. The write stays in the parser's write register, which already holds a
write through a decoder read, and every packet behind it waits.

Release 2.2 made the change as ECO 3 on the release 2.1 database, in the
metal and via layers alone, with twelve spares of island 38 wired in by a
hand-written change list. They compute the hold from the flip-flops' inverted
outputs and replace the outputs of three cells of release 2.1: the group
table's enable, the parser's table-ready term and the next state of
``table_write``. runs/eco3.rst gives the list and the layout run. The RTL of
the main line holds the change since, and its layouts are made from it.

Verification
------------

The bit-exact model in model/ generates cases from synthetic downlink signals
(primary, secondary and pilot channels with a chosen code, timing, paths and
noise) and writes stimulus and expected packets to tests/cases/. The
self-checking testbench in tb/ was written from the interface specification
alone and reads them. tb/README.rst lists its runs.
