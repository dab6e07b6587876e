Three reset defects, mended in a new layout of the main line
============================================================

Three defects around the resets were found at the ports and in the RTL of
the main line at commit 9e0a1ce. All three are mended in the RTL at commit
3a72ffe, and the block is laid out anew from it at both grades with the
flow unchanged.

A pass begun just after ``rst_srch_n`` falls
--------------------------------------------

The write side of the FIFO learned of ``rst_srch_n`` only from the read
side's ``srch_active`` flag, registered on ``clk_srch`` and brought over by a
two-stage synchronizer. The sample port therefore stayed open for one
``clk_srch`` edge and two or three ``clk_smem`` edges after the fall. A beat
taken then set the write side's mid-pass flag, so once ``srch_active`` was
seen low the rest of the pass was dropped up to its tlast, while the read
side's flush dropped the beats already taken. A job sent after a short
``rst_srch_n`` pulse, or after a longer one during which the sample memory
started the job's pass, then waited for a pass that never came.

We now bring ``rst_srch_n`` onto ``clk_smem`` through a reset synchronizer of
its own. Its output masks ``smem_tready`` at once, as ``rst_smem_n`` does,
and a flag keeps ``write_open`` low until the write side has seen
``srch_active`` low. No beat is taken from the fall until the port reopens,
so a pass that was not under way at the fall is never dropped.

A ``rst_smem_n`` just before a job word
---------------------------------------

A ``rst_smem_n`` fall reaches the sequencer one ``clk_smem`` edge and two or
three ``clk_srch`` edges later, and the sequencer counted every reset seen
while a job expected passes. A fall up to 1.3 cycles before the job word's
handshake, or a short pulse already over by then, therefore arrived after
the job had been taken and ended it with error 4, and the fresh burst then
went to the next job.

The sequencer now waits six cycles after a job starts before its first pass
or step-3 setup, and a sample memory reset seen in those cycles is treated
like one before the job: the FIFO is emptied, no error comes, and the job
runs on the fresh burst. Six cycles cover the crossing's longest delay at
either grade (five edges) and one more.

A narrow ``rst_srch_n`` pulse and the step gates
------------------------------------------------

The step gates' enables are flip-flops on the free clock that the reset
sets. A pulse that fell too late before an edge E1 for those flip-flops to
see it reached them only at E2, and the gates passed their first edge at E3,
just after the two-stage synchronizer had released the reset. No flip-flop
behind a step gate then saw the reset, so the peak list, group and frame
slot kept their values. ``clk_srch``'s reset now releases after three edges,
so the gates pass E3 while the reset still holds.

No other gate needs the same care: the gates below the step gates hold SRAMs,
register files and registers without a reset, and the one among them that
opens for a reset, the step-3 shadow chains', holds the reset itself in its
enable, so it passes the same third edge as the step-3 gate.

Tests that fail before the mend
-------------------------------

Each defect has a test in the project's testbenches. Each was run on the RTL
of 9e0a1ce, where it fails, and on the RTL of 3a72ffe, where it passes, at
930 ps and at 813.8 ps:

.. list-table::
   :header-rows: 1

   * - defect
     - test
     - RTL of 9e0a1ce
     - RTL of 3a72ffe
   * - pass lost after ``rst_srch_n``
     - ``reset_srch``: ten 0.53 ns pulses of an idle searcher across a
       ``clk_smem`` cycle and four 30-cycle resets, each with a step-1 job and
       its pass offered right behind it (``+test=srch_pulse_reset`` alone),
       and a check in every run that no beat is taken from the fall of
       ``rst_srch_n``
     - fails at both grades: "smem_tready high 1 clk_smem cycles into a
       clk_srch reset, and a beat is taken", then "no peaks packet within
       20000 cycles, so the job waits for its pass"
     - passes
   * - error 4 from a ``rst_smem_n`` before the job word
     - ``reset_smem`` part 14: falls from 2.0 to 0.1 cycles before the job
       word's handshake, short pulses over by then, and a job waiting in the
       input buffer (``+test=accept_reset_sweep`` alone; five clock phases
       in ``make sweep-full``)
     - fails at both grades with error 4: at 930 ps for falls 0.49 and 0.09
       cycles before the handshake and a short pulse, at 813.8 ps for every
       fall from 1.49 cycles before it and every short pulse, and for the
       waiting job from 1.01 and 0.01 cycles after the last result word
     - passes: no error for any fall before the job is taken
   * - step gates that miss a narrow ``rst_srch_n``
     - four-state reset check: 197 narrow pulses against a ``clk_srch``
       edge, with the synchronized reset delayed by 0.10 to 0.45 ns on its
       way to the flip-flops
     - 12 of 197 missed at each grade: the peak list stays full, group 5,
       frame slot 11, no step clock edge in reset
     - 0 of 197 missed, every step clock sees an edge in reset

