route-6: the whole sign-off from a clean checkout in one piece (signoff-6)
=========================================================================

Commit cfcd10e, cloned afresh into an empty folder with an empty work area (``build`` a link to an empty cache folder), and
``make signoff NUM_CORES=12``, started at 05:12:21 and ended at 08:24:21 UTC (3 h 12 min). The base flow ran at its pinned six
threads, the ECO stage, the sign-off run and the own checks at twelve. Nothing was started by hand.

Against route-5 the commit changes only the ECO stage (3e0ec4e): the repairs estimate the nets that they make from their
placement (``est::set_parasitics_src placement``, wire capacitance raised by a quarter), and the nets that a routing call
leaves in violation are routed again in the next call (runs eco-5).

Stages
------

.. code-block:: text

   base flow (synthesis to GDS, 6 threads)     05:12 to 06:43   3,878,876 um, 525,338 vias; 6_final.def identical to route-5's (md5)
   ECO pass 1 (sign-off extraction of base)    06:43 to 07:16   16 drivers buffered; 69 buffers in 66 nets, 13 resized;
                                                                3 setup endpoints repaired; 110 cells new or resized, 201 nets
                                                                repair routing: 478 nets, 63 violations, then 11, 3, 5, 4
                                                                round 1: 27 antenna nets repaired, 6 cells moved, 8 leftover nets
                                                                routed again: 6 violations, then 0; round 2: 4 antenna nets; round 3 clean
   ECO pass 2 (sign-off extraction of pass 1)  07:16 to 07:26   1 driver buffered; 9 buffers in 17 nets; 17 nets routed: 9, 1, 0;
                                                                round 1: 3 antenna nets; round 2 clean
   ECO views, sign-off, own checks, views      07:26 to 08:24   (DRC 2,558 s)

Before the change, route-5's pass logs carried ``EST-0027 no estimated parasitics. Using wire load models.`` before every
repair; route-6's carry none.

Sign-off (signoff-6)
--------------------

.. code-block:: text

   SIGNOFF PASS amc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup  func  slow +0.135 ns (m_axis_tready to u_cfg.entry_valid[1]), typ +1.432, fast +2.174
   hold   func  slow +0.159, typ +0.088, fast +0.034 ns (u_cfg.thr[5][22] to u_score.res_dist_a[25]/SCD)
   setup  shift slow +2.513, hold shift fast +0.034 ns
   electrical  0 pins over at every corner; worst slew u_cfg.u_table.u_macro/A_DIN[29] 0.584 ns (limit 0.595, slow)
   routing     0 opens of 83,293 signal nets, 0 rule violations, 0 shorts
   drc         862 KLayout rules, 0 violations (density not checked); lvs, antenna, parasitics pass
   clocks      slew 135.5 ps at typical (limit 150); port skew core_clk 0.284 ns, eq_clk 0.040 ns (limit 0.5)
   power 83.26 mW (workload window, typical); IR drop 0.100% VSS, 0.087% VDD
   wire 3,896,868 um, 527,550 vias; cells 86,120 placed, utilization 64.1%

Figures are in ``runs/signoff.csv`` (written by ``--record``).

Own checks
----------

``make -k own-checks`` within ``make signoff``:

- rules on routed wires (``check_rules.tcl``): rule 2 passes (9,436 padded cells, 0 pairs), rule 3 passes (736 reserved
  tracks, 123,507 patches read, 0 shapes too close); rule 1 fails on 343 of 495 trunks (farthest 183.9 um,
  ``amc_clock_split_3_net``), 20 failures. This is the one failing step, so ``make signoff`` ended with status 2.
- The floorplan check, which the Makefile runs after the rule check in the same target, was skipped by that failure; it was
  run by hand on the same database afterwards and passed (utilization 0.521 at synthesis, 0.641 routed; 12 chains, 7,919
  scan flops).
- size passes (65,499 logic cells and inverters against 93,000); scan shift passes (12 chains, 574 and 667 to 669 flops);
  the four-state check passes on the RTL and on the ECO netlist; current density passes (worst 23.9% of the limit, Metal1).
- idle power: 9.184 mW against 81.930 mW of busy standard-cell power, 11.21% (limit 15%).

Hand-off views and power
------------------------

``make -k handoff handoff-check power-reports``: every view built; the read-back check found 0 failures (136 pins, all 736
reserved Metal5 bands open, 352 arc values of each Liberty abstract within 5.0 ps of the block's timing). Power by group is in
``runs/power-route-6.rst``. ``make eco-wiring-test`` afterwards: the copy of pass 2's first routing passes, and the same file
with one coordinate moved stops on FLW-0949.

Clock tree (tree stage, placement parasitics; the same tree as route-5's)
-------------------------------------------------------------------------

.. code-block:: text

   core_clk registers 1.752 to 2.507 ns (skew 0.756 ns), worst clock slew 0.230 ns (slow); eq_clk 1.261 to 1.313 ns
   largest clock net fanout 8
   SRAM clock pins 1.720 to 1.950 ns; lead over the capture flops' mean arrival at tap time 0.41 to 0.57 ns

Result
------

The first sign-off pass of the block: every check of the sign-off command passes on route-6's database. The open items are
the project's own: rule 1 (343 trunks) and the clock skew (0.756 ns against the plan's 0.3 ns), both listed in
``signoff/pending``. Work on both followed at later commits (runs cts-1, trunk-1 and eco-6), which are not in this build.
