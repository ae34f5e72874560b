route-11: release 1.1, make signoff from a clean checkout, SIGNOFF PASS with the three rules clean
==================================================================================================

Commit f6a2f2a, cloned afresh into an empty folder with an empty work area, and ``make signoff NUM_CORES=8`` with an empty
HOME, started at 03:22 UTC. Its flow files are f780cf9's (the ECO stage's far-register step on top of route-10's 0ffd27a);
the commit itself removes the pending row of the clock pin that route-10 failed. A development ECO run on route-10's base
(eco-8) ran beside its first hour. Nothing was started by hand.

Stages
------

.. code-block:: text

   synthesis to global routing             03:22 to 03:58
   routing stage (decaps, trunks, signal)  03:58 to 04:40   Decap: 14240 sg13g2_decap_8, 4190 sg13g2_decap_4, 580.1 pF
                                                            Trunks, attempt 1: 495 nets, 0 violations, 3 to route again
                                                            Trunks, attempt 2: 3 nets, 0 violations, 0 to route again
                                                            Signal routing: 82708 nets routed, 82708 copied back, 0 violations
   fill, finish, base GDS                  04:40 to 04:45   6_final.def md5 6bc3b3ae..., as route-9 and route-10
   ECO pass 1                              04:47 to 05:54   133 registers far from their leaf buffer moved to a nearer
                                                            leaf net; 21 drivers buffered; trunk call: 0 trunk nets leave
                                                            Metal4 and Metal5; antenna rounds 134, 13, 3, 1 nets, 1 left
                                                            to the second pass; 0 routing violations
   ECO pass 2                              05:56 to 06:16   0 registers moved, 1 driver buffered; antenna rounds 7, 0
   final report, GDS, netlist              06:16 to 06:20
   sign-off run signoff-11                 06:20 to 07:11   (DRC 3,041 s)
   own checks, hand-off, power, clocks     07:11 to 07:31

``make signoff`` ended at 07:31 with status 0 (4 h 8 min). Every figure of the ECO stage equals eco-8's, which ran the same
flow files on the same base at six threads. The Tcl error that stopped route-7's ECO stage did not recur.

Sign-off (signoff-11)
---------------------

.. code-block:: text

   SIGNOFF PASS amc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   pass slew/func/typ_1p20V_25C: 133.3 ps (at most 150), u_buf.ping[3].u_sram.addr_q[3]$_DFF_P_/CLK; 0 of 7919 pins over
   setup func slow +0.028 ns, hold func fast +0.032 ns; shift +2.744 ns, +0.032 ns
   port skew core_clk 0.241 ns (func, slow), eq_clk 0.040 ns; clock_skew_ns 0.367
   routing 0 violations, drc 0 (density not checked), lvs, antenna, parasitics, electrical pass
   power 83.09 mW (workload window, typical), IR drop 0.141%, wire 3,888,376 um, 530,302 vias, 86,339 cells, 64.1%

``lock`` is not applicable in a clone without the locked limits beside it; it passes in the working tree (CI). ``record``
is not applicable in a ``--record`` run; the release run (release-2) judges it.

Own checks
----------

.. code-block:: text

   check_rules.tcl, base database    rule 1: 0 of 495 trunk nets leave Metal4 and Metal5 beyond pin access (3 with guides
                                     off those layers, routed on Metal4 and Metal5); rule 2: 9,436 padded cells, 0 pairs;
                                     rule 3: 0 shapes too close, 124,134 patches read    (run by hand after the build)
   check_rules.tcl, final database   rule 1: 0 of 495; rule 2: 0 pairs; rule 3: 0 shapes, 124,643 patches read
   check_floorplan.tcl               passed, utilization 0.521 at synthesis, 0.641 routed
   check_size.tcl, scan_shift.py     passed; SCAN SHIFT PASS: 12 chains, 7919 flops
   x_check.py                        PASS on the RTL and on the ECO netlist
   check_current.py                  passed, worst 23.2% of the limit (Metal1), 3.6% on Via1 to Via3
   check_idle_power.py               passed, 9.142 mW idle against 81.763 mW busy standard-cell power, 11.18%
   make handoff-check                0 failures (136 pins; amc.v 86,348 instances, amc_pg.v 104,778 with the decaps)
   make clock-final                  core_clk registers 2.103 to 2.487 ns (skew 0.385 ns; route-10 0.423), eq_clk 1.279
                                     to 1.353

Result
------

SIGNOFF PASS at ``amc`` from a clean checkout in one piece, with all three rules clean on the base and the final database
and the idle target held. The far-register step took the worst register clock pin from 154.24 to 133.3 ps and the register
skew from 0.423 to 0.385 ns, at 0.024 ns of setup slack (+0.052 to +0.028 ns). The register skew stays over the plan's
0.3 ns and is listed in ``signoff/pending``. Its figures are in ``runs/signoff.csv`` (written by ``--record``), and the
release bars are run release-2.
