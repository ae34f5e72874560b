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

The run's ECO stage stopped with the session at 00:05 in the second pass's routing. The next session ran the second pass again
from the first pass's saved database (``eco1/6_final.odb``) at 9eb216e with seven threads, 00:21 to 00:58, then the sign-off
run, the own checks and the hand-off (``/var/cache/amc/release13c.sh``, not committed: it runs ``make eco``, ``make -k
signoff-run own-checks`` and ``make -k handoff handoff-check spare-list power-reports clock-final``), 00:58 to 02:15.

.. code-block:: text

   second pass:   ECO: 18267 cells new or resized, 66 nets to route again
                  ECO route repair, attempt 2: 12 nets to route, 12 routed and copied back, 0 violations
                  ECO round 1: 6 antenna nets ... ECO round 3: 0 antenna nets, 0 open nets, 0 routing violations left
                  ECO: 0 routing violations, 0 nets without wires

Sign-off on the ECO stage's database
------------------------------------

``signoff run signoff/amc.toml --record`` ended **SIGNOFF FAIL amc: 27 passed; failed: electrical** (not applicable in the
clone: lock, frozen, rebuilt, levels, faults, record). Every other check passed, drc included (3,674 s).

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_cfg.u_table.u_macro/A_DOUT[27] 147 fF (at most 64),
              u_cfg.u_table.u_macro/A_DOUT[29] 108.7 fF (at most 64)
         (the same two pins at typ and fast, in both modes)

   setup slack, func slow      +0.092 ns      hold slack, fast        +0.031 ns
   busy power (workload)       82.37 mW       IR drop                 0.092%
   clock_skew_ns (sign-off)    0.418          port_skew_ns            0.287
   logic cells                 65,439         utilisation             64.6%
   wire length (routed)        3,935,162 um   router violations, drc  0, 0

The two nets run from the table SRAM's data outputs to their capture registers, which stand about 48 um above the pins, and to the
diode that ``flow/route.tcl`` adds beside each gate that an SRAM output drives. The diodes had been legalized 81 and 110 um
from their gates, since no free site was left nearer, and the router reached them by way of detours (on A_DOUT[27], 255 um to the west and back, about 650 um of wire):
the base database's extraction already read 124 and 82 fF on the two nets, so the ECO stage did not cause them. The ECO stage
left them, since it buffers no driver on a macro. Across the base database, 237 of the 408 diodes on SRAM output nets stand
more than 30 um from their gate, and route-12's database had 187 such diodes, with no net over its limit. The fix moves the far
diodes of nets over a limit in the ECO stage (``flow/eco_diodes.tcl``, 7c6c5f7): on this run's base database, with its sign-off
extraction, the step moves the four far diodes of such nets from 33 to 110 um to 8 to 11 um of their gates.

Own checks, hand-off
--------------------

.. code-block:: text

   check_rules: rule 1: 0 of 461 trunk nets leave Metal4 and Metal5 beyond pin access
                rule 2: 9540 padded cells, 0 pairs too close
                rule 3: 83832 routed nets, 127449 patches read on all layers, 0 shapes too close to a reserved track
   check_floorplan, check_size (utilization 0.646), check_current: passed
   check_spares: 466 rows, radius 150 um, 0 failures (farthest site 143.2 um, mux2)
   scan shift: 12 chains, 7921 flops; x_check PASS (rtl), PASS (6_eco)
   idle over busy standard-cell power: 8.8534 / 81.0475 mW = 10.92 % (target 15 %, met)
   make clock-final: core_clk 7347 registers, 2.010 to 2.448 ns, skew 0.439 ns
   lef_pins: 198 pin shapes against tests/cases/amc_lef_pins.txt, 256 differences

The LEF comparison failed: the I/O placer had placed 128 of the 198 pin shapes elsewhere for this netlist (128 missing and
128 new), while the outline and the supply pins are release 1.2's. The pins are placed where release 1.2's LEF has them from
78b05ae on (``flow/pre_global_place.tcl``), which needs a new base database. This run's database is therefore no release
candidate, and its figures stand as a record of the flow at 9eb216e only.
