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
