Clifden-SRCH integration notes
==============================

The searcher goes to the modem top as one hard block, ``srch``, placed between
the sample memory to the north and the search DSP to the south. Its die is
327.888 by 90.720 um in ASAP7. Signals use M1 to M7 inside it, and M8 and M9
carry only power. Samples enter on the north edge, commands and results leave
on the south edge, and scan sits on the west edge. What the ports do is given
in the interface specification, and the budgets behind them in the Clifden-SRCH
specification, section Timing budgets.

``make views`` writes every hand-off file into ``build/srch/views/`` from the
final database, after the ECO stage, and ``make views-check`` holds them
against the netlist and the outline. The abstract, the models and the pin
order are written again only when the content of what they are made from
changes (the final database and parasitics, the constraints, the flow
settings or the scripts), and the copies whenever their source is newer. The
figures on this page come from the views of the release run of release 1.0,
commit 0a4bcac (0a4bcac22b1eef0040daebd4d95c4338c2e8f6b4), rebuilt from a
clean checkout under the sign-off command's release bars (runs/release.rst);
they equal the closure run's. Timing figures that rest on an SRAM are
estimates (see What the views leave out).

Release 1.1
-----------

Release 1.1 is ECO 1 (the STEP1_FLOOR register and error 5) made on the
routed release 1.0 database. Ports, pins and their order, the outline, every
release 1.0 cell's place and the clock tree are kept, so a top built around
release 1.0 takes release 1.1 without change to its floorplan or pin
planning. The new cells sit in free sites near their logic, so the layout's
base layers change and the views must all be taken anew. ``make eco1-views``
writes the same set of files, from the ECO database, into
``build/eco1/views/`` and checks them as ``make views-check`` does; the
files' names and contents are as below. Their figures are in runs/eco1.rst
and runs/release_1_1.rst. On the views of the release 1.1 run, ``make
views-check`` printed::

   views check: PASS: 174 port bits, LEF 327.888 by 90.72 um, 161 reserved M7 groups open,
   res_valid clock-to-output 489 ps slow and 279 ps fast

The outputs leave later than in release 1.0 (454 and 261 ps), because the
ECO's copy of the reset inverter loads the reset synchronizer's output, which
also drives ``cmd_ready`` and ``res_valid``. A top that met its budgets with
release 1.0's models should time them again with release 1.1's; sign-off's
port budgets still hold, with 119.4 ps of slack at the slow corner.

Release 1.2
-----------

Release 1.2 is ECO 2 (the fix of a sample-memory reset during an abort) made
on the routed release 1.1 database, which it keeps in the same way: ports,
pins and their order, the outline, every release 1.1 cell's place and the
clock tree. Its 52 new cells sit in free sites in the sequencer's area, so
the views must again be taken anew. ``make eco2-views`` writes them into
``build/eco2/views/`` and checks them as ``make views-check`` does. On the
views of the release 1.2 run, ``make views-check`` printed::

   views check: PASS: 174 port bits, LEF 327.888 by 90.72 um, 161 reserved M7 groups open,
   res_valid clock-to-output 489 ps slow and 279 ps fast

No ECO 2 cell lies on the reset synchronizer's output or on an output port's
path, so the outputs leave as in release 1.1, and a top built with release
1.1's models keeps its port timing. Sign-off's port budgets hold with 121.7 ps
of slack at the slow corner. What changes at the ports is given in the
interface specification, section Releases.

Release 2.0
-----------

