trunk-2: the fixed trunk call through the ECO stage of route-8's base
=====================================================================

A development run, not a clean checkout: ``make -o final eco WORK=... NUM_CORES=8 ECO_TRUNKS=1`` at commit dedf8ce's flow
files, on a copy of route-7's base work area, whose ``6_final.def`` is route-8's bit for bit (md5 4abc0cec...). Both ECO
passes ran as ``make signoff`` would run them with ``ECO_TRUNKS=1``; the trunk call runs in the first pass only, so that the
second repairs with the extraction of the rerouted trunks. Then ``scripts/check_rules.tcl`` and ``signoff run
signoff/amc.toml --only routing,antenna,slack,electrical,parasitics`` on each pass's database. Started at 13:47, beside
route-8's sign-off and the release run.

Pass 1 (13:48 to 15:04)
-----------------------

.. code-block:: text

   repair as in route-8 (same cells, same repair routing: 59 violations, then 8, 1, 1, 0)
   trunks: 337 trunk nets leave Metal4 and Metal5 beyond pin access
   trunks, attempt 1: 337 nets, 229 violations and 53 against the windows' blockage
   trunks, attempt 2: 9 nets, 14 and 8;  attempts 3 and 4: 5 nets, 10 and 3
   trunks, attempt 5 (last): 5 nets, 30 routed with the nets beside the violations, 98 violations and 253 against the blockage
   trunks: 65 of 337 still leave Metal4 and Metal5
   round 1: 25 antenna nets, 7 cells moved, 199 of 202 nets named in the violations left routed again: 43, 4, 0
   rounds 2 and 3: 3 and 1 antenna nets; round 4 clean; 0 routing violations, 0 nets without wires

   check_rules.tcl   rule 1: 70 of 495 trunk nets leave Metal4 and Metal5 beyond pin access (route-8: 337), 4 of them with
                     guides off those layers; farthest 313.7 um (amc_clock_split_26_net); rule 2: 0 pairs; rule 3: 0 shapes
                     (123,847 patches read)
   sign-off (part)   PASS routing (0 opens, 0 violations, 0 shorts), antenna, parasitics
                     FAIL slack: hold func and shift, fast: -0.065 ns, 23 endpoints (u_prune.best_distance[28] to
                          u_score.res_dist_a[28]); setup +0.029 ns
                     FAIL electrical: slew, slow: 1 pin (u_cfg.u_table.u_macro/A_DIN[4] 0.620 ns, limit 0.595)

The routing faults of eco-6 and eco-7 are gone: no short, spacing or open at sign-off after the trunk call. The hold and slew
misses are what the second pass is for: the rerouted trunks change clock arrivals after the first pass's repair.

The last trunk attempt shows a weakness: on its final attempt the routing session also routes the held nets beside the
violations that are left (the spots), and with the windows' blockage in place those signal nets lose their pins (253
violations against the blockage). Round 1 routed the nets named in the real violations again and ended clean, but the spots
should not be released while trunks route through windows.

Pass 2
------

.. code-block:: text

   repair: 4 slew and 3 fanout violations, 9 buffers in 15 nets, 1 removed, 3 for setup, 1 resized;
           33 hold endpoints, 35 hold buffers; 98 nets to route: 19 violations, then 2, 3, ..., 0
   rounds: 3 antenna nets, then 1, then clean; 0 routing violations, 0 nets without wires
   GDS and netlist written at 15:24

   check_rules.tcl   rule 1: 70 of 495 trunk nets leave Metal4 and Metal5 beyond pin access (4 with guides off them);
                     rule 2: 0 pairs; rule 3: 0 shapes too close (123,894 patches read)
   sign-off (part)   PASS routing, antenna, parasitics, electrical, clocks (port skew core_clk 0.247 ns)
                     PASS slack: setup +0.106 ns (u_mom.square_i[0] to u_mom.a_stage3[21]), hold +0.037 ns (fast)
   clock_final.tcl   core_clk registers 2.123 to 2.785 ns (skew 0.662 ns; route-8 0.543), eq_clk 1.264 to 1.336

DRC, LVS, power, IR drop and the own checks other than the rules were not run on this database.

Result
------

With the trunk call's faults fixed, the ECO stage takes rule 1 from 337 to 70 trunks on route-8's base and leaves a database
that passes routing, antenna, parasitics, electrical, clocks and slack at sign-off, with rules 2 and 3 clean. It costs
register skew: the trunks' new Metal4 and Metal5 routes move the late registers by up to 0.12 ns (0.543 to 0.662 ns). The
call is now on by default (``ECO_TRUNKS ?= 1``), and the spots release that the last trunk attempt showed is switched off
while trunks route through windows (in ``flow/eco_route.tcl``, after this run). Neither change has been through a full
``make signoff`` yet.
