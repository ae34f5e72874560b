place-2: lane pipelined
=======================

Commit bb34650, ``make place`` with four threads, after the lane's gain products were split by byte and each product was given
its own gain register. Synthesis gave 122,176 cells, 62,868 of them logic without buffers and ties, and 7,356 flops. The outline
grew with the cell area to a core of 2,404.32 x 1,202.04 um (die 2,424.48 x 1,224.72 um), at 51.9% utilization at synthesis and
59.4% after placement.

.. code-block:: text

   wns max -0.85
   tns max -19.15
   Startpoint: u_prune.issue_a[1]
   Endpoint:   u_prune.u_mult.partial_high[24]

.. list-table::
   :header-rows: 1

   * - Path group
     - place-1 (ns)
     - place-2 (ns)
   * - lane gain products (``product5``, ``cross5``, ``m6``)
     - -0.57
     - met (one lane endpoint, ``m9``, within 0.05 ns)
   * - moment squares (``u_mom.square_s``)
     - -0.37
     - -0.54
   * - pruning multiplier and cumulant registers
     - -0.36
     - -0.85

The lane paths are closed. The remaining 51 failing endpoints are all in the moment and pruning units, whose RTL was not changed
in this run, so their paths moved with the new placement alone. The square stage starts at the parser's symbol register, whose
bits each drive many partial products, and the pruning multiplier's operand register fans out to all three partial-product
slices.

Fix that followed: the moment unit's input is registered in the unit and the pruning multiplier is split further (place-3).
