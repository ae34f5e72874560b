trunk-1: where rule 1 fails, and trunks routed through pin windows
==================================================================

Experiments on route-5's ECO database (``results/.../eco/6_final.odb``), in scratch sessions at three threads, with a copy
of ``flow/eco_route.tcl`` that has two additions (not in the repository): Metal1 to Metal3 obstructions around the routed
trunks' pins, and a count of each routed trunk's reach past its pins off Metal4 and Metal5 with the same 1 um bound as
``scripts/check_rules.tcl``. Nothing of this is in the flow yet.

Cause
-----

Rule 1 fails on 343 of route-5's 495 trunk nets. The check's lines name wires and vias on Metal2 and Metal3 reaching 3 to 26
um past the pins; the nets' global routes are clean (guides off Metal4 and Metal5 only in the routing cells of the pins, 7.2
um square). Decoding three of them shows why: where two or more pins of a trunk share a routing cell or lie in neighbouring
ones, the detailed router joins them on Metal2 or Metal3 inside those cells (``delaynet_51_core_clk``: two buffers 12 um apart
joined on Metal2 alone; ``amc_clock_split_30_net``: a 32 um Metal3 run between two pin cells). The guides allow it, since
every pin needs Metal1 to Metal3 in its cell to reach Metal4, and the router has no layer bound of its own for clock nets
(the block's clock layer range is read by the global router only).

Run 1: trunks alone, through windows
------------------------------------

All 495 trunks lost their wires; every other net was held as fixed shapes (as in the ECO stage's routing session). In the
pins' routing cells and one cell around them, Metal1 to Metal3 were blocked except within 0.95 um of each trunk pin (16,661
cells, 76,803 obstructions). Ten router iterations on the base guides:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2490.      (iteration 0; then 674, 589, 411, 375, 347, 334, 309, 297, 292)
   [INFO DRT-0199]   Number of violations = 275.
   Total wire length on LAYER Metal2 = 242 um, Metal3 = 1187 um (iteration 0, all 495 trunks)
   ECO route: 71 of 495 routed nets reach more than 1 um past their pins off Metal4 and Metal5; worst 176.965 um
   (amc_clock_split_3_net)

Run 2: signal nets around the held trunks
-----------------------------------------

Run 1's trunk wiring copied into the database and held; the 127 signal nets that run 1's violations name lost their wires and
were routed again, without windows (87 violations named only trunks, which stayed held):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 320.       (iteration 0; then 130, 118, 38, 30, 30, 30, 24, 24)
   Metal Spacing on Metal2 22, on Metal3 1; Short on Metal2 1

Result
------

Windows take the trunks that leave Metal4 and Metal5 beyond pin access from 343 to 71 (the rest detour off their guides,
one by 177 um), and routing the signal nets around the held trunks takes the violations from 275 to 24, all on Metal2 and
Metal3. Neither is clean. What follows from it: a routing call in the ECO stage for the trunks that fail rule 1, with windows,
then the stage's usual attempts for the signal nets that its violations name, with the trunks held; and a look at the 71
detours (windows one routing cell wider, or the failing trunks again with their detours blocked).
