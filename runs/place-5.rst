place-5: placed timing met
==========================

Commit 6aafa9a, ``make place`` with four threads, after the decision counter's lower-half wrap was registered. Synthesis gave
125,679 cells, 64,764 of them logic without buffers and ties, 7,833 flops and 82 clock gates. The outline was unchanged (core
2,426.88 x 1,213.38 um, die 2,447.04 x 1,236.06 um), at 51.9% utilization at synthesis and 59.0% after placement. All 7,833 flops
are scan flops. The rule check found 9,347 padded cells with no pair too close, and no Metal5 shape on any of the 736 reserved
tracks. The flow and floorplan checks passed.

.. code-block:: text

   wns max 0.00
   tns max 0.00
   worst slack max 0.23
   Startpoint: u_score.lane[0].u_lane.cross8[0][6]
   Endpoint:   u_score.lane[0].u_lane.m9[0][9]

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack (ns)
     - TNS (ns)
     - Failing path group
   * - place-1
     - -0.57
     - -21.76
     - lane gain products, moment squares, pruning
   * - place-2
     - -0.85
     - -19.15
     - moment squares, pruning
   * - place-3
     - -1.98
     - -10.63
     - decision counter (push across the die)
   * - place-4
     - -1.21
     - -5.50
     - decision counter (carry between halves)
   * - place-5
     - +0.23
     - 0.00
     - none

The figures are at the slow corner in mode ``func`` with scan flops, clock gates, 5% derates and 0.22 ns uncertainty, ideal
clocks and placement parasitics. The clock tree, hold at the fast corner, mode ``shift`` with extracted parasitics, and routing
were not run.
