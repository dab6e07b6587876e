The main line at release 2.2's function
=======================================

Release 2.2 made ECO 3 in the metal layers of release 2.1's database, and
kept its RTL as a patch beside the main line. The main line now holds that
RTL: the patch is folded into the RTL, model, testbench, cases and unit
benches, and the block is laid out anew from it at the base grade (930 ps)
with the flow of release 2.1, spare islands included. This page records that
layout and its sign-off against release 2.1's database.

How it was run
--------------

The layout was made by ``make layout`` from the folded RTL, and every later
``make`` found its stages up to date, so its inputs are those of every commit
from 1ee5d93 on. A first sign-off run (``signoff run signoff/srch.toml``,
with the testbench of commit 1ee5d93) passed 30 checks and failed only
``record``, since the committed figures were still release 2.1's::

   fail setup_slack_ns: 0.011343, recorded as 0.050372 (within 0.0186)

The record run was ``make signoff SIGNOFF_FLAGS=--record`` at commit
faee08f, with the testbench for both grades. It ran our own checks with
the spare rows' damaged copies, the views and their check, the twelve bench
runs, unit benches, four-state check, 24-hypothesis runs, abort probe and
full sweep, the gating checks on the workload and ``table_window`` with the
five fault runs, and then the whole sign-off run with ``-j 8``:

Every step before the sign-off command passed: the own checks, both damaged
copies failing their spare rows, the views check, the twelve bench runs,
unit benches, four-state check, 24-hypothesis runs, probe, full sweep (128
s), the gating checks (``GATING PASS: workload table_window``) and the five
gating faults (``GATING FAULTS PASS``). The sign-off command's lines, with
times left out::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      1 of 1 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       6 of 6 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srch: 30 passed; not applicable: frozen, antenna, levels, record

Then ``signoff run signoff/srch.toml -j 14`` at commit 0e6964e, which adds
the record, compared the figures with it on the same layout::

   PASS  faults       6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS srch: 31 passed; not applicable: frozen, antenna, levels

An earlier try of the same target stopped in the full sweep, which the new
reset edge check of the testbench failed at one clock phase. The testbench
was fixed (tb/README.rst) before the record run.

Before and after
----------------

Release 2.1's column is its database as the release run of commit 4278fa7
rebuilt it (runs/release_2_2.rst), the main line's the record run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - main line
   * - synthesis cells
     - 49,705
     - 49,767
   * - cells at global placement
     - 51,949
     - 52,109
   * - setup at global placement (flow)
     - +0.7 ps
     - +24.7 ps
   * - setup after repair at global route (flow)
     - +39.4 ps
     - -23.0 ps
   * - setup after detailed routing (flow)
     - +41.9 ps
     - +3.2 ps
   * - placed cells, design and spare
     - 57,883 + 1,717
     - 57,959 + 1,643
   * - spare islands
     - 71
     - 68
   * - cell area (um²)
     - 9,661.1
     - 9,603.2
   * - wire length (um) / vias
     - 306,425 / 544,697
     - 309,097 / 545,190
   * - setup, SS, func (sign-off)
     - +50.4 ps
     - +11.3 ps
   * - hold, FF (sign-off)
     - +14.0 ps
     - +11.1 ps
   * - worst output port
     - +147.4 ps
     - +117.6 ps
   * - clk_srch skew / insertion
     - 29.0 ps / 224.7 to 253.7 ps
     - 31.5 ps / 204.7 to 236.2 ps
   * - SLVT share
     - 7.8%
     - 5.3%
   * - power / standard cells (mW)
     - 21.41 / 10.47
     - 21.28 / 10.34
   * - static IR drop, VDD / VSS
     - 1.41% / 1.69%
     - 1.42% / 1.70%
   * - coverage, lines / branches
     - 98.8% / 96.5%
     - 98.9% / 96.6%
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - DRC and router violations
     - 0 / 0
     - 0 / 0

The function changed only in the group table's enable, the parser's
table-ready term and the write register (62 cells more after synthesis), so
the two layouts differ mostly through placement.

Where the slack went
--------------------

The worst path runs from profile slice 2's stored word to its write data,
through the 16-bit ripple adder of the profile update (19 levels)::

   setup/func/SS 0.011343 ns (at least 0), u_step1.u_profile_acc.u_slice2.stored[17]$_DFF_P_/QN
                 to u_step1.u_profile_acc.u_slice2.memory_write_data[25]$_DFF_P_/D

The placement put the adder chain at x = 38 to 42 um, about 44 um west of
the slice's stored-word and write-data registers at x = 78 to 85 um, which sit
by the pins of their SRAM. The first inverter after ``stored[17]`` (INVx1)
drives 15.2 fF with a 165 ps slew, and the AOI21x1 at the end drives 10 fF
back to ``memory_write_data[25]`` with 156 ps. Repair at global route left
this path at -23 ps, and detailed routing and the ECO rounds brought it to
+3.2 ps in the flow's timing and +11.3 ps at sign-off. Release 2.1's layout
placed the same logic closer, and the fast grade's layout of this RTL (its
synthesis and repair aiming at 813.8 ps) has +142.9 ps at 930 ps
(runs/fast_baseline.rst). We changed nothing in the flow for it: the base
grade signs off, and the speed job will take one layout for both grades.

The spare stage places its islands by query in the rows that the placement
leaves free outside the macros' halos, so this placement gave 68 islands
where release 2.1's gave 71. Every standard cell still has three islands
within 40 um of path (the worst's third at 35.3 um).

What was not run
----------------

No release run from a fresh clone was made of the main line, since it is no
release. The views were written and checked, but no metal-only change was
tried on this database.
