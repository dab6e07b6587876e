Runs
====

Each row is one run of the flow on the full design. Slack is setup at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs and the
30 ps uncertainty, estimated from placement parasitics until the design is
routed. Hold, overflow and DRC columns stay empty until the stages that
measure them exist. Area is the core area. The record names the page that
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
