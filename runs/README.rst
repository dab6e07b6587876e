Runs
====

Each row is one run of the flow on the full design. Slack is setup at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs and the
30 ps uncertainty, estimated from placement parasitics until the design is
routed, and from the sign-off run's extraction after that. Hold is the worst
of both modes and all corners. Overflow is global routing's, DRC the sign-off
deck's count beyond the rules that stock ASAP7 blocks break too. Area is the core area. The record names the page that
explains the run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - HYPOTHESES
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - core (um²)
     - record
   * - first synthesis
     - b4584f3
     - 16
     - global placement
     - 73,551
     - -4.3
     - -7.9
     -
     -
     -
     - 35,925
     - first_synthesis.rst
   * - sizing synthesis
     - b4584f3
     - 8
     - synthesis
     - 49,863
     -
     -
     -
     -
     -
     -
     - first_synthesis.rst
   * - placed at 8 hypotheses
     - 94f6974
     - 8
     - global placement
     - 52,051
     - 17.1
     - 0.0
     -
     -
     -
     - 28,961
     - placed_h8.rst
   * - fenced slice
     - 670ba54
     - 8
     - global placement
     - 51,879
     - 9.3
     - 0.0
     -
     -
     -
     - 28,846
     - slice_fence.rst
   * - first routed, sign-off
     - 419da02
     - 8
     - GDS, sign-off
     - 55,092
     - 55.4
     - 0.0
     - -38.8
     - 0
     - 0
     - 28,808
     - first_routed.rst
   * - SRAMs clocked, sign-off
     - 71b63cf
     - 8
     - GDS, sign-off
     - 55,745
     - 15.6
     - 0.0
     - 11.8
     - 0
     - 0
     - 28,846
     - first_routed.rst
   * - sign-off pass
     - 157ad85
     - 8
     - GDS, SIGNOFF PASS
     - 55,745
     - 15.6
     - 0.0
     - 11.8
     - 0
     - 0
     - 28,846
     - signoff_pass.rst
   * - second review, sign-off
     - bab2ff4
     - 8
     - GDS, SIGNOFF PASS
     - 55,348
     - 23.4
     - 0.0
     - 13.0
     - 0
     - 0
     - 28,846
     - second_review.rst
   * - closure, clean checkout
     - 8ab09d1
     - 8
     - GDS, SIGNOFF PASS
     - 55,348
     - 23.4
     - 0.0
     - 13.0
     - 0
     - 0
     - 28,846
     - closure.rst
   * - release 1.0, clean checkout, release bars
     - 0a4bcac
     - 8
     - GDS, SIGNOFF PASS
     - 55,348
     - 23.4
     - 0.0
     - 13.0
     - 0
     - 0
     - 28,846
     - release.rst
   * - release 1.1, clean checkout, release bars: release 1.0's configuration
     - c70afaa
     - 8
     - GDS, SIGNOFF PASS
     - 55,348
     - 23.4
     - 0.0
     - 13.0
     - 0
     - 0
     - 28,846
     - release_1_1.rst
   * - release 1.1, clean checkout, release bars: ECO 1 on the release 1.0 database
     - c70afaa
     - 8
     - GDS, SIGNOFF PASS
     - 55,631
     - 23.4
     - 0.0
     - 13.0
     - 0
     - 0
     - 28,846
     - release_1_1.rst
   * - ECO 2 on the release 1.1 database, first layout (output port slack +110.3 ps)
     - baa8e21
     - 8
     - GDS, sign-off's layout checks
     - 55,652
     - 23.4
     - 0.0
     - 13.0
     - 0
     - 0
     - 28,846
     - eco2.rst
   * - ECO 2, make eco2-signoff with --record
     - 7fa136c
     - 8
     - GDS, SIGNOFF PASS
     - 55,652
     - 23.4
     - 0.0
     - 13.0
     - 0
     - 0
     - 28,846
     - eco2.rst
   * - release 1.2, clean checkout, release bars: release 1.0's configuration
     - 937ae0d
     - 8
     - GDS, SIGNOFF PASS
     - 55,348
     - 23.4
     - 0.0
     - 13.0
     - 0
     - 0
     - 28,846
     - release_1_2.rst
   * - release 1.2, clean checkout, release bars: ECO 1 on the release 1.0 database
     - 937ae0d
     - 8
     - GDS, SIGNOFF PASS
     - 55,631
     - 23.4
     - 0.0
     - 13.0
     - 0
     - 0
     - 28,846
     - release_1_2.rst
   * - release 1.2, clean checkout, release bars: ECO 2 on the release 1.1 database
     - 937ae0d
     - 8
     - GDS, SIGNOFF PASS
     - 55,652
     - 23.4
     - 0.0
     - 13.0
     - 0
     - 0
     - 28,846
     - release_1_2.rst
   * - release 2.0 baseline: release 1.2's RTL, first stop at global route
     - 91af8a0
     - 8
     - global route
     - 55,823
     - -94.5
     - -532.9
     -
     - 0
     -
     - 28,846
     - baseline_2_0.rst
   * - release 2.0 baseline: second setup repair round at global route
     - 0f7e9d1
     - 8
     - GDS, sign-off all but record
     - 55,827
     - 54.9
     - 0.0
     - 7.0
     - 0
     - 0
     - 28,846
     - baseline_2_0.rst
   * - first gated layout, 43 gates
     - f78eba3
     - 8
     - GDS, sign-off reached without a miss
     - 57,354
     - 16.4
     - 0.0
     - 12.4
     - 0
     - 0
     - 28,846
     - gated_layout.rst
   * - second gated layout, 48 gates, shift-mode hold missed
     - 0ec1ab0
     - 8
     - GDS, sign-off slack failed
     - 57,429
     - 34.7
     - 0.0
     - -4.3
     - 0
     -
     - 28,846
     - gated_layout.rst
   * - release 2.0 record run, 48 gates, shift-mode ECO round
     - fa278c2
     - 8
     - GDS, SIGNOFF PASS
     - 57,801
     - 55.8
     - 0.0
     - 12.7
     - 0
     - 0
     - 28,846
     - release_2_0.rst
   * - release 2.0, clean checkout, release bars
     - f64302a
     - 8
     - GDS, SIGNOFF PASS
     - 57,801
     - 55.8
     - 0.0
     - 12.7
     - 0
     - 0
     - 28,846
     - release_2_0.rst
   * - first spare layout, 58 islands, spares resized and moved (slack from the router's extraction)
     - ef98c72
     - 8
     - GDS, targets spare rows failed
     - 57,602 + 1,403 spares
     - 20.0
     - 0.0
     - 13.4
     - 0
     - 
     - 28,846
     - spare_layout.rst
   * - second spare layout, 71 islands, two spare flops moved
     - 7d02a11 without fixing
     - 8
     - GDS, sign-off all but record
     - 57,811 + 1,717 spares
     - 65.4
     - 0.0
     - 13.1
     - 0
     - 0
     - 28,846
     - spare_layout.rst
   * - release 2.1 record run, 71 islands, spares fixed
     - a48d092
     - 8
     - GDS, SIGNOFF PASS
     - 57,883 + 1,717 spares
     - 50.4
     - 0.0
     - 14.0
     - 0
     - 0
     - 28,846
     - release_2_1.rst
   * - release 2.1, clean checkout, release bars
     - a243393
     - 8
     - GDS, SIGNOFF PASS
     - 57,883 + 1,717 spares
     - 50.4
     - 0.0
     - 14.0
     - 0
     - 0
     - 28,846
     - release_2_1.rst
   * - ECO 3 record run, metal-only on release 2.1, 12 spares used
     - d8f5997
     - 8
     - metal ECO, SIGNOFF PASS
     - 57,883 + 1,717 spares
     - 50.4
     - 0.0
     - 14.0
     - 0
     - 0
     - 28,846
     - eco3.rst
   * - release 2.2, clean checkout, release bars, both configurations
     - 4278fa7
     - 8
     - metal ECO, SIGNOFF PASS (srch and srch_eco3)
     - 57,883 + 1,717 spares
     - 50.4
     - 0.0
     - 14.0
     - 0
     - 0
     - 28,846
     - release_2_2.rst
   * - main line at release 2.2's function, new layout at 930 ps, record run
     - faee08f
     - 8
     - GDS, SIGNOFF PASS (srch)
     - 57,959 + 1,643 spares
     - 11.3
     - 0.0
     - 11.1
     - 0
     - 0
     - 28,846
     - main_line_2_2.rst
   * - fast grade baseline, the same RTL and flow with the constraints at 813.8 ps
     - 4c56f5f
     - 8
     - GDS, SIGNOFF PASS (srch_fast)
     - 59,024 + 1,717 spares
     - 26.7
     - 0.0
     - 12.8
     - 0
     - 0
     - 28,846
     - fast_baseline.rst
   * - main line with the reset mends, new layout at 930 ps, record run
     - 524ab37
     - 8
     - GDS, SIGNOFF PASS (srch)
     - 58,144 + 1,693 spares
     - 31.3
     - 0.0
     - 11.7
     - 0
     - 0
     - 28,846
     - reset_fixes.rst
   * - fast grade baseline with the reset mends, new layout at 813.8 ps, record run
     - 524ab37
     - 8
     - GDS, SIGNOFF PASS (srch_fast)
     - 58,428 + 1,668 spares
     - 11.2
     - 0.0
     - 7.6
     - 0
     - 0
     - 28,846
     - reset_fixes.rst
