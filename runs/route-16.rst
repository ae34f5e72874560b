route-16: release 1.3, built from a clean checkout with the four-pass ECO stage
===============================================================================

``/var/cache/amc/release16.sh`` (not committed). Main was cloned afresh at a947602 into an empty folder at 12:36 UTC, and
``make final NUM_CORES=8`` built the base database with an empty work area (the flow's own thread count stays pinned at six).
When the base was done, the checkout was brought forward to 435f718, which changes no input of the base flow: ef0b2db changes
only the ECO stage (``flow/eco.tcl``, ``Makefile``), 435f718 only documents. In the same checkout, with an empty HOME, the
script then ran what ``make signoff`` runs after its clean, with ``NUM_CORES=8``: ``make eco``, ``make -k signoff-run
own-checks``, ``make -k handoff handoff-check spare-list power-reports clock-final``, and then ``signoff run signoff/amc.toml
--release -j 7`` with the locked limits beside the checkout. The base ran with the machine's HOME, everything after it with an
empty HOME. The machine was new: no earlier work area, database or cache.

Stages
------

.. code-block:: text

   synthesis                                12:36 to 12:38
   floorplan, grid, pins, global placement  12:38 to 12:43   ("Pins: 136 pins placed where release 1.2 has them")
   resize, detailed placement, clock tree   12:43 to 12:52
   global routing with its repair           12:52 to 13:11
   routing stage (decaps, trunks, signal)   13:11 to 13:58
   fill, finish, base GDS and reports       13:58 to 14:05
   ECO pass 1 (base extraction)             14:05 to 15:06
   ECO pass 2 (pass 1's extraction)         15:06 to 15:23
   ECO pass 3 (checks, then repairs)        15:23 to 15:41
   ECO pass 4 (checks, then repairs)        15:41 to 15:52
   ECO variant's report and GDS             15:52 to 15:54
   first sign-off run with --record         15:54 to 16:32   (SIGNOFF FAIL, placement alone)
   legal-place step (c15877f), report, GDS  16:33 to 16:41
   second sign-off run with --record        16:42 to 17:20   (SIGNOFF PASS; drc alone 2,214 s)
   own checks                               17:20 to 17:22
   hand-off, power reports, clock report    17:22 to 17:27, beside the release bars
   release bars (release-4)                 17:22 to 17:34   (SIGNOFF PASS, 30 checks, release true)

The base flow repeats route-15's exactly: the same global routing wire length (5,350,111 um, 0 overflow), 17,774 decap cells
of 560.2 pF, and the same base setup and hold in the flow's report (slow setup -0.807 ns, tns -2.071; fast hold -0.090 ns).
Passes 1 and 2 repeat route-15's two passes line for line (pass 1: 184 registers moved to nearer leaf nets, 13 drivers
buffered, two far diodes moved, 459 nets routed again, four rounds to 0 antenna nets and 0 violations; pass 2: two drivers
buffered, 71 nets routed again, +0.102 ns estimated).

ECO passes 3 and 4
------------------

Each reads its input with that input's sign-off extraction (``reports/eco_check.txt`` of the pass):

.. code-block:: text

   pass 3 on pass 2's database: setup -0.464 ns, hold 0.030 ns, 0 slew and 1 capacitance misses, 0 nets left: repair
          1 driver buffered (fanout24787, the 323.6 fF output of route-15), design repair 8 buffers in 18 nets,
          setup from +0.019 to +0.126 ns estimated (9 endpoints under the 0.1 ns margin), 27 nets routed again,
          three rounds to 0 antenna nets, 0 violations
   pass 4 on pass 3's database: setup 0.011 ns, hold 0.030 ns, 0 slew and 1 capacitance misses, 0 nets left: repair
          the miss: fanout24805/X, an sg13g2_buf_1 that pass 3's design repair made (absent from pass 2's database),
          at its 0.30 pF limit with 17 loads
          1 driver buffered, design repair 3 buffers in 12 nets, setup from +0.011 to +0.120 ns estimated,
          17 nets routed again, two rounds to 0 antenna nets, 0 violations

Pass 2's database is route-15's final one: the check of pass 3 reads the same -0.464 ns that sign-off read on route-15. The
driver buffer beside fanout24787 and the design repair behind it took that path out before the setup repair began, so the
miss came from the overloaded fanout buffer. Each of passes 2 and 3 left one buffer output that it had made at or over its
capacitance limit, both sg13g2_buf_1 cells of the design repair's fanout buffering (fanout24787 made by pass 2, fanout24805
by pass 3; read in the four databases): their nets were estimated low by a quarter or more, even with the estimate's wire
capacitance raised by a quarter (plan, Closure on the routed database).

