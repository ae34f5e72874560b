eco-5: the ECO stage's estimates and leftover routing, on route-5's second pass
==============================================================================

Commit 3e0ec4e's ECO stage, run by hand as the second pass of route-5: input route-5's first-pass database
(``results/.../eco1/6_final.odb``) with its sign-off extraction (``build/signoff/eco1/parasitics``), eight threads, in a
scratch folder, with a ``route_leftover.txt`` naming the two nets of route-5's one Metal2 spacing (``net18846``,
``net21753``), as the first pass of 3e0ec4e would have left it. Then ``signoff run signoff/amc.toml --only
parasitics,electrical,slack`` and ``--only routing`` on the pass's database (``6_1_fill.odb``), with ``-D work`` and
``-D variant`` naming the scratch folder.

What changed against route-5's second pass
------------------------------------------

- The pass sets the placement estimate as the parasitics source after reading the extraction
  (``est::set_parasitics_src placement``), with the wire capacitance raised by a quarter. Route-5's second pass log has
  ``EST-0027 no estimated parasitics. Using wire load models.`` before each repair; this run has none.
- The nets that a routing call leaves in violation are routed again at the start of the next call, and the pass starts
  with the nets that the pass before it left.

Tool lines
----------

.. code-block:: text

   ECO route: 2 nets named in the violations that the last pass left
   ECO: 6 drivers buffered
   [INFO RSZ-0038] Inserted 35 buffers in 37 nets.          (route-5's second pass: 12 buffers in 40 nets)
   ECO: 50 cells new or resized, 74 nets to route again
   ECO route repair: 2 of 2 nets named in violations left before are routed again
   ECO route repair, attempt 1: 76 nets to route, 191 routed and copied back, 23 violations
   ECO round 1: 5 antenna nets, 0 cells beside padded cells, 0 open nets (), 0 routing violations left
   ECO round 2: 0 antenna nets, 0 cells beside padded cells, 0 open nets (), 0 routing violations left
   ECO: 0 routing violations, 0 nets without wires

   PASS  parasitics   3 of 3 items passed
   PASS  slack        30 of 30 items passed
   figures: period_ns=7.3 setup_slack_ns=0.1456 hold_slack_ns=0.033707
   SIGNOFF PARTIAL amc (not signed off): 3 passed          (parasitics, electrical, slack)
   SIGNOFF PARTIAL amc (not signed off): 1 passed          (routing)

Result
------

With estimates, the design repair buffered the long nets that it made (35 buffers against 12), and the capacitance pin of
route-5 (``fanout25298`` at 366 fF) is gone: electrical passes at every corner. The two nets of the Metal2 spacing were
routed again and the routing check passes. Setup (+0.146 ns) and hold (+0.034 ns) are as on route-5. DRC, LVS and the
other checks were not run on this database; it is a test of the two changes, not a build. The full build with them is
route-6.
