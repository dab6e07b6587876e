Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it (ordinary operation, limits, errors and mode changes, and the
budgets) and reported the faults they could show with a failing case. The
table keeps each finding, the change made to the plan, and the test or run in
this repository that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - serious
     - ``rst_srch_n`` asserted at power-up or during step 3. The sequencer
       clears its step enables at the first edge, every clock gate closes, and
       the registers behind the gates see no edge, so their synchronous resets
       never act (unknown peak valid bits and drain counters, then an unknown
       ``res_valid``).
     - Every clock gate is held open while the synchronized reset is asserted.
     - Bench run ``reset_srch`` (a clk_srch reset during step 3, then a job in
       the first cycle after it). Four-state reset simulation
       (``make xcheck``) with ``rst_srch_n`` asserted in the middle of step 3.
   * - R2
     - serious
     - With 13-bit step-3 accumulators a clean pilot of about 6 LSB per chip
       sums to 6,144 over 1,024 chips and wraps, so a wrong code or timing
       wins.
     - 16-bit accumulators, rounded and saturated to 13 bits by
       log2(N_coh/256) at the copy, and a saturating energy sum.
     - Bench run ``step3_full_scale``, whose expected result comes from the
       model's saturation rules. An assertion in the bank that no sum
       overflows.
   * - R3
     - serious
     - A job with S = 5 after one with S = 15: the decoder summed all 15
       slots, ten of them stale. With the frame starting in slot 9 the step-3
       window could neither start nor end at a frame boundary inside the
       pass.
     - The decoder sums only the S measured slots, and the first antenna
       writes without reading. The step-3 window starts at the first slot
       boundary where it fits, with the code phase set by the jump, and a
       window that fits nowhere ends the job with error 3.
     - Bench run ``step2_s5`` (S = 5, frame starting in slot 9, after a job
       that left other energies). Bench run ``window_error``.
   * - R4
     - serious
     - HYPOTHESES 16 at N_coh 256: column pairs finished at different cycles,
       and the 128-entry drain at two cycles an entry ended after the next
       copy, so three energies were lost every period.
     - N_coh is 512 or 1,024 only. Every column starts, copies and clears on
       the same cycle. The drain takes at most 384 cycles.
     - An assertion in the bank that the shadow chain is empty at every copy,
       active in every step-3 bench run. A simulation built with
       HYPOTHESES = 24 (``make sim-h24``).
   * - R5
     - serious
     - The middle band held about 11,400 cells and two macros at 79% density
       against 34 to 36% elsewhere, so the placer would push units out of it.
     - Bands sized from unit areas at one density, about 43%.
     - Per-band density in the floorplan check on the placed run, and the
       placed picture.
   * - R6
     - moderate
     - ``u_profile2`` mirrored has its 266 signal pins on its east edge, 33 um
       across two macros from the read-modify-write channel.
     - ``u_profile2`` gets its own read-modify-write slice at its pins, and the
       peak list reads it through one selected 16-bit position.
     - Global-route overflow and congestion over the profile macros on the
       first routed run (run record "First full pass to GDS": no overflow,
       0 router violations), and the slice's placement at its pins in the
       floorplan check (run record "Fence for u_profile2's slice").
   * - R7
     - moderate
     - The outline was sized on the final 52,000-cell area, so the true start
       sat at 48.6% utilization.
     - The outline comes from the placed netlist at the start, with scan
       flip-flops, padding and macros in.
     - Starting utilization in the floorplan check, in CI.
   * - R8
     - moderate
     - ``rst_srch_n`` pulses at beat 4,000 of 9,664. The sample memory carries
       on, and the next job takes a mid-pass beat as position 0.
     - The FIFO's write side keeps a mid-pass flag and, after a clk_srch
       reset, drops beats up to the next tlast.
     - Bench run ``reset_srch`` (reset at beat 4,000, job in the first cycle
       after it, checked against the model).
   * - R9
     - moderate
     - A clk_smem reset just after the tlast beat was taken empties a full
       FIFO, so a complete pass is lost.
     - No change. A clk_smem reset ends the pass with error 4, because the
       burst behind a reset sample memory is not trusted, and the
       specification states it.
     - Bench run ``reset_smem`` (reset right after tlast gives error 4, then a
       correct job).
   * - R10
     - minor
     - Loading group table bank 1 while the decoder reads bank 0: a write
       meets a read in one cycle, and during steps 1 and 3 the step-2 clock
       is stopped.
     - Decoder reads go first and a colliding write waits a cycle with
       ``cmd_ready`` low. The table's clock is not gated.
     - Bench run ``tables`` (bank 1 loaded during a step-2 job on bank 0, then
       a job on bank 1).
   * - R11
     - minor
     - The budget gave 790 ps of logic a cycle and 218 ps macro reads. After a
       scan flip-flop at the slow corner, OCV and the tree's uncommon part
       about 755 ps remain, and typical-only macros read in 240 ps.
     - Budget table corrected.
     - Placed timing at the slow corner in the run record "Placement at 8
       hypotheses", and sign-off timing with the derated SRAM views in "First
       full pass to GDS".