The interface gives the window, per grade, in which a fall after the job is
taken can give either outcome (section Resets). ``make sweep-full`` at
commit b832135 measured it from about 900 falls per grade: error 4 came
exactly when the reset reached the sequencer at the eighth edge after the
job word, or the ninth after the last result word for a job that waited.

The six-cycle wait moved two things that the testbench counts: step 3 now
finds that no window fits twelve cycles after the job word instead of six,
and ``cmd_ready`` rises at the fifth ``clk_srch`` edge after ``rst_srch_n``
rises instead of the fourth. The internal reset is still released within
the interface's four cycles. It also let one mutant of sign-off's default
draw survive, ``out_valid`` of the step-2 transform not cleared by reset or
abort: a job of step 2 alone now opens its gate six cycles before the pass,
which clears the stray flag. Part 6 of ``reset_smem`` now runs steps 1 and 2
after every other cut, which catches it again (tb/README.rst, Mutants). The
fault ``eco2_fix_removed`` was rewritten for the new sequencer, whose lines
its old hunks no longer matched.

The new layouts
---------------

``make layout`` and the fast grade's layout (``make fast-baseline``, whose
stages write ``build/srch_fast``) were run from the RTL of 3a72ffe with the
flow of the main line unchanged. Every later ``make`` found the layout
stages up to date, so both layouts' inputs are those of every commit from
3a72ffe on. Global routing left no overflow in either, and the flow went on
to the GDS. Both layouts were later made again from empty build folders, for
the fast grade's run and the base grade's second run below, with the same
cell counts and recorded figures.

The base grade's record run was ``make signoff SIGNOFF_FLAGS=--record`` at
commit 524ab37. It ran our own checks with the spare rows' damaged copies,
the views and their check, the twelve bench runs, unit benches, four-state
check at both grades, 24-hypothesis runs, probe and full sweep, the gating
checks on the workload and ``table_window`` with the five fault runs, and
then the whole sign-off run. Every step before the sign-off command passed,
and the command gave::

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       6 of 6 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared

   SIGNOFF PASS srch: 30 passed; not applicable: frozen, antenna, levels, record

The twelve bench runs took 32.3 s together in the sign-off command's build.
A first record run at commit d06cf21 had failed only the faults check, whose
patch ``eco2_fix_removed`` no longer applied, and its mutant draw had left
the step-2 transform's ``out_valid`` alive, as described above. Both were
mended before the run at 524ab37. A second run, ``make signoff
SIGNOFF_FLAGS=--record`` at commit 94db713 (later than 524ab37 by documents
only) with an empty build folder, laid the block out again and gave
``SIGNOFF PASS srch: 30 passed`` with the same figures, so runs/signoff.csv
did not change; its bench runs took 18.7 s.

The fast grade's run was ``make fast-baseline SIGNOFF_FLAGS=--record`` on
the files of commit 524ab37, in an empty build folder, so its layout was made
again from the RTL; the commits after 524ab37 change documents only. The
layout, its views, the targets check (every row passed), the rule-compliance
report (0, 0, 0 and 0) and the path table came first, and the sign-off
command gave::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  routing      6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared

   SIGNOFF PASS srch_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

The twelve bench runs took 20.3 s together in the sign-off command's build.
The fast grade's worst setup path is no longer a register path. It runs
from the scan input ``scan_in[10]`` to the scan input of
``spare_44_sdfh_smem_1``, the first flop of chain 10, on ``clk_smem``::

   setup/func/SS 0.011239 ns (at least 0), scan_in[10] to spare_44_sdfh_smem_1/SI
   output_setup/func/SS 0.095659 ns (at least 0), u_reset_srch.stages[2]$_DFF_PN1_/QN to res_valid
   hold/shift/FF 0.007617 ns (at least 0), u_smem_fifo.entries[992]$_DFFE_PP_/QN
                 to u_smem_fifo.output_register[17]$_DFFE_PP_/D

