Runs
====

Each row is one run of the flow on the full design (``ROWS = 2``, twelve SRAMs). Timing is at the slow corner with 5% derates and 3% setup uncertainty, with estimated wires and ideal clocks before the clock tree. Hold is shown unrepaired, since hold repair follows the clock tree. Overflow and DRC columns stay empty until global and detailed routing exist.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Die (um)
     - WNS at 8.3333 ns
     - TNS at 8.3333 ns
     - WNS at 8.0128 ns
     - Hold WNS
     - Overflow
     - DRC
     - Standard-cell area
     - Utilization
   * - trial-place-1
     - 0a43d0d (outline 2148 x 1790)
     - detailed placement
     - 2148 x 1790
     - -0.087 ns
     - -0.52 ns
     - -0.398 ns
     - -0.58 ns
     - not routed
     - not routed
     - 0.998 mm2
     - 64.3%
   * - trial-place-2
     - 0a43d0d
     - detailed placement
     - 2370 x 1975
     - -0.055 ns
     - -0.315 ns
     - -0.367 ns
     - -0.556 ns
     - not routed
     - not routed
     - 0.998 mm2
     - 52.7%

Synthesis of both sizes, standard cells without the synthesis buffers and ties that the floorplan stage removes:

.. list-table::
   :header-rows: 1

   * - ``ROWS``
     - Cells
     - Flip-flops
     - Clock gates
     - Area
   * - 2
     - 56,057
     - 6,522
     - 28
     - 0.798 mm2
   * - 3
     - 79,382
     - 8,609
     - 31
     - 1.073 mm2

``ROWS = 2`` comes nearest the 31,000-cell estimate of the partition hand-off sheet and is the delivered size. Both counts are above the estimate. Each row with its energy unit is about 20,000 cells, most of them the 64 accumulators of 20 bits and their adders that the specification calls for.

The record of the trial runs is in ``trial_netlist.rst``.
