route-12: release 1.2, make signoff from a clean checkout, SIGNOFF PASS on amc_status with every own check passing
===================================================================================================================

Commit b453459, cloned afresh into an empty folder with an empty work area, and ``make signoff NUM_CORES=8`` with an empty
HOME, started at 13:14 UTC. Its flow files are release 1.1's (f6a2f2a); on top of them it carries the status counters' patch
(``eco/status_counters.patch``), the ECO script (``eco/status_counters.tcl``) and the configuration
``signoff/amc_status.toml``, as developed in eco-status-1 to eco-status-3. Nothing was started by hand, and nothing else ran
on the machine beside it.

Stages
------

Times are the files' and the log's, in UTC.

.. code-block:: text

   synthesis to global routing              13:14 to 13:46
   routing stage (decaps, trunks, signal)   13:46 to 14:19
   fill, finish, base GDS                   14:19 to 14:22   base/6_final.def md5 6bc3b3ae..., as route-9 to route-11
   ECO stage, start's extraction            14:22 to 14:26
   ECO pass 1                               14:26 to 15:25   133 registers moved to a nearer leaf net, 21 drivers
                                                             buffered, 0 trunk nets leave Metal4 and Metal5, antenna
                                                             rounds 134 and 13 nets
   ECO pass 2, final report, GDS            15:27 to 15:46   0 registers moved, 1 driver buffered;
                                                             eco/6_final.def md5 17dce494..., as route-11 (release 1.1)
   patched copy's synthesis (status_synth)  15:46 to 15:48
   status ECO, start's extraction           15:48 to 15:50
   status ECO script                        15:50 to 16:06   see below
   final report, GDS, netlist               16:06 to 16:11
   sign-off run on amc_status               16:11 to 17:00   (DRC 2,975 s)
   own checks, hand-off, power, clocks      17:00 to 17:18

``make signoff`` ended at 17:18 with status 0 (4 h 4 min). Release 1.1's final database came out as in route-11 (its DEF is
byte for byte the same), so the ECO started from the database that release 1.1 delivered. The stage that release 1.2 adds
(synthesis of the patched copy, the start's extraction, the ECO script, its final report and GDS) took 25 minutes, and its
sign-off run 49 minutes, in place of release 1.1's own sign-off run (51 minutes in route-11), which ``make signoff`` no
longer runs (``make signoff-base``).

Status ECO
----------

.. code-block:: text

   status ECO: sampling edge on _009806_
   status ECO: framing_count reset net19215 / cfg_err_count reset net19215 / nosig_count reset net19218
   status ECO: 92 cells added
   status ECO: 194 fillers taken out, 214 put back
   status ECO: 0 electrical misses added ()
   status ECO: worst setup 0.028 ns, worst hold 0.032 ns before routing
   status ECO: 192 nets to route
   ECO route status, attempt 1: 192 nets to route, 306 routed and copied back, 14 violations
   ECO route status, attempt 4: 2 nets to route, 7 routed and copied back, 1 violations
   status ECO round 1: 1 antenna nets, 0 open nets, 1 routing violations
   status ECO round 2: 0 antenna nets, 0 open nets, 0 routing violations
   status ECO: 96 cells of the patch, 203 fillers taken out, 224 put back, 196 nets routed again

Every line equals eco-status-3's, which ran the same script on a copy of route-11's work area.

Sign-off (``signoff/amc_status.toml``)
--------------------------------------

.. code-block:: text

   SIGNOFF PASS amc_status: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  frozen  6 of 6: cells_added 92, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 315
   PASS  goals   8 of 8
   PASS  equiv   6 of 6 (files.synth: the patched copy synthesized); rtl 7 of 7 (3 of 25,911 points on random cycles)
   PASS  bench 16 of 16, gatesim 24 of 24, coverage (99.08% lines, 96.32% branches), mutants (93.3%, control 100%;
         the two survivors of release 1.1)
   PASS  drc 2,975 s, lvs, routing, antenna, parasitics, grid, ir (0.141%), electrical, slack, clocks
   setup +0.028095 ns, hold +0.031586 ns, power 83.089 mW, clock_skew_ns 0.368
   wire 3,898,318 um, 531,707 vias, 86,435 placed cells, 64.19%

``lock`` is not applicable in a clone without the locked limits beside it; it passes in the working tree (CI) and in the
release run with the limits beside the checkout (release-3). ``record`` is not applicable in a ``--record`` run.

Own checks and views
--------------------

.. code-block:: text

   check_rules.tcl   rule 1: 0 of 495 trunk nets leave Metal4 and Metal5 beyond pin access; rule 2: 9451 padded cells,
                     0 pairs too close; rule 3: 0 shapes too close to a reserved track (124982 patches read)
   check_floorplan   utilization 0.521 at synthesis, 0.642 now, passed; check_size passed
   scan_shift.py     SCAN SHIFT PASS: 12 chains, 7919 flops
   x_check.py        PASS on the patched RTL and on the ECO's netlist (6_status)
   check_current.py  passed, worst 23.2% (Metal1), 3.6% on Via1 to Via3
   check_idle_power  9.1435 mW idle; idle over busy standard-cell power 0.1118 (limit 0.15), passed
   check_views       0 failures; 136 pins; amc.v 86,444 instances, amc_pg.v 104,874; amc.lef byte for byte equal
                     to route-11's
   clock_final.tcl   core_clk 7345 registers, 2.107 to 2.493 ns, skew 0.387 ns; eq_clk 574 registers, 1.279 to
                     1.353 ns; largest clock net fanout 8

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11 (release 1.1)
     - route-12 (release 1.2)
   * - Setup ``func`` slow, hold fast
     - +0.028 ns, +0.032 ns
     - +0.028 ns, +0.032 ns
   * - Busy power (workload window, typical)
     - 83.09 mW
     - 83.09 mW
   * - Idle power, share of busy standard-cell power
     - 9.14 mW, 11.18%
     - 9.14 mW, 11.18%
   * - Placed cells, wire length
     - 86,339, 3,888,376 um
     - 86,435, 3,898,318 um
   * - Register skew, ``core_clk`` (``make clock-final``)
     - 0.385 ns
     - 0.387 ns
   * - ``make signoff``
     - 4 h 8 min
     - 4 h 4 min

The status counters' gates leave setup, hold and power as they were to the reported digits (the slowest new path had 1.06
ns of setup slack before routing). The wire grows by 9,942 um over the 315 nets that the frozen check counts as routed
again; how it splits between them was not measured.

Result
------

SIGNOFF PASS on the ECO's configuration from a clean checkout in one piece, with all three rules clean, the idle target
held and every own check passing. The register skew (0.387 ns against the plan's 0.3 ns) stays a listed miss in
``signoff/pending``. Its figures are in ``runs/signoff.csv`` (written by ``--record``), and the release bars are run
release-3.
