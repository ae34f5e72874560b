synth-2: lane count from the reworked RTL
=========================================

Synthesis of commit 072e144 (ORFS, flat, ABC area script, its buffers removed before placement) with ``LANES`` = 2 and, by
``VERILOG_TOP_PARAMS``, ``LANES`` = 3 (``make count``):

.. list-table::
   :header-rows: 1

   * - LANES
     - All cells (9 SRAMs included)
     - Logic cells without buffers and ties
     - Flops
   * - 2
     - 117,970
     - 60,617
     - 6,480
   * - 3
     - 159,974
     - 77,599
     - 7,462

Neither count lies near the planned 31,000 cells. Two lanes lie nearest, so ``LANES`` stays at 2. A lane alone is about 13,700
cells, because it holds eight multipliers of 12 to 17 bits and its pipeline, so the planned size could not be reached with any
lane count without cutting function, and none was cut. The sign-off size bar (1.5 times the locked 62,000) holds with a margin
of 32,000 cells.
