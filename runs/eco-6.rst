eco-6: trunks routed again through pin windows in the ECO stage
===============================================================

The ECO stage's trunk routing call (``amc_route_trunks`` in ``flow/eco_wiring.tcl``, windows in ``flow/eco_route.tcl``), run
by hand as one more ECO pass: input run eco-5's database (route-5's second pass with 3e0ec4e's changes) with its sign-off
extraction, three threads, in a scratch folder. The working tree was that of commit 3a2c2fb without the wider Metal5
obstructions, which were added after this run. Then ``scripts/check_rules.tcl`` and ``signoff run signoff/amc.toml --only
routing,antenna,slack,electrical,parasitics`` on the pass's database.

Tool lines
----------

.. code-block:: text

   ECO: 12 cells new or resized, 5 nets to route again
   ECO route repair, attempt 1: 5 nets to route, 12 routed and copied back, 0 violations
   ECO route trunks: 343 trunk nets leave Metal4 and Metal5 beyond pin access
   ECO route: 14007 routing cells around trunk pins blocked on Metal1 to Metal3 by 62109 obstructions
   ECO route trunks, attempt 1: 343 nets to route, 343 routed and copied back, 268 violations
   ECO route trunks, attempt 2: 117 nets to route, 117 routed and copied back, 26 violations
   ECO route trunks, attempt 3: 40 nets to route, 40 routed and copied back, 6 violations
   ECO route trunks, attempt 4: 8 nets to route, 8 routed and copied back, 2 violations
   ECO route trunks, attempt 5: 3 nets to route, 7 routed and copied back, 3 violations
   ECO route trunks: 55 of 343 trunk nets routed again still leave Metal4 and Metal5 beyond pin access
   ECO round 1: 3 antenna nets ... 3 routing violations left;  round 2: clean
   ECO: 0 routing violations, 0 nets without wires

   check_rules: rule 1: 58 of 495 trunk nets leave Metal4 and Metal5 beyond pin access (route-5 and route-6: 343)
                rule 2: 9436 padded cells, 0 pairs too close
                rule 3: 6 shapes too close to a reserved track (vias and wires of delaynet_1_core_clk and
                        clknet_0_u_ingress.slot[1].gated_clk, within 0.42 um)

   PASS  antenna, electrical, parasitics
   FAIL  slack    hold func and shift, fast: -0.005464 ns, 2 endpoints (u_prune.best_distance[29] to u_score.res_dist_a[8]/SCD)
   FAIL  routing  Metal2 spacing 1 (u_cfg.capture_clk); Metal5 spacing 5 (trunks against the reserved tracks' obstructions);
                  Metal4 short 3 (VDD and amc_clock_split_20_net, VSS and clknet_0_u_prune.n42_clk, VSS and u_prune.quot_clk)

Diagnosis
---------

- Rule 1 falls from 343 to 58 trunks; the rest detour off their guides (up to 177 um).
- Rule 3: the router keeps only the layer's spacing (0.21 um) between a trunk's Metal5 via and a reserved track's obstruction,
  not the rule's 0.42 um. The session now widens the Metal5 obstructions by the difference while trunks route (3a2c2fb); that
  version was started as a second try on the same input and stopped during its trunk attempt, since run route-7 runs the
  same code on a full build.
- Hold: the rerouted trunks change clock arrivals after the pass's own repair. The flow runs the call in the first pass only,
  so that the second repairs with the new trunks' extraction.
- The three Metal4 shorts with the supply and the Metal2 spacing were not counted by the routing session, which reported 0
  violations at the end; their cause is not found yet. Until it is, the call is off by default (``ECO_TRUNKS=1`` turns it on).