The constraints bound a scan input that reaches a ``clk_smem`` flop by one
``clk_srch`` period without the capture clock's latency, while its input
delay counts from the mean arrival of ``clk_srch`` at the registers (265 ps
in this layout). The path table gives the path 81 ps inside the block and
27.9 ps of setup, which leaves 11.9 ps. Its worst register-to-register path
has 56.1 ps, in step 1's matched filter.

The fast grade's layout against its first baseline at commit 4c56f5f
(runs/fast_baseline.rst), both with the flow of the main line:

.. list-table::
   :header-rows: 1

   * - figure
     - fast grade at 4c56f5f
     - fast grade at 3a72ffe
   * - synthesis cells (sign-off)
     - 50,847
     - 50,686
   * - cells at global placement
     - 53,038
     - 52,912
   * - setup at global placement (flow)
     - -27.6 ps
     - -134.6 ps
   * - setup after detailed routing (flow)
     - not recorded
     - +56.1 ps
   * - placed cells, design and spare
     - 59,024 + 1,717
     - 58,428 + 1,668
   * - spare islands
     - 71
     - 69
   * - cell area (um²)
     - 9,745.6
     - 9,672.1
   * - wire length (um)
     - 316,381
     - 315,499
   * - setup, SS, func (sign-off)
     - +26.7 ps
     - +11.2 ps
   * - hold, FF (sign-off)
     - +12.8 ps
     - +7.6 ps
   * - worst output port, SS
     - +105.8 ps
     - +95.7 ps
   * - clk_srch skew (targets check)
     - 23.9 ps
     - 21.8 ps
   * - SLVT share
     - 6.8%
     - 8.1%
   * - power / standard cells (mW)
     - 24.21 / 11.85
     - 24.21 / 11.85
   * - static IR drop, VDD / VSS
     - 1.61% / 1.92%
     - 1.61% / 1.92%
   * - coverage, lines / branches
     - 98.8% / 96.5%
     - 99.0% / 96.7%
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - DRC and router violations
     - 0 / 0
     - 0 / 0

Before and after at the base grade
----------------------------------

The main line's column at 9e0a1ce is its record run at faee08f on the same
flow (runs/main_line_2_2.rst), the new one the record run at 524ab37.

.. list-table::
   :header-rows: 1

   * - figure
     - main line at 9e0a1ce
     - main line at 3a72ffe
   * - synthesis cells (sign-off)
     - 49,767
     - 49,994
   * - cells at global placement
     - 52,109
     - 52,267
   * - setup at global placement (flow)
     - +24.7 ps
     - +17.8 ps
   * - setup after repair at global route (flow)
     - -23.0 ps
     - +11.5 ps
   * - setup after detailed routing (flow)
     - +3.2 ps
     - +17.1 ps
   * - placed cells, design and spare
     - 57,959 + 1,643
     - 58,144 + 1,693
   * - spare islands
     - 68
     - 70
   * - cell area (um²)
     - 9,603.2
     - 9,602.5
   * - wire length (um)
     - 309,097
     - 302,966
   * - setup, SS, func (sign-off)
     - +11.3 ps
     - +31.3 ps
   * - hold, FF (sign-off)
     - +11.1 ps
     - +11.7 ps
   * - worst output port, SS
     - +117.6 ps
     - +179.0 ps
   * - clk_srch skew (targets check)
     - 31.5 ps
     - 26.8 ps
   * - SLVT share
     - 5.3%
     - 6.4%
   * - power / standard cells (mW)
     - 21.28 / 10.34
     - 21.19 / 10.25
   * - static IR drop, VDD / VSS
     - 1.42% / 1.70%
     - 1.42% / 1.70%
   * - coverage, lines / branches
     - 98.9% / 96.6%
     - 99.0% / 96.7%
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
   * - DRC and router violations
     - 0 / 0
     - 0 / 0

The RTL grew by a reset synchronizer, a flag and a counter (227 cells more
after synthesis), so the two layouts differ mostly through placement. The
worst setup path of the new layout runs in step 1's matched filter::

   setup/func/SS 0.031325 ns (at least 0), u_step1.u_psc_mf.history[188]$_DFFE_PP_/QN
                 to u_step1.u_psc_mf.inner_q[30]$_DFF_P_/D

and profile slice 2's adder, which set the earlier layout's slack, no longer
comes first. The worst hold path ends on a flip-flop's scan input at the
fast corner (+11.7 ps).
