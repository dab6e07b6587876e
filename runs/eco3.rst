ECO 3: group table writes that meet a job, in metal alone
=========================================================

ECO 3 is release 2.2. It makes a group table write to the bank of the running
job's step 2 wait until that step can no longer read the table (interface,
section Table writes during a job), and it is the first change made on the
release 2.1 database in the metal and via layers alone. Twelve spares of one
island are wired in, three cells of release 2.1 lose their output wiring to
the new logic, and 26 nets are routed anew on M2 to M4. Every cell, place,
pin, fill cell, supply shape and every wire and via from V4 up stays as
release 2.1 has it.

What changes
------------

We synthesized the patched copy (eco/eco3.patch) with the release's script
and compared it with release 2.1's netlist register by register (``make
eco3-diff``)::

   register diff: 114 points differ, 0 registers only in the new netlist

The 114 points are 111 register bits of the command parser whose next state or
load enable follows the table-ready term (``table_data``, ``head_data``,
``table_address``, ``state``, ``table_write``, ``skid_valid``,
``ready_register``, ``head_valid``, ``head_last``), the group table macro's
``ce_in`` and the enables of two clock gates (``u_step2.u_cfd.u_group_table.u_gate``
and ``u_cmd_if.u_gate_table``). No register comes or goes, so no spare
flip-flop is needed.

In release 2.1's netlist the parser reads the table-ready term in two cells
(an OA21 whose output feeds ``take`` and the entry register's load, and an
OA331 in the next state of ``table_write``), and the macro's enable comes from
an OR2 of ``table_read`` and ``table_write``. ``table_read``'s own nets run on
M5, so their wiring could not be cut without changing M5. We left every pin of
those nets in place and instead took over the outputs of three cells, whose
nets lie on M2 to M4 alone. With ``hold`` the same-bank write in the window in
a cycle without a decoder read:

===================  ===============================================  =====================================
cell of release 2.1  output of release 2.1                            new net after the change
===================  ===============================================  =====================================
``_053426_`` OR2x2   ``table_read | table_write``, the group table's  ``enable_base & ~hold``
                     enable and its clock gate's
``_053693_`` OA21x2  ``(~table_write | ~table_read) & B``, the        ``take_base & ~hold``
                     parser's table-ready term
``_089085_`` AO21x1  next state of ``table_write``                    ``write_next_base | (~reset & hold)``
===================  ===============================================  =====================================

``hold`` is ``table_window & (table_address[6] == job_bank) & table_write &
~table_read``, built from the inverted outputs of the sequencer's and the
parser's flip-flops. The third row needs the synchronized reset, because the
RTL clears ``table_write`` on reset ahead of everything else. The change list
(eco/eco3_changes.csv) gives every pin with the net that it leaves and the
net that it joins:

==================  ==============================================================
spare               function
==================  ==============================================================
``oai22_1``         window, from ``QN`` of ``job_busy``, ``step_select[1]``,
                    ``pass_expected`` and ``steps_left[1]``
``xor2_1``          bank of the held write differs from ``job_bank``
``nor2_1``          write held to the job's bank (``table_write`` and same bank)
``nand2_1``         that write inside the window, inverted
``inv_1``           ``table_read``, from a hold buffer's copy of its ``QN``
                    (``net4860``, on M2 and M3)
``nor2_2``          ``hold``
``inv_2, nor2_3``   the group table's enable
``inv_3, nor2_4``   the parser's table-ready term
``aoi22_1, inv_4``  next state of ``table_write``, with the reset from ``net1658``
==================  ==============================================================