The stage does not read pass 4's result again. On the final database with the sign-off run's extraction, an OpenROAD session
(``report_check_types -max_slew -max_capacitance -max_fanout -violators``, ``report_worst_slack``) read no slew, capacitance
or fanout violator, setup +0.05 ns and hold +0.03 ns.

First sign-off run: placement
-----------------------------

``make -k signoff-run own-checks`` on pass 4's database (15:54 to 16:32):

.. code-block:: text

   SIGNOFF FAIL amc (not signed off): 27 passed; failed: placement; not applicable: lock, frozen, rebuilt, levels, faults,
   record
   FAIL  placement    2 of 3 items passed
         fail legal: check_placement: placed in rows (1): amc_sram_diode_393
   PASS  electrical 19 of 19, slack 30 of 30, antenna, routing, drc, lvs, ir, power, clocks and the rest
   figures: setup_slack_ns=0.032121 hold_slack_ns=0.030471 power_mw=83.518 wire_length_um=4.0464e+06

Every check but one passed on the four-pass database: no slew or capacitance miss, setup +0.032 ns and hold +0.030 ns.
The one cell that failed is a diode of pass 1's far-diode step (``flow/eco_diodes.tcl``), moved from 104 um to 11.4 um of
its gate ``wire21644/A``. It stood in row ``ROW_276``, whose upper 0.74 um lies under the partial blockage (60%) in front of
the north SRAM row at x = 766.56 to 1,363.04 um. The legality check reads a blockage that is not soft as hard, which is also
why none of the nine partial blockages holds any other cell (read on the final database), while the diode step counts them
as free. Its net ``net24713`` is driven by the buffer ``wire24714`` (sg13g2_buf_4), not by the SRAM pin.

The legal-place step (``flow/eco_legal.tcl``, c15877f) then ran on pass 4's database in place: the detailed placer, with
every other cell held, moved the diode 68.5 um to (1,056.00, 986.58) um, 59 um from its gate, and the one net was routed
again with every other net held:

.. code-block:: text

   ECO legal: 1 cells overlap a placement blockage (amc_sram_diode_393)
   ECO legal: amc_sram_diode_393 now at 1056000 986580 R0
   ECO legal: 1 nets to route again (net24713)
   ECO legal: 0 routing violations, 0 antenna nets, 0 open nets

The diode step's reading of the partial blockages stays as it is in this release, since changing ``flow/eco_diodes.tcl``
changes the input of every pass; the legal-place step corrects its one misplaced diode. This is listed as a weakness.

The first run's own checks and hand-off ran on pass 4's database while the legal-place step ran, and were discarded: the
hand-off folder was removed and built again after the second run.

Second sign-off run and the own checks
--------------------------------------

``make -k signoff-run own-checks NUM_CORES=8`` on the legal-place step's database, 16:42 to 17:22, ended with status 0:

.. code-block:: text

   SIGNOFF PASS amc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  placement 3 of 3, electrical 19 of 19, slack 30 of 30, clocks 16 of 16, antenna, routing 6 of 6, drc 3 of 3,
         lvs 11 of 11, gatesim 24 of 24, rtl 7 of 7, equiv 6 of 6, bench 16 of 16, coverage, mutants, power, ir, goals
   setup func slow +0.03212 ns, hold fast +0.030471 ns (func), shift setup slow +2.823 ns
   power 83.518 mW (workload window), ir drop 0.154%, clock_skew_ns 0.4446, port_skew_ns 0.289, clock_slew_ps 89.0
   logic cells 65,439, placed cells 87,955, utilisation 65.0%, wire length 4,046,470 um, 0 router violations,
   0 drc violations

   rule 1: 0 of 489 trunk nets leave Metal4 and Metal5 beyond pin access
   rule 2: 9540 padded cells, 0 pairs too close
   rule 3: 83953 routed nets, 126808 patches read on all layers, 0 shapes too close to a reserved track
   check_floorplan: passed (utilization at synthesis 0.521, now 0.650)
   check_size: passed
   spares: 91 clusters, 273 tie cells, 0 in use; farthest row site from a spare of each kind 132.8 (flop) to
           141.5 um (inv); check_spares: 466 rows, radius 150 um, 0 failures
   check_pins: 134 signal pins against 134 in tests/cases/amc_lef_pins.txt, 0 differ
   SCAN SHIFT PASS: 12 chains, 7921 flops (574, 667 and 668 flops)
   x_check PASS (rtl), x_check PASS (6_eco)
   check_current: passed (worst Metal1 28.3% of its limit)
   idle over busy standard-cell power 0.1102 (limit 0.15): 9.0607 mW against 82.1904 mW

