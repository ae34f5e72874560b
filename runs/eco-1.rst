eco-1: ECO on the routed database, not adopted
===============================================

Commit bf8b379, ``flow/eco.tcl`` at twelve threads on the base flow's routed database (run route-1), with the sign-off
extraction of route-1 for the slow and fast corners, then the flow's final report and GDS in the variant ``eco``, then
``signoff run signoff/amc.toml -j 10`` on it (stopped during the DRC deck).

Two attempts before it failed in the tool. The first stopped at ``detailed_route -bottom_routing_layer`` (DRT-0509, the
option is gone; layers come from ``set_routing_layers``). The second stopped at the incremental global route:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_1_u_mom.gated_clk
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The third attempt held the clock-tree cells in place, let the incremental global route end with congestion, and stopped
after detailed routing, at the second detailed route that follows antenna repair:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [ERROR DRT-0352] Input route guides are congested.

The run recorded here has no antenna repair after detailed routing. Repair found 21 slew, 28 fanout and 34 capacitance
misses (187 buffers in 81 nets, with ``scan_mode`` released from case analysis), 40 setup endpoints (44 cells upsized, 20
pin swaps, worst slack left -0.070 ns with the sign-off extraction) and 46 hold endpoints (46 hold buffers). 2,549 nets
were rerouted, and detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - eco-1
   * - setup, func, slow (ns)
     - -0.835 (27 endpoints)
     - -24.443 (383 endpoints)
   * - hold, func, fast (ns)
     - -0.020 (2 endpoints)
     - -0.088 (7 endpoints)
   * - nets with no or partial parasitics
     - 0
     - 46
   * - antenna violations (nets)
     - 0
     - 60
   * - slew over the limit, func, slow (pins)
     - 827
     - 153
   * - clock slew over 150 ps, typ (pins)
     - 33
     - 22
   * - gate-level bench, both netlists
     - fails from some starts
     - passes (bench fixed)
   * - crossings
     - 2,768 unlisted
     - passes

Diagnosis: 46 nets, most of them clock nets (``delaynet_63_core_clk``, ``clknet_leaf_0_eq_clk`` among them), came out of
the ECO without a complete route, and their unloaded drivers give the -24 ns paths. They are nets whose pins changed and
whose wires were destroyed, which the incremental global route then left congested, and the detailed router's violation
count does not show an open. Without antenna repair after routing, 60 nets break the antenna rule.

The ECO database is not adopted: the sign-off configuration judges the base flow's database (variant ``base``). The next
ECO must route the changed clock nets again before the signal nets, check for open nets before it writes the database, and
repair antennas with a fresh global route.