All twelve are in island 38 at (165.6, 34.6) um, 12 to 25 um from the cells
they join. The island keeps its two flip-flops, an OAI22, an XOR2, three
NAND2, an AOI22 and both buffers, and has no inverter or NOR2 left. The
change list applied to release 2.1's routed netlist as text was proved equal
to the patched RTL by our equivalence script (tools/equiv.tcl) before any
layout work, and release 2.1's netlist against the same RTL failed the same
script as not equivalent (tools/README.rst gives the tool's lines).

The layout stage
----------------

``make eco3-layout`` runs four steps on release 2.1's final database:

1. eco/eco3_edit.tcl moves the 38 pins of the list. Each row is checked
   against the database (instance, master and present net), the spares'
   dont_touch mark is lifted for the move and set again, and the wiring of
   every net that gains or loses a pin is taken off. The stage stops if such
   a net has any wire or via above M4.
2. eco/eco3_route.tcl reads the edit's DEF in a scratch session and turns
   every other net into a special net, its wires and vias into special shapes
   (61,507 nets, 1,067,189 shapes). The router only routes around special
   shapes, so it cannot move a neighbour or a clock trunk, which it does on a
   routed database even with fixed wires. Global and detailed routing then
   run on M2 to M4.
3. eco/eco3_splice.py puts the routed nets' wiring into the edit's DEF and
   checks that their pins are the edit's and their layers M1 to M4 and V1 to
   V3. eco/eco3_import.tcl reads that DEF into a database.
4. eco/eco3_finish.tcl writes the final database, DEF, netlist, GDS arguments
   and parasitics, and reports the worst paths through the new logic.

The whole stage takes under a minute. Global routing left no overflow, and
the detailed router left three M2 spacing violations after its first pass and
none after the second. It laid 436 um of wire (6 um on M2, 171 um on M3 and
258 um on M4) and 426 vias, and the stage printed::

   eco3: 61507 nets held as 1067189 special shapes, 26 nets to route
   eco3: global routing without overflow
   eco3: 0 router violations

A section-by-section comparison of the final DEF with release 2.1's, by a
one-off script that is not in the repository, found the
components, pins, blockages, regions, special nets and the wiring of all
61,507 other nets byte-identical, and exactly the 26 nets of the change
different. Sign-off's frozen check reads the same (``nets_rerouted`` 26,
cells added, removed, moved and resized 0).

Changed nets
------------

Lengths are the router's. Layer figures are centre-line lengths from the DEF
in um; the release 2.1 column gives the wiring that the change took off.

=========================  ===========  ============================  ============================
net                        length (um)  ECO 3 by layer                release 2.1 by layer
=========================  ===========  ============================  ============================
``_000570_``               22.2         M2 0.3, M3 14.0, M4 7.9       M2 3.2, M3 8.6, M4 0.1
``_000665_``               13.1         M2 0.4, M3 4.5, M4 8.3        M2 2.0, M3 0.5, M4 1.9
``_002014_``               25.5         M2 0.1, M3 10.7, M4 14.7      M2 1.7, M3 0.7, M4 0.5
``_012949_``               20.9         M2 0.2, M3 7.2, M4 13.4       M2 0.6, M3 0.7, M4 1.8
``_012969_``               19.7         M2 0.4, M3 5.5, M4 13.8       M2 0.6, M3 0.8, M4 1.7
``_012971_``               19.6         M2 0.1, M3 6.1, M4 13.3       M2 1.4, M3 2.3, M4 1.5
``_013093_``               27.9         M2 0.1, M3 12.3, M4 15.6      M2 0.1, M3 0.1, M4 2.9
``_014360_``               44.0         M2 0.1, M3 22.3, M4 21.7      M2 3.0, M3 3.7, M4 3.4
``_014627_``               26.7         M2 0.3, M3 10.9, M4 15.6      M2 1.2, M3 8.6, M4 3.6
``_052568_``               18.9         M2 0.2, M3 6.1, M4 12.6       M2 0.5, M3 0.2
``net1658``                54.0         M2 0.8, M3 11.7, M4 41.4      M2 8.0, M3 10.3, M4 18.6
``net4860``                42.9         M3 22.0, M4 21.0              M2 1.2, M3 1.0
``spare_38_high``          4.6          M2 1.3, M3 1.5, M4 1.8        M2 4.2, M3 1.7
``spare_38_low``           4.2          M2 1.3, M3 0.9, M4 1.9        M2 4.6, M3 2.2
``eco3_enable_base``       34.2         M3 19.5, M4 14.7
``eco3_take_base``         19.9         M2 0.1, M3 5.5, M4 14.3
``eco3_write_next_base``   19.4         M3 6.3, M4 13.1
eight nets inside island   0.7 to 3.4   M2 to M4
=========================  ===========  ============================  ============================

Timing through the new logic
----------------------------