``runs/signoff.csv`` is this run's record.

Hand-off, power and clock reports
---------------------------------

``make -k handoff handoff-check spare-list power-reports clock-final NUM_CORES=8``, 17:22 to 17:27, status 0, into an empty
``build/handoff``:

.. code-block:: text

   lef_pins: 198 pin shapes against tests/cases/amc_lef_pins.txt, 0 differences
   check_views: 0 failures
   idle over busy standard-cell power: 9.0607 / 82.1904 mW = 11.02 % (target 15 %, met)

   clock      registers   min_ns   max_ns  skew_ns max_slew_ns
   core_clk     7347    2.111    2.578    0.467      0.147
   eq_clk        574    1.253    1.344    0.091      0.051
   largest clock net fanout 8

   branches with the largest spread: u_score.u_cg_job 0.280 ns (101 sinks), u_cfg.u_cg_regs 0.267 ns (304),
   u_dec.u_cg_queue 0.261 ns (336), u_score.lane[0].u_lane.u_cg_pipe 0.214 ns (1,195)

The register skew of 0.467 ns renews the ``clock_skew`` row of ``signoff/pending``. The layout picture
``doc/amc_routed.png`` was written by ``scripts/layout_image.py`` from this run's final DEF (the legal-place step's database).

Before and after (release 1.2 against release 1.3)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-12 (release 1.2)
     - route-16 (release 1.3)
   * - Verdict
     - SIGNOFF PASS amc_status, 29 passed
     - SIGNOFF PASS amc, 28 passed (a new build: no ``frozen`` table)
   * - Setup ``func`` slow, hold fast
     - +0.028 ns, +0.032 ns
     - +0.032 ns, +0.030 ns
   * - Setup ``shift`` slow
     - +2.744 ns
     - +2.823 ns
   * - Logic cells and inverters; placed cells
     - 65,584; 86,435
     - 65,439 without the 1,001 spares and 273 ties; 87,955
   * - Utilisation routed; wire length; vias
     - 64.2%; 3,898,318 um; 531,707
     - 65.0%; 4,046,470 um; 544,666
   * - Busy power; idle against busy
     - 83.09 mW; 11.18%
     - 83.52 mW; 11.02%
   * - Static IR drop; current density, worst
     - 0.141%; 23.2%
     - 0.154%; 28.3%
   * - Register skew ``core_clk`` (clock-final); sign-off clock_skew_ns
     - 0.387 ns; 0.368
     - 0.467 ns; 0.445
   * - Port registers' skew ``core_clk`` ``func`` slow; clock slew typical
     - 0.245 ns; 133.3 ps
     - 0.242 ns; 89.0 ps
   * - Rules 1 to 3
     - 0 of 495, 0 pairs, 0 shapes
     - 0 of 489, 0 pairs (9,540 padded cells), 0 shapes
   * - LEF pins and outline
     - equal to release 1.1's, byte for byte
     - equal to release 1.2's: 198 pin shapes, 0 differences
   * - Spares: farthest row site from each kind
     - (none)
     - 141.5 um (inv), against 150 um
   * - Decap
     - 18,430 cells, 580.1 pF
     - 17,774 cells, 560.2 pF

Weaknesses found in this run
----------------------------

- The far-diode step reads the partial blockages as free, the legality check as hard (above). It was left as it is, since a
  change to ``flow/eco_diodes.tcl`` changes the input of every ECO pass; the legal-place step moved its one misplaced diode
  59 um from its gate.
- ``flow/eco_legal.tcl`` repeats the seven lines of ``flow/eco.tcl`` that write the database and run the open check in a
  session of its own (``duplicates``); sharing them would change the input of every ECO pass as well.
- The design repair of passes 2 and 3 each left one sg13g2_buf_1 fanout buffer at or over its 300 fF limit, repaired by the
  next pass. Pass 4 is not read again by the stage; sign-off read its result clean.
- Not in one piece: the base was built at a947602 and the ECO stage's later commits were brought into the same checkout when
  the base was done (they change no base input), and the legal-place step was added after the first sign-off run. A clean
  build of c15877f runs the same steps in one piece; that build was not run.
