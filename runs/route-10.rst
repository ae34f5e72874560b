route-10: release 1.1 candidate from a clean checkout, rule 1 clean, one clock pin over its slew limit
=======================================================================================================

Commit 0ffd27a, cloned afresh into an empty folder with an empty work area, and ``make signoff NUM_CORES=8`` with an empty
HOME, started at 23:00 UTC. The base flow ran at its pinned six threads beside the development run route-9's last stages.
Nothing was started by hand.

Stages
------

.. code-block:: text

   synthesis to global routing            23:00 to 23:28
   routing stage (decaps, trunks, signal)  23:28 to 23:59   Decap: 14240 sg13g2_decap_8, 4190 sg13g2_decap_4, 580.1 pF
                                                            Trunks, attempt 1: 495 nets, 0 violations, 3 to route again
                                                            Trunks, attempt 2: 3 nets, 0 violations, 0 to route again
                                                            Signal routing: 82708 nets routed, 82708 copied back, 0 violations
   fill, finish, base GDS                  23:59 to 00:02
   ECO pass 1                              00:02 to 00:54   21 drivers buffered, 65 buffers, 3 hold buffers;
                                                            trunk call: 0 trunk nets leave Metal4 and Metal5;
                                                            antenna rounds 133, 13, 2, 2 nets (252, 23, 5 diodes),
                                                            2 left to the second pass; 0 routing violations
   ECO pass 2                              00:54 to 01:20   35 buffers, 1 hold buffer; antenna rounds 11, 1, 0
   sign-off run signoff-10                 01:23 to 02:12   (DRC 2,739 s)
   own checks, hand-off, power, clocks     from 02:12

The base flow took one hour against route-8's two: the signal routing converged in seven iterations around the held trunks
(18,024 violations after the first), where route-8's ran to twenty. The Tcl error that stopped route-7's ECO stage did not
recur here, nor in route-9.

Sign-off (signoff-10)
---------------------

.. code-block:: text

   SIGNOFF FAIL amc (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail slew/func/typ_1p20V_25C: 154.24 ps (at most 150), u_score.lane[1].u_lane.gain[0][8]$_DFFE_PP_/CLK; 1 of 7919 pins over
   setup func slow +0.052 ns, hold func fast +0.031 ns; shift +2.735 ns, +0.031 ns
   port skew core_clk 0.240 ns (func, slow), eq_clk 0.045 ns; clock_skew_ns 0.403
   routing 0 violations, drc 0 (density not checked), lvs, antenna, parasitics, electrical pass
   power 83.21 mW (workload window, typical), IR drop 0.141%, wire 3,902,082 um, 530,161 vias, 86,340 cells, 64.1%

``lock`` is not applicable in a clone without the locked limits beside it; it passes in the working tree (CI).

The one failure is a clock pin, not the tree. The flop ``u_score.lane[1].u_lane.gain[0][8]`` hangs on the leaf net
``clknet_4_4__leaf_u_score.lane[1].u_lane.param_clk`` 860 um from its ``sg13g2_buf_16``; its five other loads lie within
20 um. Timing repair at global routing clones registers next to their loads (a clone ``..._7984`` of this flop exists) and
leaves them on the original's leaf net, and nothing later moves them. route-8 met the limit at 139.6 ps with the same
placement flow, so the margin was small before. Fix, on main after this build (``flow/eco.tcl``, far registers): the ECO
stage moves every register more than 100 um from its leaf buffer to the nearest leaf net of the same branch with a free load
and a nearer buffer, before its repairs, and routes both nets again. Its run on this build's base is run eco-8.

Own checks
----------

.. code-block:: text

   check_rules.tcl, base database    rule 1: 0 of 495 trunk nets leave Metal4 and Metal5 beyond pin access (3 with guides
                                     off those layers, routed on Metal4 and Metal5); rule 2: 9,436 padded cells, 0 pairs;
                                     rule 3: 0 shapes too close, 124,134 patches read
   check_rules.tcl, final database   rule 1: 0 of 495; rule 2: 0 pairs; rule 3: 0 shapes, 124,751 patches read
   check_floorplan.tcl               passed, utilization 0.521 at synthesis, 0.641 routed
   check_size.tcl, scan_shift.py     passed; 12 chains, 574 and 667 to 669 flops, 1,402 random and 733 alternating cycles
   x_check.py                        PASS on the RTL and on the ECO netlist
   check_current.py                  passed, worst 23.2% of the limit (Metal1), 3.6% on Via1 to Via3
   check_idle_power.py               passed, 9.147 mW idle against 81.887 mW busy standard-cell power, 11.17%
   make handoff-check                0 failures (136 pins; amc.v 86,349 instances, amc_pg.v 104,779 with the 18,430 decaps)
   make clock-final                  core_clk registers 2.103 to 2.526 ns (skew 0.423 ns; route-8 0.543), eq_clk 1.283 to 1.359

``make signoff`` ended at 02:26 with status 2, from the sign-off run alone (3 h 26 min). The release bars were not run.

Result
------

All three rules are clean on the routed database for the first time, at their cause: route-8 left 337 of 495 trunks off
Metal4 and Metal5 and this build none, with no ECO trunk routing needed. Every sign-off check passes except one clock pin's
slew at the typical corner, 4.24 ps over, from a register that repair cloned far from its leaf buffer. This build is
therefore not a release. Its figures are in ``runs/signoff.csv`` (written by ``--record``).
