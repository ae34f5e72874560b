route-7: skew balancing and trunk routing through a full build (development run)
===============================================================================

A development build, made in steps, not from a clean checkout:

- Base flow: a copy of route-5's work area up to placement (route-5 and route-6 share it bit for bit), then ``make final
  WORK=...`` at six threads with the clock tree of commit a011078 (``flow/clock_skew.tcl`` and the reordered
  ``flow/post_cts.tcl``), run niced beside route-6. The clock tree and global routing are those of run cts-1. a3bfe43's
  ``clock_skew.tcl``, which only merges two loops and gives the same result, was copied in afterwards with the stage stamp
  touched, so that the stage was not redone.
- ECO stage: ``make eco WORK=... NUM_CORES=8`` at commit 3a2c2fb (trunk routing on in the first pass) with the extraction
  folder emptied first (6446aee). Its first start read an older database's SPEF files left in the extraction folder by a
  refused sign-off run, stopped on GRT-0703 after a repair from -2.45 ns, and led to that fix.

Base flow
---------

.. code-block:: text

   tree stage      core_clk registers 2.217 to 2.497 ns (skew 0.280 ns), worst clock slew 0.230 ns, fanout 8
   detailed route  3,891,308 um, 525,375 vias, 0 violations          (route-6: 3,878,876 um, 525,338 vias)
   flow's final report (post-route extraction)
     func  slow setup -0.667 ns (tns -0.724), hold +0.092;  fast setup +2.026, hold -0.099 ns
     (route-6: slow setup -0.609, hold +0.175; fast hold +0.034)

ECO stage, first pass
---------------------

.. code-block:: text

   ECO: 22 drivers buffered; 24 hold buffers; worst slack max 0.11, min 0.03
   ECO: 139 cells new or resized, 256 nets to route again
   repair routing: 601 nets, 59 violations, then 8, 1, 1, 0
   ECO route trunks: 337 trunk nets leave Metal4 and Metal5 beyond pin access
   ECO route: 13840 routing cells around trunk pins blocked on Metal1 to Metal3 by 61479 obstructions
   ECO route: 736 Metal5 obstructions widened by 0.21 um for the trunks
   trunks, attempt 1: 337 nets, 1669 violations;  attempt 2: 681 nets, 104;  attempt 3: 151 nets, 31
   trunks, attempt 4: 44 nets, 8;  attempt 5 (last): 13 nets freed, 43 routed, 7 violations
   ECO route trunks: 300 of 337 trunk nets routed again still leave Metal4 and Metal5 beyond pin access
   ECO round 1: 35 antenna nets, 7 cells beside padded cells, 0 open nets (), 7 routing violations left
   Error: eco.tcl, 303 wrong # args: should be "set varName ?newValue?"

Result
------

The run stopped in the first ECO pass, so it has no sign-off.

- Skew: the balanced tree routed without violation, with 0.3% more wire and 37 more vias; the flow's extraction
  reads setup 0.06 ns and fast-corner hold 0.13 ns worse than route-6's base before the ECO stage, whose first pass then
  repaired hold with 24 buffers and setup to +0.11 ns on its estimates. Sign-off figures for the balanced tree are still
  missing.
- Trunks: with the reserved Metal5 tracks blocked 0.21 um wider on each side (the fix for eco-6's Metal5 spacing), the
  trunks' first attempt left 1,669 violations against eco-6's 268, and 300 of 337 rerouted trunks still leave Metal4 and
  Metal5 (eco-6: 55 of 343). The wider obstructions take the Metal5 tracks next to each reserved one from the trunks, which
  then detour below Metal4. Blocking only the tracks' ends of vias, or holding the trunks to the rule's spacing another way,
  is the next thing to try; the call stays off by default.
- The Tcl error came in round 1, in the antenna repair step that follows the trunk call (line 303 of the run's
  ``eco.tcl``: the report after ``repair_antennas``, whose diodes on 35 nets came from the rerouted trunks). The same step
  ran without error on route-6 and in eco-6. Its cause was not found in this session; it is listed here as an open fault of
  the trunk-routing path.
