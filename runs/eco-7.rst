eco-7: why the trunk call left shorts, and what it now routes again
===================================================================

Runs of one ECO pass with the trunk call on (``AMC_ECO_TRUNKS=1``), by hand, at three threads, in a scratch folder. Input:
route-6's signed-off ECO database (``eco/6_final.odb``) with signoff-6's extraction, the same input in every try. Each try
copied the working tree's ``flow/`` and ``scripts/`` first. After the last complete try, ``scripts/check_rules.tcl`` and
``signoff run signoff/amc.toml --only routing,antenna,slack,electrical,parasitics`` read its database.

Cause of eco-6's shorts
-----------------------

eco-6's three Metal4 shorts with the supply (``VDD`` and ``amc_clock_split_20_net`` at 969.88, 227.10 um, and two with
``VSS``) lie where a trunk's Metal4 wire runs against a rail stack's Metal4 landing (``amc_rail_via3`` and ``amc_rail_via4``
under a TopMetal1 strap); the trunk's edge touches the stack's at x = 969.880 um. The routing session saw the supply's shapes:
a DEF written from the database and read back holds the same Metal4 supply shapes (3,833 wires and 12,866 via shapes on
``VDD``), and the trunks' first attempt reported every one of these shorts and both Metal5 spacings to the reserved tracks'
blockage (``route_trunks_1/drc.rpt``). They stayed because the call held every trunk from its second attempt on and released
only nets that were not held: a violation between a held trunk and the supply or a blockage names no net that can move, so
no later attempt routed it, and the router, which checks only around the nets that it routes, did not report it again. The
stage's own count then read zero.

This also answers route-7: the wider Metal5 blockage added for the trunks (3a2c2fb) rested on the belief that the router keeps
only the layer's spacing to a blockage; the report shows it finds the violation, and the hold policy kept it. The widening is
taken out again.

Tries
-----

.. code-block:: text

   try 1  trunks released with the signal nets and routed through windows in every attempt (stopped in attempt 3)
          trunks, attempt 1: 343 nets, 268 violations; attempt 2: 201 nets, 1,374 violations
          (attempt 2's report: 414 + 334 + 117 + 61 violations of signal pins against the windows' blockage)
   try 2  trunks and signal nets in separate attempts; a trunk routed again only where its violation names no net
          that can move (stopped in the repair call: the report's escaped names, u_parser.word_q\[22\], were looked up
          unescaped and three nets were not routed again)
   try 3  as try 2 with the names looked up as the database holds them (complete, 1 h 17 min)
          repair routing: 51 nets, 9 violations, then 1, 2, 1
          trunks, attempt 1: 343 nets, 207 violations and 61 against the windows' blockage
          trunks, attempt 2: 8 nets, 30;  attempt 3: 7 nets, 7;  attempt 4: 5 nets, 6;  attempt 5 (last): 57 of 343
          trunks still leave Metal4 and Metal5
          round 1: 6 antenna nets, 60 violations left, 39 nets routed again: ... 0;  round 3 clean
          ECO: 0 routing violations, 0 nets without wires

   try 3, check_rules.tcl   rule 1: 58 of 495 trunk nets leave Metal4 and Metal5 beyond pin access (route-6: 343);
                            rule 2: 0 pairs; rule 3: 0 shapes too close to a reserved track (123,858 patches read)
   try 3, sign-off          PASS antenna, parasitics, electrical; PASS slack (setup +0.146 ns, hold +0.015 ns)
                            FAIL routing: 157 violations, all between trunks and signal nets (52 shorts; Metal4
                            spacing 57, Metal3 short 39, Metal4 short 25, Metal2 short 21, Metal2 spacing 13, ...)

Diagnosis
---------

- Try 1: the windows' blockage stands on Metal1 to Metal3 in every routing cell around a trunk pin. Signal nets routed in the
  same attempt lose their pins there, so trunks and signal nets cannot route together.
- Try 3: the trunk attempts 2 to 5 routed only the trunks whose violations named nothing else, and the 202 violations between
  trunks and signal nets that attempt 1 had reported waited for an attempt that never came: the call's leftover list was
  taken from the last attempt's report only. The next call did not know them, and the router, checking only around the nets
  it routes, did not find them again. The last four trunk attempts' violations were trunks against ``VSS`` beside rail
  stacks, where a pin window leaves no legal way up to Metal4.
- The rule figure and the clean rules 2 and 3 show that the windows do what they are for once the trunks can be routed
  again; the Metal5 blockage at its normal width gave no spacing to the reserved tracks.

Fix (in ``flow/eco_wiring.tcl``)
--------------------------------

- Violations are read one by one. A violation that names a net that is not held routes that net again; one that names only
  held trunks (against the supply, a blockage or another trunk) routes those trunks again, through their windows, while the
  trunk call runs. Violations against the windows' blockage on Metal1 to Metal3 exist only in the routing session and are
  counted apart.
- While trunks route alone, the signal nets that other violations name wait in a list, join the next attempt that routes
  signal nets, and go into the call's leftover list if the call ends first, so that the next call routes them.
- A trunk that the call's last attempt leaves in a violation is no longer held, so that the later calls route it again
  without windows: rule 1 may fail on it, but no violation stays.

The fixed call has been started on a full build (run trunk-2); see that record for its outcome.
