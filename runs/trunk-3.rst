trunk-3: trunks routed alone before the signal nets
====================================================

Development runs on this session's base flow at commit 3c1a414 with the new clock tree step (the trunk cells moved clear of
the rail via stacks), taken to global routing, then the trunk session of ``flow/trunk_route.tcl`` by hand on a copy of
``5_1_grt.odb`` at six threads. Each variant was judged on the trunk count of the session (the same 1 um bound as
``scripts/check_rules.tcl``) before any signal net was routed.

Cause
-----

What route-8 and trunk-2 left on the lower layers had three causes: trunk pins beside a rail via stack, pins of a trunk in the
same or a neighbouring global routing cell joined on Metal2 or Metal3, and detours off the guides. All three follow from
routing the trunks among the signal nets, late, with windows only around the pins of the trunks that failed.

Runs
----

.. code-block:: text

   tree stage, stack clearance            1,969 trunk cells; first form 319 moved, 68 stuck (pins on both sides of a stack,
                                          moved back and forth); pins taken together, 3 rounds: 388 moved, 0 beside a stack
   trunk session, windows in the pins'    attempt 1: 495 nets, 0 violations, 56 reach > 1 um
   cells and one cell around (ECO form)   attempt 2 (the 56, own windows only): 1 violation, 26 reach > 1 um
                                          attempt 3: 0 violations, 24 reach > 1 um (worst 73.7 um, a Metal3 run of a
                                          ping[3] SRAM clock trunk between windows; 19 joins of two pins 1 to 3 um apart)
   Metal1 to Metal3 blocked over the      198 pairs of overlapping windows separated; 201,507 obstructions
   whole die, windows separated           attempt 1: 495 nets, 0 violations, 4 reach > 1 um
                                          attempt 2: 4 nets, 0 violations, 1;  attempt 3: 1 net, 0 violations, 0
                                          281 s at six threads
   restored wires, check_rules.tcl        rule 1: 0 of 495 trunk nets leave Metal4 and Metal5 beyond pin access;
                                          wire on Metal2 84 um and Metal3 562 um before, all of it within 1 um of pins after

The 24 left by the first form were joins between windows that overlapped (the windows of all trunks of a session are open to
every trunk, and two pins closer than 1.9 um share one) and long Metal3 runs outside the blocked cells where the global router
had put the trunk's guides on Metal3. Blocking the whole die, which costs nothing while no signal net is routed, and cutting
overlapping windows apart to leave a 0.2 um wall removed both.

The check then failed on seven trunks' guides, not their wires: six pin guides in the east column of routing cells, which is
13.44 um wide because it takes the rest of the die, and one trunk (``clknet_0_u_buf.ping[3].u_sram.dout_clk``) whose global
route put 13 guides on Metal3 while its wires stay on Metal4 and Metal5. The check now measures a guide by the cells it spans,
and judges a trunk's guides only until it has wires.

A first detailed routing iteration with the 495 trunks held as special nets (scratch session at four threads, stopped after
iteration 0) read the database and routed without error: 19,211 violations after iteration 0, 3,768 mm of wire.

Not checked here: timing with the routed trunks, the full detailed route and the ECO stage; those are in the base flow's run.
