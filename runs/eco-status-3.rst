eco-status-3: status counters ECO on release 1.1's final database, SIGNOFF PASS on amc_status and every own check passing
========================================================================================================================

Development run at commit fa628d7, in a work area copied from route-11's (release 1.1's base and final databases,
unchanged), not a release build. The ECO script ran by hand with the environment that ``make status`` gives it (its start's
extraction from eco-status-1, ``AMC_FLOW`` at the work area's input mirror, 6 threads), then ``make`` went on from its output:
the flow's final report and GDS, ``make signoff-run`` (``--record``), the own checks, the hand-off views, the power reports
and the final clock report, at 4 to 8 threads. ``power_report.py`` first stopped on the busy run's second database, the
frozen check's start, and now takes the final database by name (``--database``); given release 1.1's idle run with the ECO's
busy run, it fails as it should.

ECO stage
---------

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

The four extra cells are antenna diodes on the sampling edge's buffer net, which runs 300 um to the clock gate. Cells stand
a median of 14 um and at most 121 um from their targets. Before routing the slowest new paths had 1.06 ns of setup slack (the
clock gate's enable from ``m_axis_tready``), 1.21 ns (a counter's D) and 0.34 ns of hold. The script took 17 minutes, the
final report and GDS 4.

Sign-off (``signoff/amc_status.toml``)
--------------------------------------

.. code-block:: text

   SIGNOFF PASS amc_status: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen  6 of 6: cells_added 92, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 315
   PASS  goals   8 of 8
   PASS  equiv   6 of 6 (files.synth: the patched copy synthesized); rtl 7 of 7 (3 of 25,911 points on random cycles)
   PASS  bench 16 of 16, gatesim 24 of 24, coverage, mutants (2 survivors, as in release 1.1)
   PASS  drc 2,938 s, lvs, routing, antenna, parasitics, grid, ir, electrical, slack, clocks
   setup +0.028095 ns, hold +0.031586 ns, power 83.089 mW, clock_skew_ns 0.368
   port skew core_clk 0.2448 ns (func, slow), now at u_cfg.nosig_count[8], which m_axis_tready reaches through the take

The run took 51 minutes (10:59 to 11:50 UTC) and wrote the ``amc_status`` rows of ``runs/signoff.csv``.

Own checks and views
--------------------

.. code-block:: text

   check_rules.tcl   rule 1: 0 of 495 trunk nets leave Metal4 and Metal5; rule 2: 9451 padded cells, 0 pairs too close;
                     rule 3: 0 shapes too close to a reserved track (124982 patches read)
   check_floorplan   utilization 0.642, 12 chains, passed;  check_size: 65584 logic and inverters against 93000, passed
   scan_shift.py     SCAN SHIFT PASS: 12 chains, 7919 flops
   x_check.py        PASS on the patched RTL and on the ECO's netlist
   check_current.py  passed, worst 23.2% (Metal1)
   check_idle_power  idle over busy standard-cell power 0.1118 (limit 0.15), passed
   clock_final.tcl   core_clk 7345 registers, 2.107 to 2.493 ns, skew 0.387 ns; eq_clk 1.279 to 1.353 ns
   check_views       0 failures; amc.lef byte for byte equal to route-11's (outline, 136 pins, obstructions)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11 (release 1.1)
     - eco-status-3
   * - Setup, hold
     - +0.028 ns, +0.032 ns
     - +0.028 ns, +0.032 ns
   * - Busy power, idle share
     - 83.09 mW, 11.18%
     - 83.09 mW, 11.18% (9.14 mW idle)
   * - ``m_axis_tready`` setup arc, slow Liberty abstract (rise, fall)
     - 1.248 ns, 1.232 ns
     - 1.414 ns, 1.345 ns
   * - Port skew, ``core_clk``, func slow
     - 0.241 ns
     - 0.245 ns
   * - Register skew, ``core_clk`` (sign-off figure)
     - 0.367 ns
     - 0.368 ns

The chain in one piece
----------------------

Afterwards ``make status NUM_CORES=8`` ran on the same work area at commit de91c69, from release 1.1's stages (up to date,
so only their checks ran) through the ECO stage, in 31 minutes with status 0. Its ECO at eight threads gave the same
figures as the hand-run at six (306 nets in the first routing call, 96 cells of the patch, 203 fillers taken out, 224 put
back), and ``signoff run --only equiv,frozen`` on its database passed both (cells_added 92, nets_rerouted 315). The full
sign-off was not repeated on it.

Not run here: the build from a clean checkout and ``--release``, which release 1.2 still needs; the base configuration's
sign-off (its database is route-11's).
