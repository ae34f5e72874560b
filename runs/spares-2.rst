spares-2: the spare stage through the flow, with release 1.2's counters in the RTL
==================================================================================

A clone of main with the status counters in the RTL and the spare stage of spares-1 (POST_GLOBAL_PLACE_TCL now runs
``flow/global_place.tcl``: the scan stitching, then ``flow/spares.tcl``), built with ``make eco NUM_CORES=8`` in
``/var/cache/amc/dev13a``. The run stopped three times on the spares and was restarted from the stage that changed. It
was then judged at global routing before the release build started, and carried on through the ECO stage.

Stops
-----

1. ``make place`` failed ``check_flow.tcl`` on 91 unclocked register pins, the spare flops' tied clocks. The flow,
   floorplan and size checks now count spares apart (spares-1), and the stage went on from the placed database.
2. The tree stage stopped in the clock report (``STA-2204 get_property is not an object``) on the spare flops, whose clock
   pins lie on tie nets. ``flow/clock_report.tcl`` now leaves out a clock pin on a spare tie net.
3. The tree stage then ended at -1.194 ns (placement parasitics), 0.95 ns worse than route-12's, and global routing's
   repair stood at -0.835 ns after 1,474 iterations, when we stopped it. The worst path ran through 45 ``rebuffer`` cells
   in a row on one lane net (5.5 ns), which the repair after the tree had strung at iterations 250 to 340 while its own
   estimate stood at +0.08 ns. The repair after the tree now sizes, swaps pins and removes buffers only, and repairs hold
   after it, as the repair after placement already does (``flow/post_cts.tcl``).

With that change the tree stage read -0.455 ns and the chain was gone. The worst path is then a lane multiplier's adder
(``u_score.lane[0].u_lane.product8[1][7]`` to ``m9[1][19]``), the same kind of path that binds in route-12.

At global routing
-----------------

.. code-block:: text

   Total wirelength: 5238216 um                      (route-12: 5170226 um)
   Total overflow 0 on every layer
   repair at global routing: -0.914 ns at the start, -0.275 ns after 2,400 iterations   (route-12: -1.139, -0.107)
   func slow setup wns -0.016 tns -0.084 hold wns 0.135   (placement parasitics; route-12: +0.300, hold 0.162)
   shift slow setup wns 2.944

Overflow was nil and setup within 0.02 ns of met on the flow's own report, so the release build (route-13) was started
from the clean checkout while this run went on.

Base database and the name clash
--------------------------------

.. code-block:: text

   Decap: 14234 sg13g2_decap_8, 3986 sg13g2_decap_4, 576.2 pF        (route-12: 14240, 4190, 580.1 pF)
   Trunks: 461 trunk nets, 0 reach more than 1 um past their pins off Metal4 and Metal5
   func slow setup wns -0.199 tns -0.631, fast hold wns 0.007        (route-12's base: -0.581, hold 0.027)

A sign-off run on the base database (``--only equiv,rtl,structure,crossings,size``) failed the first four: Yosys refused
the final netlist (``Cannot add cell `\spare_00_tie_0' because a signal with the same name was already created``), and
the flow's own timing reports warned ``STA-1652 ... pin spare_50_tie_2:55 not found`` on every tie net, since a SPEF node
name (net:index) of a net named like its tie cell reads as a pin of that cell. The tie nets are now named
``spare_<cluster>_tie_<index>_net``, a Yosys read of the renamed spares-1 database passed, and route-13 was started again
from that commit. This run kept its old names, so its sign-off was not run.

ECO stage
---------

.. code-block:: text

   ECO: 157 registers far from their leaf buffer moved to a nearer leaf net      (route-12: 133)
   ECO: 9 drivers buffered                                                       (route-12: 21)
   first pass, setup repair: -0.533 ns at the start, +0.082 ns estimated, 88 buffers inserted
   ECO round 1: 113 antenna nets ... ECO: 2 antenna nets left after 5 rounds (FLW-0935)
   second pass, setup repair: -0.957 ns at the start, -0.989 ns at the end (u_score.lane[0].u_lane.m9[1][10])

The second pass could not repair what the first had left, a chain of rebuffer cells that the first pass's own setup repair
had strung (run eco-9). We stopped the run there and the release build route-13 with it, since route-13's base database
equals this run's (the same setup and hold figures at every stage, -0.199 ns and +0.007 ns at its base). The first pass
also left two antenna nets after its five rounds, against none in route-12's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12 (release 1.2, base)
     - spares-2
   * - Logic cells and inverters, placed database (``check_size.tcl``)
     - 64,969 (release 1.1's RTL)
     - 65,439, with 1,001 spare cells and 273 tie cells apart
   * - Placed utilization (``check_floorplan.tcl``)
     - 0.598
     - 0.603
   * - Tree stage, ``func`` slow setup (placement parasitics)
     - -0.247 ns
     - -0.455 ns
   * - Global routing: overflow, wire length, setup (flow report)
     - 0, 5,170,226 um, +0.300 ns
     - 0, 5,238,216 um, -0.016 ns
   * - Decap cells before detailed routing
     - 18,430 cells, 580.1 pF
     - 18,220 cells, 576.2 pF
   * - Trunk nets
     - 495
     - 461
   * - Base database, ``func`` slow setup and fast hold (flow report)
     - -0.581 ns, +0.027 ns
     - -0.199 ns, +0.007 ns

Not run here: the sign-off command on the ECO stage's database, the own checks on it, idle and busy power, and the clock
skew on the final database.
