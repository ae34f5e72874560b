route-13: release 1.3 candidate, base from a clean checkout, ECO stage again at 9eb216e
========================================================================================

The release build of release 1.3 was started three times by cloning main afresh into an empty folder and running ``make
signoff NUM_CORES=8`` with an empty HOME:

1. At 18b38ef (19:40 UTC), stopped at 20:22 in detailed routing, since spares-2 had shown that the tie nets' names clash
   with their tie cells' in the netlist and the extraction (fixed at 1257aca).
2. At 1257aca (20:24 UTC). Its base database was built in one piece, and it was stopped at 22:00 in the ECO stage's first
   pass, since spares-2, whose base database equals this one (the same slack at every stage), had shown that pass string a
   chain of rebuffer cells and leave -0.96 ns (run eco-9).
3. At 9eb216e (22:27 UTC), in the same work area: the commit changes only ``flow/eco.tcl``, so ``make eco`` kept every base
   stage (``Nothing to be done`` for synth, floorplan, place and cts) and ran the ECO stage anew, followed by the sign-off
   run on ``signoff/amc.toml``, the own checks, the hand-off, the spare list, the power reports and the final clock report.

The third start is not a build in one piece from a clean checkout of 9eb216e, which stays open.

Stages
------

.. code-block:: text

   synthesis to global routing              20:24 to 20:51   (spares-2 and CI ran beside it)
   routing stage (decaps, trunks, signal)   20:51 to 21:36
   fill, finish, base GDS                   21:36 to 21:41
   ECO stage, again at 9eb216e              22:27 to ...     first pass 22:27 to about 23:55 (with its start's
                                                             extraction), second pass from about 23:55, still running
                                                             when this record was written

Damaged copies of the base database
-----------------------------------

Two inputs of ``tests/damage_rules.tcl`` were written from this run's base database (``6_final.odb``) and each was checked
with ``scripts/check_rules.tcl``. Each failed on its change alone:

.. code-block:: text

   spare-padding: FAIL: rule 2: spare_45_flop_0 and ANTENNA_159 are 0.0 um apart
                  rule 2: 9540 padded cells, 1 pairs too close
   spare-track:   FAIL: rule 3: patch of spare_45_tie_0_net at (1236.76, 616.04) (1237.16, 616.24) is within 0.21 um
                  of the reserved track at 616.14
                  rule 3: 83729 routed nets, 127203 patches read on all layers, 1 shapes too close to a reserved track

ECO stage at 9eb216e
--------------------

.. code-block:: text

   ECO: 157 registers far from their leaf buffer moved to a nearer leaf net
   ECO: 9 drivers buffered
   [INFO RSZ-0040] Inserted 88 buffers.
   ECO: 74 chained rebuffer cells removed
   worst slack max 0.04
   worst slack min 0.03
   ECO: 18307 cells new or resized, 383 nets to route again
   ECO round 1: 113 antenna nets, 0 cells beside padded cells, 0 open nets (), 1 routing violations left

   ECO round 2: 13 antenna nets ... ECO round 5: 2 antenna nets, 0 open nets, 0 routing violations left
   [WARNING FLW-0935] ECO: 2 antenna nets left after 5 rounds (eco_antennas.txt)

   second pass, on the first pass's routed database with its sign-off extraction:
   ECO: 2 registers far from their leaf buffer moved to a nearer leaf net
          0* | ... |   -0.188 | ... | u_mom.acc_tag\[5\]$_DFF_P_/D
   ECO: 0 chained rebuffer cells removed
       final | ... |    0.105 | ... | u_mom.acc_q4_high\[20\]$_SDFF_PP0
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   worst slack max 0.11
   worst slack min 0.03

The first pass's figures before routing equal eco-9's last variant. With the chains removed, the routed first pass reads
-0.188 ns at the second pass's start, against -0.957 ns in spares-2 with the chains, and the worst endpoint has moved from
the lane adder to the moment unit. The second pass then repaired it to +0.105 ns before its own routing, as in route-12
(+0.072 and +0.102 ns). The first pass left two antenna nets after its five rounds, for the second pass's rounds.

Not run when this record was written: the rest of the second pass, the sign-off run, the own checks, the hand-off and spare
list, the power reports and the final clock report. The run ends with the session, so these figures stand unchecked by
sign-off.