On the layout stage's own extraction, setup at the slow corner and hold at the
fast one in functional mode. The stage's figures equal release 2.1's final
ones (setup 41.94 ps, hold 13.08 ps at FF on the router's extraction), so no
worst path of the design passes through the change.

==============================  ======================================================  ==========
through                         worst path                                              slack (ps)
==============================  ======================================================  ==========
``hold``, setup, SS             ``u_seq.job_bank`` to ``u_cmd_if.head_data[16]``        +95.3
group table enable, setup, SS   ``u_step2.u_cfd.table_read`` to the macro               +332.3
``table_write`` next state, SS  ``u_seq.job_bank`` to ``u_cmd_if.table_write``          +185.4
group table enable, hold, FF    ``u_cmd_if.table_write`` to the macro                   +70.4
``table_write`` next state, FF  ``u_reset_srch.stages[1]`` to ``u_cmd_if.table_write``  +80.7
==============================  ======================================================  ==========

The worst setup path runs from ``job_bank`` through the XOR2, NOR2, NAND2 and
two NOR2 of the island and then the parser's existing take logic::

   133.6  374.0 v u_seq.job_bank$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    65.4  439.4 v spare_38_xor2_1/Y (XOR2x1_ASAP7_75t_R)
    27.0  466.4 ^ spare_38_nor2_1/Y (NOR2x1_ASAP7_75t_R)
    22.1  488.5 v spare_38_nand2_1/Y (NAND2x1_ASAP7_75t_R)
    39.5  527.9 ^ spare_38_nor2_2/Y (NOR2x1_ASAP7_75t_R)
    64.2  592.2 v spare_38_nor2_4/Y (NOR2x1_ASAP7_75t_R)
    54.0  646.2 v _056224_/Y (OR3x1_ASAP7_75t_L)
   ...
          997.5   data arrival time
         1092.8   data required time
           95.3   slack (MET)

Sign-off
--------

``signoff run signoff/srch_eco3.toml -j 8 --record``, started at commit
d8f5997 on the ECO database of that commit, gave SIGNOFF PASS with 31 checks
passed (antenna and levels not applicable, record written) in 42 minutes::

   PASS  frozen       16 of 16 items passed
   PASS  faults       3 of 3 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS srch_eco3: 31 passed; not applicable: antenna, levels, record

The frozen check compared the ECO's final DEF with release 2.1's: ports,
pins, pin order, outline, base layers and clock tree with 0 changes, and 0
changes on each of M5 to M9 and V4 to V8. Its figures are 0 cells added,
removed, resized and moved, and 26 nets rerouted, the goal's bound. The three
faults (the hold taken out, a window that closes when step 2's pass ends, a
window that a bad command opens) each failed the ``tables`` run. Against
release 2.1's record run (commit a48d092, the same layout but the change):

==========================================  ============================  ============================
figure                                      release 2.1                   ECO 3
==========================================  ============================  ============================
setup slack, SS, func                       +50.4 ps                      +50.4 ps
hold slack, all modes and corners           +14.0 ps (FF)                 +14.0 ps (FF)
output port slack, SS, func                 +147.4 ps                     +148.2 ps
                                            (chain 1 to ``scan_out[1]``)  (the same path)
static IR drop, VDD / VSS                   1.41% / 1.69%                 1.41% / 1.69%
power on the workload run                   21.41 mW                      21.41 mW
clock + sequential + combinational          2.177 + 5.388 + 2.903 mW      2.178 + 5.388 + 2.903 mW
placed cells (design and spares)            59,600                        59,600
wire length                                 306,425 um                    306,752 um
router and DRC violations                   0 and 0                       0 and 0
coverage, lines / branches                  98.8% / 96.5%                 98.8% / 96.5%
mutants, all / control                      30 of 30 / 19 of 20           30 of 30 / 19 of 20
==========================================  ============================  ============================

The workload run loads its tables before its job, so the hold is never set
there and the power is release 2.1's within 0.4 uW. One of the thirty mutants
of the all draw inverted the bank compare of ``table_hold``, and the
``tables`` run caught it. The control draw's survivor is release 2.1's
(``u_step3.u_bank.drain_elapsed``), outside the change.

The release run of commit 4278fa7, from a fresh clone with an empty build
folder, made the ECO anew on release 2.1's rebuilt database and gave SIGNOFF
PASS for srch_eco3 under the release bars with 32 checks passed, ``record``
among them, and every figure of this table again (runs/release_2_2.rst).

Our own checks on the ECO database, run by ``make eco3-signoff`` before the
sign-off command (its log of the first record attempt, whose sign-off part
then failed as below):

* rules report: every rule 0 violations;
* targets check: 71 of 71 islands whole, 155 of 155 spare flops on their
  clock and chained, ``spare_used`` 12 used in island 38 with 38 of 38 listed
  pins on their nets and 1,705 of 1,705 unused spares on their ties, reach 0
  cells short over the 70 free islands (worst third island 33.4 um), and the
  four damaged copies each failing their row;
* scan shift simulation through the 16 chains;
* views check with the used spares and the abstract held to release 2.1's;
  masks that change: M2, V1, V2, M3, V3 and M4;
* the copy's twelve bench runs, unit benches and four-state check, and the
  ``tables`` run and its three window cases at gate level on the ECO's
  routed netlist;
* the clock gating check on the ECO's routed netlist: the workload and the
  ``table_window`` case (a write held through a whole decode) with no miss
  and no SRAM idle pulse, the group table's gate open 129 and 726 times with
  a write each time; the fault ``table_gate_no_hold`` gave 28,859 idle
  pulses at that gate and failed as expected.

The first record attempt (``make eco3-signoff SIGNOFF_FLAGS=--record`` at
1494961) failed power, IR drop and goals. The locked power workload names the
run ``test=workload``, and the copy's runs were then named
``test=workload,cases=cases`` because each carried the copy's case folder. The
patched testbench now reads the copy's cases by default, so the runs keep
their release names.

CI
--

CI (.ci/run, empty HOME) from a fresh clone of commit 4278fa7, the release
commit, passed all 12 steps in 17 min 26 s, beside a first release run of
that commit, which was stopped before its end. The ECO 3 step
(``signoff run --only lock,design,bench,coverage,mutants`` on srch_eco3)
took 385 s and the main sign-off step 340 s, so the ECO configuration added
about six and a half minutes to release 2.1's 11 min 17 s. An earlier CI run
from commit 1494961 passed too, in 17 min 59 s.

On the day of the release run the same commit's CI took 26 min 25 s beside
that run and 25 min 6 s alone (main sign-off step 485 s, ECO 3 step 623 s).
Commit e026bb7 then put the two sign-off runs side by side in one step with 7
jobs each, and CI passed all 11 steps in 23 min 14 s alone, the sign-off
step in 771 s against 974 s for the two one after the other at 12 jobs each
(24 min 41 s in all). Steps that e026bb7 does not touch took up to 1.8 times
as long as in the earlier runs, so the machine's speed varies by that much;
CI stays over the 20 minutes aimed at on this day's runs.

What failed on the way
----------------------

* The first edit stopped at its first row: the router's Tcl has no CSV
  package. The change list's fields hold no commas or quotes, so the stage
  splits rows itself and stops on a row with another count of fields.
* The second stopped at the first spare pin, since the spares are
  dont_touch from insertion and the database refuses to disconnect them. The stage now lifts the mark on the rows' instances and nets for
  the move and sets it again.
* The sign-off design check takes at most twelve bench runs, and the bench
  already had twelve. The three new cases are played by the ``tables`` run
  after its own, and each also runs alone as ``+test=NAME``.
* The first clock gating run on the ECO netlist could not read the
  testbench, because the patched copy's design.json names its files from the
  project's root. The file list now takes such a name from there.

No run had to open M5 or M6, and no timing or routing problem came up, so
there was no second attempt.

Release 2.1's clock power rise by cause
---------------------------------------

Release 2.1's clock row on the sign-off workload run is 2.1773 mW against
release 2.0's 1.9183 mW, a rise of 0.259 mW that release 2.1 left unsplit. We
rebuilt release 2.0 from a fresh clone of f64302a (``make layout``, then
sign-off's power check alone, which gave 20.763 mW, clock 1.918, sequential
5.086 and combinational 2.819 mW, as its record) and compared the two
per-instance power reports. The clock row is the 742 clock buffers and clock
gates that a walk from ``clk_srch`` and ``clk_smem`` finds, each with its
internal, switching and leakage power. That sum gives release 2.1's row
exactly. A flip-flop's own clock power is in the sequential row, and only the
load of its clock pin is in the clock row.

==================================  ==========  ===============================================
part of the rise                    mW          how it was taken from the reports
==================================  ==========  ===============================================
tree to the islands                 0.246       23 buffers that serve only spare sinks, whole
                                                (0.161), the internal and leakage power of 36
                                                shared buffers by the spare share of the
                                                switched power below each (0.039), clock wire
                                                by the same share at each extracted node
                                                (0.042), and spare-only buffers' inputs (0.003)
spare flip-flops' clock pins        0.039       clock pin capacitance from Liberty times
                                                0.5 V² and the clock's activity, for the 155
                                                spare flops and the 3 lockup latches behind
                                                the ``clk_smem`` spares
rest of the rebuilt tree            -0.025      the design's part of the release 2.1 tree
                                                (1.893) against the whole release 2.0 tree
                                                (1.918)
==================================  ==========  ===============================================

The split of the shared buffers and wire is an attribution, not a
measurement. Counting only branches that lead to spares alone gives 0.195 mW
for the tree to the islands (and +0.026 mW for the rest), and comparing the
free trees, which reach the spares, with the gated trees, which do not, gives
0.239 mW (and -0.018 mW). The free ``clk_srch`` tree went from 601 to 743 sinks,
153 to 336 fF of wire and 55 to 63 buffers. The spare flops' own clock power,
0.198 mW, is in the sequential row, which rose by 0.303 mW. All figures are at
the typical corner, as sign-off's power check takes them.
