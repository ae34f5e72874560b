synth-1: first synthesis at full size
=====================================

The first full synthesis (ORFS, flat, ABC area script, commit 872e58f) of the complete RTL with two lanes gave 191,238 cells, of
which 97,562 were ABC buffers that the flow removes before placement. Without buffers and ties the netlist held 92,877 logic
cells and 7,685 flops, three times the planned 31,000 cells and at the 93,000 that the sign-off size check allows for a planned
size of 62,000.

A hierarchical count (yosys ``synth`` and ``abc`` to the typical library, per unit) showed where the area was:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``amc_lane`` (each of two)
     - 24,252
     - 1,289
   * - ``amc_moments``
     - 13,172
     - 1,145
   * - ``amc_prune``
     - 9,998
     - 1,126
   * - ``amc_buffer``
     - 2,001
     - 1,024
   * - ``amc_config``
     - 1,976
     - 622
   * - ``amc_decision``
     - 1,428
     - 476
   * - ``amc_ingress_cdc``
     - 951
     - 604

Cause: each lane formed nine full products per component (the position, four squares and four gain products), the moment unit
had a separate ``p*p`` multiplier and unfolded squares, and pruning kept every intermediate in its own register.

Fix: the same arithmetic with fewer partial products, and no change to any result. In the lane every ``e[j]`` is
``e[0] - 256*j``, so the four metrics follow from one squarer and two products per component. In the moment unit
``p^2 = a^2 + b^2``, so the two shared squares give both ``q4`` and ``x4``. Pruning runs a step program on one multiplier. The
bench and the unit testbenches compared every value with the previous RTL and the model. The counts after the rework are in
synth-2.