Second review
-------------

A second reading of the plan against the requirements, after the first full
pass, gave the cases below. Each held for the plan as written. The table says
what the design does about it and which test or run shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R12
     - serious
     - A step-3 window that runs over the frame end. With S = 15, the peak at
       1,000, frame's first slot s = 2 and a 10,240-chip window at b = 0, the
       generators start at code phase 33,280. If they are positioned only
       once, they run on past chip 38,399 into the wrong part of the Gold
       sequence, and the last half of the window correlates against noise.
     - Already in the design: each generator saves x after the code-number
       jump and, at code chip 38,400, reloads x from the saved state and y
       with all ones. The model takes code chip i mod 38,400.
     - Bench run ``workload`` (its 3,072-chip window crosses the frame end
       after 2,560 chips; a mutant that drops the restart is caught). Model
       self-check with the review's example, against a model that does not
       restart.
   * - R13
     - serious
     - ``rst_smem_n`` pulsed alone between two passes of a job, for example
       during the peak list scan after step 1. If only a job whose pass is in
       flight gets an error, this job waits for a pass that never comes, or
       later takes a new burst with the old slot timing.
     - Already in the design: a job expects a pass from its acceptance until
       the tlast of its last pass reaches the read side, and a clk_smem reset
       anywhere in that span ends it with error 4. The interface
       specification now says so.
     - Bench run ``reset_smem``, parts 3 and 4 (between steps, during the
       peak list scan and while the peaks packet waits).
   * - R14
     - serious
     - A job that ends with error 3 (or 2) leaves the passes that it named in
       the FIFO. With S = 1 and a peak at 5,000, the step-3 window does not
       fit, the third pass is already arriving, and the next job's step 1
       reads it as its own, so every later pass is one behind.
     - After error 2 or 3 the sequencer takes and drops every pass that the
       job still expects, each up to its tlast, before the error packet (the
       distributor's drop mode). Error 4 drops nothing. The interface
       specification and the model follow.
     - Bench runs ``window_error`` (two step-3 passes dropped, then a job) and
       ``errors`` (the passes behind an early tlast dropped, then a job), and
       ``reset_smem`` part 5 (a clk_smem reset during the drop). Unit bench
       ``control`` counts the drops.
   * - R15
     - serious
     - ``rst_smem_n`` falls during a job. If the clk_srch side had a reset
       synchronizer with an asynchronous clear, its output would change
       between clock edges and reach the sequencer and the FIFO read side,
       which are not in reset, so their state bits could split across two
       edges.
     - Already in the design: the asynchronously set synchronizer outputs feed
       only their own domain's synchronous resets, the reset gating of the
       ready and valid outputs, and the first flip-flop of the level that the
       other side sees through a two-stage synchronizer. Within a domain every
       flip-flop on a free clock that samples the asserting reset is in reset
       for at least one more edge, two on ``clk_srch``, and every flip-flop
       behind a step gate sees an edge in reset.
     - Sign-off ``crossings`` in the whole run (a path from a reset
       synchronizer to the other clock's flip-flops is an unlisted crossing
       and fails). Bench run ``reset_smem``. The timing of a reset's assertion
       within its own domain is not checked by any tool, and rests on the
       reasoning in the specification.
   * - R16
     - serious
     - Gaps in the sample stream. In step 1 one empty cycle makes two profile
       words complete at cycles 0 and 3, and a schedule tied to the samples
       writes the first back when the second must be read. In step 3 a gap
       that reaches the column pairs at different cycles makes the pairs
       integrate 512 and 513 chips.
     - Already in the design: the profile's read and write slots run free,
       and a read is issued on a read slot one or two cycles before its word
       is complete. The pilot bank moves its chips one pair per chip step,
       with step, copy and clear on the same register levels. The interface
       specification now says that gaps never change a result.
     - Bench run ``starved`` (the workload and ``step2_s5`` with the sample
       memory idle in 70% of its cycles). Assertion ``read_write_apart`` on
       the profile macros.

ECO 1 review
------------

The plan of ECO 1 (the peak list floor and error 5, release 1.1) was read
against the requirements, the plan and release 1.0 by a reviewer who had no
part in it. Each finding changed the plan as the fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - E1
     - moderate
     - Floor 20,000 on a noise burst whose largest P(t) is about 9,000, a job
       of steps 1 to 3 with two antennas and S = 15. Step 1 finds nothing and
       the peaks packet has 0 entries, but steps 2 and 3 still run at
       position 0 and return a group and code from noise. With S = 1, step 3
       ends with error 3, the wrong cause.
     - A job whose own step 1 leaves no valid entry and that asks for step 2
       or 3 ends with error 5 after its peaks packet, dropping its expected
       passes first as error 3 does. A job without step 1 keeps position 0.
     - Bench run ``noise``, jobs 3 to 6 of the patched copy (E1's job with
       floor 20,000 on noise whose largest P(t) is 9,217, then a step-2 job
       without step 1 on the empty list, the same floor in a step-1-only job,
       and error 5 in step 3). The control unit bench checks the drop counts
       and ``rst_smem_n`` during the drop and while the empty peaks packet
       waits.
   * - E2
     - moderate
     - The released ECO stage runs timing repair and an unlocked detailed
       placement, so a start cell that drives the new compare is upsized and
       moves, and the frozen placement check fails on a cell that is not
       listed.
     - The ECO's own stages lock every start cell from the edit on, set them
       dont_touch for repair, and add buffers and size new cells only. A
       start cell that still moves or changes size would be listed under
       ``except`` with its reason.
     - Sign-off ``frozen`` on the ECO database, with cells added, removed,
       moved and resized in the run record "ECO 1" (none moved or resized).
   * - E3
     - minor
     - The plan said that floor 0 gives release 1.0's results for every
       input, but a register write to 0x02 was error 1 in release 1.0 and is
       now taken.
     - The claim leaves out that write, and the interface states the change.
     - Bench run ``step1``, ``floor`` case: a write to 0x02 taken and a write
       to 0x03 still error 1. Release 1.0's testbench and cases on the
       patched RTL (``make eco1-release-cases``) and on the ECO's routed
       netlist at gate level (``make eco1-release-cases-gate``), and the ECO
       bench, which keeps every release 1.0 case part, on the ECO netlists
       (sign-off ``gatesim``).
   * - E4
     - minor
     - The scan shift check on the ECO database holds the traced chains
       against the release's chain report, so a chain that gains the floor's
       flops reads as broken. Pointed elsewhere, the length check is skipped
       and the targets check finds no placed DEF.
     - The chain edit writes its own chain report in the ECO's build folder,
       and every own check runs on the ECO database with its inputs there.
     - ``make eco1-own-checks`` in ``make signoff``: rules, targets (with the
       release's placed DEF for the starting utilization) and the scan shift
       simulation, all on the ECO database and its chain report.

ECO 2 review
------------

The plan of ECO 2 (a sample-memory reset during an abort, release 1.2) was
given with the requirements and release 1.1 to a reviewer who had no part in
it, who ran the defect's probe and two variants of it on release 1.1's RTL and
on a copy with a deliberately wrong fix. Each finding changed the plan as the
fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - F1
     - serious
     - The planned error-2 sweep used a two-antenna step-1 job with a short
       second pass. When that pass ends early no pass is due, ABORT goes
       straight to the error packet, and 300 delays put the reset 7 times in
       the abort cycle with no hang on release 1.1.
     - Error 2 is swept with a short first pass of a two-antenna step-1 job
       and with a short step-1 pass in a two-antenna job of steps 1 to 3
       (five passes dropped). The sweep must fail on release 1.1.
     - The abort sweep, part 11 of bench run ``reset_smem`` (short form) and
       ``make eco2-sweep-full``. Sign-off ``faults`` of ``srch_eco2`` with
       the fix taken out: the run hangs at error 2 with one pass dropped.
   * - F2
     - serious
     - Matching gates by cell and inputs fails at the first sized, threshold
       swapped or rebuffered gate, so everything forward of it comes in as
       new cells and equivalence still passes. A register whose new D driver
       is a matched net is never reconnected.
     - Only the changed registers' cones are considered. Inside them a net
       of the new netlist is matched to a database net of the same logic
       function, compared over every input combination where the support
       allows, so buffers, inverter pairs, sizes and thresholds do not
       matter. Every changed register's D is reconnected. Goals come from
       the match before layout, and a per-unit report of added and removed
       cells stops the stage on a cell outside the units of the fix.
     - ``eco/match.py`` in ``make eco2-layout``, the per-unit reports after
       the edit and on the final database, sign-off ``goals`` and ``equiv``
       of ``srch_eco2``. The run record "ECO 2" gives the figures.
   * - F3
     - moderate
     - A fix that tests the reset level also ends the drop in the window. With
       ``rst_smem_n`` held low, a two-antenna step-3 job with S = 1 is taken
       and fits nowhere, and that fix sends error 3 with no beat taken. The
       next step-1 job then takes the first pass of the fresh burst as its
       own.
     - The rule counts only a ``rst_smem_n`` asserted after the job was
       taken, which the sequencer's rise detection gives.
     - The held-reset part of bench run ``reset_smem`` (also
       ``+test=abort_reset_held``), with the error found before and after
       the release. Sign-off ``faults`` with the level-test fix, which fails
       it.
   * - F4
     - moderate
     - The boundary between error 4 and the first error is no fixed port
       time, and with jobs back to back the code alternates between 4 and 2
       as the clock phase moves. For error 5 a reset in the cycle of the
       peaks packet's last word gives 4.
     - The interface gives a window in ``clk_srch`` cycles from the event
       that finds the error, inside which either code may come.
     - The abort sweep checks the window at every delay, at two clock phases
       in the short form and five in the full one, and prints the latest
       fall that gave 4 and the earliest that gave the first error.
   * - F5
     - moderate
     - A sweep at two delays a cycle over the whole error-5 drop is some 7,900
       runs, about 15 minutes in sign-off's bench and again under coverage
       and mutants. A next job sent when ``cmd_ready`` rises takes a late
       reset as its own error 4.
     - Quarter-cycle steps only near each event, coarse steps elsewhere, in
       one simulation with the jobs back to back, each next job sent once
       ``smem_tready`` is high again. The short form runs in CI and in
       sign-off's bench, the full form in ``make signoff``, and two faults
       show that a wrong fix fails.
     - CI time in the README; sign-off ``faults`` of ``srch_eco2``.

Release 2.0 review
------------------

The plan of release 2.0 (power recovery in release 1.2's outline and pins) was
given with the requirements, the architecture and the released repository to
one reviewer who had no part in it. The reviewer worked by reading and by small
calculations and ran nothing. Each finding changed the plan as the fix column
says.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - P1
     - serious
     - The registers reset synchronously, so a bank behind a new gate that
       is shut during reset keeps its old state. Configuration registers
       behind a gate opened only by their write strobe keep STEP1_FLOOR at
       20,000 through ``rst_srch_n``. A peak-list gate whose enable flop is
       on the step-1 clock opens one edge after the shortest reset (two edges
       of ``srch_reset``), and a following step-2-only job uses stale peaks.
       The four-state check read only the three step enables.
     - Every gate whose registers reset is held open through the reset: at
       the top by a flip-flop on the free clock that the reset sets, below a
       step gate by the reset in its enable. The new gates' registers have no
       reset, and the shadow chain's gate opens for a reset anyway, to flush
       the chain. The four-state check reads every gate's enable.
     - Four-state check (``make xcheck``): every ``clock_gate`` enable read
       through a bound checker, and the shortest ``rst_srch_n`` pulse (0.3 ns,
       no clock edge) after a job that filled the peak list and after writes
       of STEP1_FLOOR, both shifts and a group table entry. Two faulty copies
       (configuration registers and the peak list behind gates that the reset
       does not open) fail it. Bench run ``reset_srch``.
   * - P2
     - serious
     - A ``[power]`` window or plusargs in the project's own configuration
       (``test=workload +smem_idle=70``) stretch steps 1 and 2 while the
       gated SRAMs pulse as often, and ``power_mw`` falls with no design
       change.
     - The locked limits fix the power run to the whole workload run. The
       goals stay in signoff/srch.toml, which sets no ``[power]`` key.
     - Sign-off's power check under the locked limits; signoff/srch.toml.
   * - P3
     - moderate
     - The bench's run list in design.json was not locked, so deleting
       ``+test=reset_srch`` left the locked files equal and the bench green,
       and a pending row could list a bench, gate simulation, coverage or
       mutants item.
     - design.json is locked with the testbench and cases, and no RTL file is
       added. No such item is listed in tb/pending.
     - Sign-off's lock check in CI (``make test-signoff``); the release bars.
   * - P4
     - moderate
     - A gating check that counts only missed cycles passes a gate whose
       enable is tied high, and one that measures changes in the gated
       simulation passes a gate tied low.
     - A miss is a cycle with the gate shut in which a register behind it
       would take a new value (its D differs from its state), an idle pulse a
       cycle with the gate open in which none would. A bank's idle pulses
       stay within the count that the analysis gives it, and an SRAM's gate
       has none.
     - Gating check (``make gating-check``) on the workload run at gate
       level, and ``make gating-faults``, in which a step-3 pair's sum gate
       tied high and tied low each fail it.
   * - P5
     - minor
     - The plan took the step-2 energy memory as lightly used, but the
       decoder reads it in every decoding cycle (64 x 15 x 15, 14,400 reads)
       and the profile is read in every cycle of its scan. With every SRAM
       clocked only on access the total falls to about 25.4 mW, so the SRAM
       gates alone would have met the first goal of 26.5 mW.
     - The analysis counts accesses from the workload simulation. The total
       goal is 25.0 mW, and the standard cells have their own goal of
       13.5 mW.
     - The analysis table in runs/power_analysis.rst; sign-off's goals.

Release 2.1 review
------------------

The plan of release 2.1 (islands of spare cells for metal-only changes, in
release 2.0's outline and pins) was given with the requirements, the
architecture, the release 2.0 plan and the repository at release 2.0 to one
reviewer who had no part in it. The reviewer worked by reading and by covering
counts on the floorplan, and ran no flow. Each finding changed the plan as the
fix column says.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - serious
     - Spare flops clocked like their neighbours would sit on step 1's or
       step 3's gated clock in about two thirds of the islands. A
       configuration bit written between jobs, or a flop like ECO 2's
       ``u_seq.smem_reset_at_abort`` on the free clock, gets no edge there,
       and wiring cannot add edges to a gated clock. With no spare on
       ``clk_smem``, a fix on the FIFO's write side would move a ``clk_srch``
       spare onto a ``clk_smem`` leaf inside the ``clk_srch`` part of its
       chain, and shift hold at FF would miss by 26 to 56 ps.
     - Every spare flop is on the free ``clk_srch``. A gated register is
       built from one with the island's AOI22 and inverter as a hold loop.
       Islands within reach of the FIFO's write side hold one more flop on
       ``clk_smem``, which the stitching puts with the chain's ``clk_smem``
       flops ahead of the lockup latch.
     - Targets check, row ``spare_flops`` (each spare flop's clock traced to
       its port and its chain traced from ``scan_in``); scan shift simulation
       (``make scan-sim``); sign-off's power goals.
   * - S2
     - serious
     - ECO 2 took 51 gates and one flop, three islands' worth, but the plan
       asked for one island within 30 um. At 15 dense places at least 62 um
       apart, 48 islands pass that row while a fix at the worst place finds
       two.
     - Every standard cell must have three whole islands within 40 um, and
       the island count follows from that.
     - Targets check, row ``spare_reach``, on the final DEF.
   * - S3
     - moderate
     - The delay macros with their 1 um halos leave no row between them, a
       wall from y 23 um to the north core edge. A step-1 cell at (107, 75)
       and an island at (121, 75) are 14 um apart in a straight line but
       about 118 um around the wall, about 20 fF of extra load.
     - Reach is the shortest path around the macros and their halos, found
       by a grid search on the final DEF.
     - Targets check, row ``spare_reach``.
   * - S4
     - moderate
     - With the island count given only roughly, deleting one island leaves
       the island row passing, and with two islands in reach of every cell
       deleting any one leaves the reach row passing too. A later
       legalization could move a spare with no row failing.
     - The check takes the expected islands from the insertion stage's list.
       Two damaged copies of the final DEF must fail it.
     - ``make targets-spares-faults``: one cell of one island moved 20 um
       fails ``spare_islands``, and every island within 40 um of ECO 2's flop
       removed fails ``spare_reach``.

The reviewer also proposed a trial metal-only change on a copy of the
release 2.1 database. None is made in this release, because a change without
a functional reason would only be a demonstration. The next metal-only fix
starts from the release 2.1 database and uses the spares under a ``[frozen]``
table that keeps the base layers.

Release 2.2 review
------------------

The plan of release 2.2 (ECO 3, group table writes that meet a job, made in
metal alone on the release 2.1 database) was given with the requirements, the
architecture and the repository at release 2.1 to one reviewer who had no part
in it. The reviewer worked by reading and small calculations, and ran nothing.
With no routed database in the checkout, which nets exist and the timing of the
new wires were not looked at. Each finding changed the plan as the fix column
says.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - T1
     - serious
     - A job of steps 1 and 2 on bank 0 is taken, and the software then
       loads bank 0. The first write waits, the parser stops on the second
       write and ``cmd_ready`` falls. After step 1 the peaks packet waits for
       ``res_ready``, which a software thread blocked on the command stream
       never raises, so step 2 never starts, the write is never released,
       and both streams stop. Release 2.1 takes the same writes within a
       cycle each.
     - The interface says that a waiting table write moves only as the job
       moves, like a waiting job packet or register write, so the host must
       go on taking result words. The integration and release notes give
       the software rule.
     - Bench case ``table_window_stall``, played by the ``tables`` run:
       ``res_ready`` held low from before the peaks packet until 4,000 cycles
       after it is offered, with a same-bank write waiting; then the job and
       the write complete in order.
   * - T2
     - moderate
     - The sequencer's bad-command path sets ``job_busy`` but loads neither
       ``steps_left`` nor ``job_bank``. After a job of steps 1 and 2 on
       bank 1 ends in error 5, ``steps_left`` = 010 and ``job_bank`` = 1
       remain, so a window built from those registers would hold a bank-1
       write behind a later bad command until its error packet is taken.
     - The window is ``job_busy`` with step 2 selected, or
       ``pass_expected`` with step 2 still to run. A bad command selects no
       step and expects no pass, so it opens no window.
     - Bench case ``table_window_errors``: error 5 on bank 1, a bad command,
       then bank-1 writes taken at once. The sign-off fault
       ``eco3_bad_command_window`` (a window from ``job_busy`` and
       ``steps_left``) fails it.
   * - T3
     - moderate
     - The clock gating check ran only the workload, one job on bank 0 with
       its table loaded beforehand, so the new hold term is 0 in every cycle.
       An ECO netlist that adds the hold to the macro's access enable but not
       to its clock gate's enable passes the bench and the check, while a
       write waiting from step 1 of a 15-slot, two-antenna job gives the macro
       about 96,000 idle clock pulses.
     - The gating check also runs the ``table_window`` case, in which a
       same-bank write waits through a whole decode, on the ECO's routed
       netlist. A gating fault run leaves the hold out of the gate's enable.
     - ``make eco3-gating-check`` (workload and ``table_window``) and ``make
       eco3-gating-faults`` (``table_gate_no_hold``, seen failing with idle
       pulses at the group table's gate).
   * - T4
     - minor
     - The plan left the patched copy's coverage and mutants out of CI to
       save time, though the main sign-off step takes 351 s of CI's 11 min
       17 s and a second one of that size gives about 17 minutes.
     - CI runs lock, design and bench with coverage and mutants on
       ``srch_eco3`` as on the main configuration.
     - CI time on record in runs/eco3.rst.
   * - T5
     - minor
     - The abstract is the block's own shapes grown by four pitches, so a
       new M3 wire through a gap wider than about 0.29 um, or a removed tie
       wire, changes the M3 obstructions, and an abstract held equal to
       release 2.1's fails a correct change.
     - The abstract is held to release 2.1's in size, pins and obstructions
       off M1 to M4. The integration notes say that the M1 to M4
       obstructions follow the new wires.
     - ``make eco3-views-check`` on the ECO views.

Release 3.0 review
------------------

The plan of release 3.0 (a fast grade with ``clk_srch`` at 1.2288 GHz, 813.8
ps, in one layout that signs off at both grades) and the fast grade's limits
were given with the requirements, the architecture and the repository at
release 2.2 to one reviewer who had no part in them. The reviewer worked by
reading and small calculations, and ran nothing. One run was made before the
review: release 2.2's testbench and RTL at 813.8 ps passed eleven of twelve
bench runs, and ``reset_smem`` failed. Each finding changed the plan as the
fix column says. The groundwork answers U1 to U3 and the speed job the rest.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - U1
     - serious
     - The testbench had a 1 ps time precision and a clock of half periods
       ``period / 2``, so 0.8138 ns gave 407 ps halves and an 814 ps clock
       against the bench's own 813.8 ps arithmetic. Edge k was predicted
       0.2k ps early, half a cycle by edge 2,035, and the ``reset_smem``
       sweep picked the wrong edges. And 8 x 813.8 = 6,510.4 ps is not
       5 x 1,302 ps, so the two clocks lined up only every 651 cycles.
     - A time precision that holds 406.9 ps halves. ``clk_smem`` is
       simulated at 8/5 of the ``clk_srch`` period at the fast grade
       (1,302.08 ps) and 7/5 at the base grade (1,302 ps). The sweep's
       pattern and phase steps follow from the periods, and the bench fails
       when the pattern does not close in simulator time.
     - The ``reset_smem`` failure at 813.8 ps on release 2.2's testbench,
       recorded first (runs/fast_baseline.rst), and the twelve runs passing
       at both grades under sign-off (``srch`` and ``srch_fast``) and with
       our simulator (tb/README.rst).
   * - U2
     - serious
     - A ``rst_smem_n`` fall reaches the control logic one ``clk_smem``
       edge and two ``clk_srch`` edges later, 1 to 3.4 cycles at 930 ps and
       1 to 3.6 at 813.8 ps. At the fast grade a fall 3.5 cycles before the
       group packet's last word, just after a ``clk_smem`` edge, reaches the
       control logic after that word, so the window closes and step 3 ends
       in error 4, while the interface promised error 4 in step 2 with the
       write held. The bench's fixed windows and sweep offsets never placed
       a fall in the band between the two grades' values.
     - The interface states every figure that follows the clock ratio from
       both periods, with each grade's value. The bench derives its windows
       from the periods, and its sweep adds falls inside the band.
     - ``reset_smem`` (its band and group packet parts) and ``make
       sweep-full`` at both grades, with falls inside the band
       (tb/README.rst), and the interface's windows per grade.
   * - U3
     - moderate
     - The floorplan check holds starting utilization to 52% within a
       point, and release 2.1 starts at 52.7%. A pipeline stage after the
       matched filter's correlation and one in the step-3 square take about
       54 um2 before a synthesis at a 12.5% shorter period grows any cell,
       so the check could fail a layout that fits the outline.
     - The outline stays. The groundwork records the starting utilization
       of the fast grade's synthesis, and release 3.0's bound is set from it
       before the speed work starts.
     - The floorplan check on the fast grade's baseline (runs/fast_baseline.rst);
       the bound itself is the speed job's.
   * - U4
     - minor
     - The plan charged the clock's insertion delay in full to every output.
       The constraints set every port delay from the mean clock arrival at
       the registers, so only a port register's offset from that mean and
       its clock-to-output count.
     - The plan says so.
     - Sign-off's port items at both grades, with the baseline's port
       slacks in runs/fast_baseline.rst.