Release 2.0 is release 1.2's function with clock gates for lower power, made
as a new synthesis and layout from RTL in release 1.2's outline. What a top
built around release 1.2 keeps: the outline, the pins, their order and
positions (sign-off holds the pin-order view equal to release 1.2's), the
supply straps, the clocks and port budgets, and the function at the ports.
What it must take anew: the timing models at both corners, the abstract LEF,
the netlist, the parasitics and the GDS, all from ``make views`` on the
release 2.0 database. The tables below keep release 1.0's figures; the
release 2.0 models give their own. On the views of the release 2.0 run,
``make views-check`` printed::

   views check: PASS: 174 port bits, LEF 327.888 by 90.72 um, 161 reserved M7 groups open,
   res_valid clock-to-output 446 ps slow and 252 ps fast

``res_valid`` leaves a little earlier than in releases 1.1 and 1.2 (489 and
279 ps). The 45 new gates sit inside the block's own trees, so the clock
latency that the models give has the gates in: the targets check read
218.3 to 240.5 ps at the registers at the slow corner, with 22.2 ps of skew. The
block draws 20.76 mW on the sign-off workload run in place of release 1.2's
32.09 mW, and its static drop at sign-off was 1.41% on VDD and 1.69% on VSS,
within the 3% a rail that the specification allows. A top that sized its grid
for release 1.2's drop (under Power) keeps its margin.

Release 2.1
-----------

Release 2.1 is release 2.0 with islands of spare cells in its base layers
(Clifden-SRCH specification, section Spare cells), laid out anew from release
2.0's RTL. What a top built around release 2.0 keeps: the outline, the pins,
their order and positions (sign-off holds the pin-order view equal to
release 1.2's), the supply straps, the clocks, the port budgets and the
function at the ports. What it must take anew: the timing models, the
abstract, the netlist, the parasitics and the GDS from ``make views`` on the
release 2.1 database, and the spare view ``srch_spares.csv``. The spares add
1,717 cells to the 57,883 of the design and 155 flip-flops to the clock
trees (142 on ``clk_srch``, 13 on ``clk_smem``). On the views of the release
2.1 run, commit a243393, ``make views-check`` printed::

   views check: PASS: 174 port bits, LEF 327.888 by 90.72 um, 161 reserved M7 groups open,
   res_valid clock-to-output 432 ps slow and 246 ps fast, 1717 spare cells

The targets check read 224.7 to 253.7 ps of clock latency at the ``clk_srch``
flip-flops at the slow corner, 29.0 ps of skew, against 218.3 to 240.5 ps in
release 2.0, and the block draws 21.41 mW on the sign-off workload run. Its
static drop at sign-off was 1.41% on VDD and 1.69% on VSS, as in release 2.0.
Further figures are in runs/release_2_1.rst.

Release 2.2
-----------

Release 2.2 is ECO 3, the first change made on the release 2.1 database in
the metal and via layers alone. A group table write to the bank that the
running job's step 2 decodes now waits until that step can no longer read
the table (interface, section Table writes during a job). Twelve spares of
island 38, next to the command parser and the sequencer, are wired in, and
26 nets are routed anew on M2 to M4. No cell, place, pin, fill or supply
shape changes, and neither does any wire or via from V4 up.

What a top built around release 2.1 keeps: every base mask, the masks from
V4 to M9, the outline, the pins and their positions, the supply straps, the
clocks and the port budgets. What it must take anew:

* the masks M2, V1, V2, M3, V3 and M4 (``srch_masks.csv`` lists them from the
  layer-by-layer comparison of the two GDS files), and the GDS;
* the netlist, the parasitics and the timing models from ``make eco3-views``
  (at release 2.2's commit), since the new wires load 14 existing nets;
* the abstract, whose M1 to M4 obstructions follow the new wires, while its
  size, pins and the obstructions from M5 up equal release 2.1's;
* the spare view, whose ``used`` column marks the twelve used spares;
* the software rule below.

On the views of the release 2.2 run, commit 4278fa7, ``make
eco3-views-check`` printed::

   views check: PASS: 174 port bits, LEF 327.888 by 90.72 um, 161 reserved M7 groups open,
   res_valid clock-to-output 432 ps slow and 246 ps fast, 1717 spare cells, 12 used; abstract
   held to build/srch/views/srch.lef in size, 176 pins and the obstructions on 11 layers
   (LVTN LVTP M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP); M1 to M4 obstructions M3 +266 -257,
   M4 +314 -344

and ``make eco3-masks`` found M2, V1, V2, M3, V3 and M4 changed and the other
39 layers of the GDS equal. The block draws 21.41 mW on the sign-off workload
run, as release 2.1, and its static drop is 1.41% on VDD and 1.69% on VSS.
Further figures are in runs/release_2_2.rst.

A table write to the running job's bank waits with the job, like a job
packet or register write, and every packet behind it waits too. Step 2
starts only after the peaks packet has been taken, and the write reaches the
table only after the group packet or the job's error packet. The search DSP
must therefore go on taking result words while it loads a table, or both
streams stop. Loading the bank that the running job does not use never waits.

Spares and metal-only changes
-----------------------------

A later fix of the block's logic that fits in the spares is made on the
release 2.1 database in the metal and via layers alone, so that the base
masks are kept. The spare view lists every spare cell with its cell, place,
orientation, island and clock. Each island holds two ``clk_srch`` scan
flip-flops, four NAND2, four NOR2, four inverters, two AOI22, two OAI22, two
XOR2, two BUFx2 and its own TIEHI and TIELO, and 13 islands near the sample
FIFO's write side hold a third flip-flop on ``clk_smem``. Every place in the
rows has three islands within 40 um of path around the macros.

Such a change may touch:

* signal wiring on M1 to M7 and the vias between those layers, including the
  short wires from an island's tie cells that it cuts to free a spare's
  input;
* the nets of the logic it changes, and the connections of spare cells'
  inputs and outputs.

It may not touch:

* any cell, its place, size, threshold flavor or orientation, the fill, or
  the taps;
* the pins, the outline, or the power grid (rails, straps and their vias on
  M1, M2 and M5 to M9);
* the reserved M7 tracks, and the clock trunks' M5 and M6 rule, which still
  hold for every new wire.

A register of a gated step or of the configuration cannot hang on a gated
clock by wiring, so it is built from a free ``clk_srch`` spare flip-flop as a
hold loop: the island's AOI22 takes the load enable and the data on one pair
of inputs and the inverted enable (the island's inverter) and the flop's
``QN`` on the other, and drives ``D``. The flop then loads the inverted data
when the enable is high and keeps its state otherwise, so ``QN`` carries the
register's value. ``QN`` already feeds the next flop's ``SI`` in the chain,
which stays as it is, so the chain order and length do not change, only the
patterns. A fix on the FIFO's write side uses an island's ``clk_smem`` flop,
which the stitching placed with its chain's other ``clk_smem`` flops ahead of
the lockup latch. Which islands a fix uses, and whether its timing closes with
the spares as they are, is decided with that fix. ECO 3 kept to M2 to M4 with
island 38 and needed no register (runs/eco3.rst).

The views of such a change are the same set. Release 2.2 wrote them with
``make eco3-views`` (at that release's commit) from the change's final
database into ``build/eco3/views/``. The abstract
keeps release 2.1's size, pins and obstructions on M5 to M9, and ``make
eco3-views-check`` holds them equal. Its obstructions on M1 to M4 follow the
new wires, because the abstract is the block's own shapes grown by four
pitches, so a new M3 wire through a gap or a removed tie wire changes them. A
top that takes blockages on M1 to M4 from the abstract must take the new one.
The spare view gains a ``used`` column, which is ``yes`` for every spare that
the change list wires in. ``make eco3-masks`` compares release 2.1's GDS with
the change's layer by layer and writes the masks that change into
``srch_masks.csv``. It fails when any layer other than M1 to M4 and V1 to V3
differs, so a change that keeps to those layers leaves every base mask and
the masks from V4 up as they are.

Hand-off files
--------------

Every file lies in ``build/srch/views/`` after ``make views``, which first
builds what it copies. The last column names the command that makes each
file, from which ``make views`` takes it.

====================  ============================================================  =====================
file                  contents                                                      built by
====================  ============================================================  =====================
``srch.gds``          the routed block with the standard cells merged in, after     ``make layout``
                      the ECO stage
``srch.lef``          abstract: outline, pins and obstructions, with the reserved   ``make views``
                      M7 tracks left open (flow/views.tcl)
``srch_slow.lib``     timing model at SS, 0.63 V, 100 C, functional mode            ``make views``
                      (flow/views.tcl)
``srch_fast.lib``     timing model at FF, 0.77 V, 0 C, functional mode              ``make views``
                      (flow/views.tcl)
``srch.v``            routed netlist without fill cells                             ``make layout``
``srch.spef``         parasitics extracted from the final database                  ``make layout``
``srch_func.sdc``     constraints of the functional mode, a copy of                 ``make views``
                      constraints/func.sdc
``srch_shift.sdc``    constraints of the scan shift mode, a copy of                 ``make views``
                      constraints/shift.sdc
``srch_pins.csv``     pin order: pin, edge, index along the edge, layer, centre x   ``make views``
                      and y in um (flow/views.tcl)
``srch_rules.rpt``    rule-compliance report of the final database                  ``make rules-report``
``srch_spares.csv``   spare cells: instance, cell, placed origin x and y in um,      ``make views``
                      orientation, island and clock (flow/spare_view.py), and for
                      a metal-only change whether it is used
``srch_masks.csv``    for a metal-only change only: every GDS layer and datatype    ``make eco3-masks``
                      compared with the release before, with the masks that
                      change on its last line (checks/mask_diff.py)
====================  ============================================================  =====================

``make views`` copies the files that other targets write. Both
SDC files take their port budgets against the mean clock arrival at the block's
registers through ``at_mean_arrival``, a procedure from the SDC file of the
sign-off command, which they source. So they read only where that command is
installed.

Pin order
---------

Coordinates are pin centres from the block's lower-left corner, with the
block placed unrotated (R0). The index counts west to east along the north
and south edges and south to north along the west edge. The east edge has no
pins. Signal pins on the north and south edges are M5 shapes 0.024 um wide
and 0.084 um deep, 0.384 um apart (eight M5 tracks).

=====  ======  ================================================  ======  ====================
edge   index   pins                                              layer   position (um)
=====  ======  ================================================  ======  ====================
north  0-31    ``smem_tdata[0]`` to ``smem_tdata[31]``           M5      x 166.428 to 178.332
north  32-36   ``smem_tvalid``, ``smem_tlast``, ``clk_smem``,    M5      x 178.716 to 180.252
               ``rst_smem_n``, ``smem_tready``
north  37-68   ``smem_tdata[32]`` to ``smem_tdata[63]``          M5      x 180.636 to 192.540
south  0-31    ``cmd_data[0]`` to ``cmd_data[31]``               M5      x 165.852 to 177.756
south  32-39   ``cmd_valid``, ``cmd_last``, ``cmd_ready``,       M5      x 178.140 to 180.828
               ``clk_srch``, ``rst_srch_n``, ``res_ready``,
               ``res_valid``, ``res_last``
south  40-71   ``res_data[0]`` to ``res_data[31]``               M5      x 181.212 to 193.116
west   0       ``scan_en``                                       M4      y 86.316
west   1-16    ``scan_in[0]`` to ``scan_in[15]``                 M6, M4  y 86.416 to 87.852
west   17-32   ``scan_out[0]`` to ``scan_out[15]``               M6, M4  y 87.952 to 89.436
=====  ======  ================================================  ======  ====================

The scan pins alternate between M6 (even bits) and M4 (odd bits). ``clk_smem``
sits at x 179.484 on the north edge and ``clk_srch`` at x 179.292 on the south
edge, in the middle of their streams.

Clocks
------

Each clock pin drives the block's own tree, and the timing models give its
latency from the pin to the registers. The figures below are for a rising
edge with a 20 ps transition at the clock pin, from the earliest to the latest
register.

========  =======  ==============  ==============
clock     period   latency, slow   latency, fast
========  =======  ==============  ==============
clk_srch  930 ps   205 to 235 ps   125 to 144 ps
clk_smem  1302 ps  97 to 114 ps    59 to 70 ps
========  =======  ==============  ==============

The top's tree builder reads these latencies from the model and starts the
block's clock that much earlier, so that the block's registers are clocked
with the top's own. Every clock-to-output and setup figure of the model is
counted from the clock pin, so it holds the block's latency too. The two
clocks are asynchronous to each other, and the block crosses between them
only in its FIFO. In scan shift both run at 100 MHz from one tester clock.

Port budgets
------------

The budgets are the specification's. Each delay is outside the block and
counts from the mean clock arrival at the block's registers. Every port is
driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 10 fF, and the least delay is
0 ps.

==========================================  ========  ============  ============
ports                                       clock     input delay   output delay
==========================================  ========  ============  ============
``smem_tdata``, ``smem_tvalid``,            clk_smem  560 ps        600 ps
``smem_tlast``, ``smem_tready``
``cmd_data``, ``cmd_valid``, ``cmd_last``,  clk_srch  420 ps        420 ps
``cmd_ready``
``res_data``, ``res_valid``, ``res_last``,  clk_srch  465 ps        465 ps
``res_ready``
``scan_in``, ``scan_out``, functional mode  clk_srch  420 ps        420 ps
``scan_in``, ``scan_out``, scan shift       clk_srch  3,000 ps      3,000 ps
==========================================  ========  ============  ============

The models give these arcs at a 20 ps transition and a 10 fF load. For each
bus the worst bit is shown.

==================  ================  ============  ============
port                arc               slow (ps)     fast (ps)
==================  ================  ============  ============
``res_valid``       clock to output   487           281
``res_data``        clock to output   421           227
``cmd_ready``       clock to output   530           289
``smem_tready``     clock to output   360           182
``cmd_data``        setup, hold       38, 124       -5, 88
``cmd_valid``       setup, hold       12, 118       -18, 86
``res_ready``       setup, hold       81, 107       16, 82
``smem_tdata``      setup, hold       92, 26        38, 30
``smem_tvalid``     setup, hold       274, -17      126, 5
==================  ================  ============  ============

As an example, ``res_valid`` leaves 487 ps after the edge at ``clk_srch`` at
the slow corner. About 235 ps of that is the block's latency, so it leaves
about 250 ps after the registers' clock, well inside the 435 ps that a 930 ps
cycle leaves after the 465 ps budget and the 30 ps uncertainty.

What the views leave out
------------------------

These are the limits of the hand-off package as a whole, stated here once.

* **Functional mode only in the timing models.** ``scan_en`` is held low
  there, so it has no arcs, and its pin carries 18.9 fF of the scan enable
  tree. Scan shift is timed from ``srch_shift.sdc`` on the netlist and
  parasitics.
* **Typical-only SRAM views.** The kit's SRAMs have a typical Liberty view
  only, which serves both corners derated by 10%, and no layout. So every
  timing and power figure that rests on an SRAM is an estimate, and the SRAMs
  stay empty cells in the GDS (``fakeram_256x128``, ``fakeregfile_64x64``,
  ``fakeregfile_32x46``, ``fakeram7_256x32`` and ``fakeram7_128x64``), which the
  top's GDS merge must accept as such. No port path reaches an SRAM, because
  every stream port is registered at the boundary, but the model's minimum
  period of ``clk_srch`` counts the register paths through them too.
* **No antenna rules or LVS deck in the kit.** The GDS passed the kit's DRC
  deck, and sign-off traced its metal and vias to the cells' pins, but no
  antenna ratio was computed and no device was extracted. The LEF carries no
  antenna figures for the block's pins.
* **The timing of a reset's assertion within its own domain.** Each reset
  synchronizer asserts its output without a clock, and no tool times that
  edge against the registers of its domain. It rests on the reasoning of the
  Clifden-SRCH specification, section Clocks, resets and test: every
  flip-flop on a free clock that samples the asserting reset is held in reset
  for at least one more edge, two on ``clk_srch``, and every flip-flop behind
  a step gate sees an edge in reset. The constraints exempt the resets' hold, so the models give
  ``rst_srch_n`` and ``rst_smem_n`` a setup arc only.

How the models were written adds these:

* Port delays and loads are set aside when the model is written. The setup
  and hold arcs carry the block's 5% OCV derates, and the minimum period
  carries them and the 30 ps setup uncertainty as well, but the
  clock-to-output arcs and the clock latencies are written without derates.
  So the top applies its own derates and uncertainty as usual.
* Exceptions with ``-to`` are left out. So ``scan_in[5]`` to ``scan_in[9]``,
  whose chains begin on ``clk_smem`` flip-flops, get setup and hold arcs against
  ``clk_smem``, where the constraints bound them by a maximum delay and exempt
  them from hold.
* Register paths inside the block appear only through the minimum period, and
  the models carry no power figures. The block drew 32.0 mW on the sign-off
  workload.

Flat timing of the chip with ``srch.v`` and ``srch.spef`` (``read_spef -path``
with the block's instance) has none of these gaps apart from the SRAM views,
and it is the reference where the model and flat timing differ.

Power
-----

Inside the block the grid has M1 and M2 rails, M5 and M6 straps, M7 straps in
the free windows between the reserved groups, horizontal M8 straps every 20 um
and vertical M9 straps. The supply pins are the M9 straps, 16 for each net,
1.6 um wide and 20.48 um apart, from y 1.071 to 89.649 um:

=====  ==========================  ======
net    strap centres, x (um)       layer
=====  ==========================  ======
VDD    8.28 + 20.48 k, k = 0..15   M9
VSS    5.08 + 20.48 k, k = 0..15   M9
=====  ==========================  ======

The top joins the block on M9 only, with its own M9 straps laid over these
positions or with its bumps landing on them. The block's M8 straps belong to
the block, so the top must not put M8 shapes over it. The block's own static
drop at sign-off, fed at every M9 strap, was 1.55% on VDD and 1.85% on VSS,
and the specification allows 3% per rail. The drops of the levels add, so the
top's grid must bring the supply to these straps within the remaining 1.45%
on VDD and 1.15% on VSS.

Routing over the block
----------------------

One M7 track in four is reserved for the modem's own routing across the block
(Clifden-SRCH specification, section Manufacturability rules). The block's M7
tracks lie at x = 0.016 + 0.064 n um, and group k holds tracks n = 32 k to
32 k + 7, so it spans x = 2.048 k + 0.016 to 2.048 k + 0.464 um over the full
height of the block. There are 161 groups, the last with three tracks, and
1,283 tracks in all. No wire, via or pin of the block touches them, as the
rule-compliance report shows, and the abstract leaves them open. To keep the
groups on the top's M7 grid, and in line with the top's own groups if it counts
them the same way, place the block at an x that is a multiple of 2.048 um from
the top's M7 track origin.

The block's clock nets above the leaf level run on M5 and M6 under a rule that
doubles the spacing of both layers (0.048 um on M5, 0.064 um on M6). The
abstract shows the block's wires at their own edges and fills only gaps
narrower than eight tracks, so it cannot tell the top's router to keep double
spacing from a clock trunk. The top therefore needs a routing blockage over
the block's outline on M1 to M6, which also leaves the reserved M7 tracks as
the only way across. The nets that reach ``clk_srch`` and
``clk_smem`` from the top drive the block's root buffers, so they are above the
leaf level too and reach the M5 pins on M5 and M6 at double spacing.

Checking the views
------------------

``make views-check`` reads the views and the final DEF. It checks that every
port of ``srch.v`` is a pin of the LEF and of both models with the same
direction and width, that the LEF's size equals the die, that every reserved
M7 group is free of the abstract's obstructions, that the pin order names
every port bit once, that the models have setup and hold arcs on the stream
inputs and clock-to-output arcs on the stream outputs against the stream's
clock, and that the fast model's clock-to-output on ``res_valid`` and minimum
periods lie below the slow model's. It also holds the spare view against the
final DEF (every ``spare_*`` instance with its cell, place and orientation,
and no other row) and against the insertion list (island and clock). It
prints one PASS or FAIL line, and a missing file or a line that it cannot
parse fails. On the views of the
release run it printed::

   views check: PASS: 174 port bits, LEF 327.888 by 90.72 um, 161 reserved M7 groups open,
   res_valid clock-to-output 454 ps slow and 261 ps fast

(454 and 261 ps are the least entries of the late tables.) It failed on
these damaged views, made from the views of the earlier layout of commit
157ad85:

==========================================  ==================================================
input                                       result
==========================================  ==================================================
fast model written in a session with both   FAIL: the minimum periods of ``clk_srch`` (919.1
corners loaded (``-corner fast``)           ps) and ``clk_smem`` (884.4 ps) are the slow ones
slow model copied as the fast one           FAIL: the same two, and ``res_valid``
                                            clock-to-output 377.4 and 491.2 ps in both
LEF with the pin ``res_valid`` removed      FAIL: LEF has no pin ``res_valid``
abstract at the default growth, with the    FAIL: 161 of 161 reserved M7 groups under an
reserved blockages, and its height edited   obstruction, and the LEF's size differs from the die
a line added to a model or to the LEF       FAIL: unparsed line, with its line number
==========================================  ==================================================

A model written with both corners loaded had the fast clock-to-output, but the
slow corner's minimum period, which is why the check compares the periods too.
