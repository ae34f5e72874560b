decap-1: decap cells beside every kit cell and on the global-route database
==========================================================================

A development run in the development work area, with the scripts of commits c41308d and 8fa7329. The rows of ``amc`` have held
filler cells only, because ``flow/config.mk`` states that decap cells break the kit's Metal1 spacing rule beside some cells.
No earlier run named the cells or the rule, so the pairs were tried first and the placement followed.

Decaps beside every cell
------------------------

``scripts/decap_pairs.sh /var/cache/amc/decap/pairs`` builds a layout from the kit's LEF views (``scripts/decap_pairs.tcl``).
Every core master of the kit (78, among them the 50 that the global-route database uses) and decap_4, decap_8, fill_1 and
fill_2 stand abutted on the left and on the right of decap_4 and decap_8, and of fill_4 and fill_8 as controls. Each master
has an upright and a flipped row, and each group is placed with the master and the spacer mirrored and not, which gives
5,248 abutments. The layout is streamed with the kit's cell GDS and checked with the kit's DRC deck (``run_drc.py
--no_density``, main set and extra rules, four parts of four threads, 10 min 21 s):

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC Check Passed: No DRC violations detected in the layout.
   decap_markers: 0 markers in 1 result databases

The same layout with every spacer moved 0.1 um into the cell on its left (``AMC_DECAP_SHIFT=0.1``, metal1 table only) shows
that the run sees Metal1 spacing across a cell edge:

.. code-block:: text

   decap_markers: 1608 markers in 1 result databases
     M1.b: 1606 (5.16. M1.b: Min. Metal1 space or notch: 0.18μm.)
     M1.e: 2 (5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 µm and the parallel run
              is more than 1.0 µm is 0.22 um)
     M1.b beside sg13g2_decap_4: 82 masters (sg13g2_a21o_1 sg13g2_a21o_2 ...)

No cell pair breaks a rule beside a decap with the installed kit (standard cells rev0.1.4), in any orientation, so the
statement in ``flow/config.mk`` does not hold for it. The LEF views agree: off the rails, the nearest Metal1 shape lies
0.105 um inside a cell edge (sg13g2_and2_1), 0.13 um inside decap_4 and 0.155 um inside decap_8, so abutted shapes stand
at least 0.235 um apart, against 0.18 um for M1.b and 0.22 um for M1.e.

Placement before detailed routing
---------------------------------

``flow/decap.tcl`` is meant for the detailed-routing stage's hook, after ``rules.tcl``. It places LOCKED decaps in the row
gaps of the global-route database by these rules:

- no decap in a macro halo or a placement blockage (the partial blockages keep room for buffers at the SRAM pin edges);
- the rule 2 site beside a cell with five or more signal pins stays free, for that cell's pin access, although the rule
  check allows a decap there (a copy of the script without this rule placed 271 more decaps, 8.5 pF);
- decaps go in blocks of at most 21 sites, each followed by at least as many free sites and at least 8, and a gap of fewer
  than 12 usable sites gets none, so every row segment keeps half its free space and every 20 um row window that had a
  free run of 8 sites keeps one. The ECO stage legalized about a hundred buffers in route-8, and its driver buffers are
  buf_8 cells of 13 sites.

The capacitance of a cell comes from ``scripts/decap_cap.sp``, the kit's netlist with its MOS models at 1.20 V and the
typical corner: 17.9 fF for decap_4 and 35.5 fF for decap_8. The Liberty gives none, and gate area times oxide capacitance
gives a third more. The Liberty leakage is 0.40 and 0.79 nW per cell (typical), 13 nW for all the decaps.

``scripts/test_decap.tcl`` loaded a copy of the base flow's ``5_1_grt.odb`` (written at 20:50) with the flow's variables,
sourced ``rules.tcl`` and ``flow/decap.tcl``, ran the placer's check before and after, and checked every decap against
the halos, the blockages and the padded cells (11 s, four threads):

.. code-block:: text

   Decap before: 400985 free sites (727547 um2), 14074 runs of 8 sites or more, 9155 of 13 or more,
                 49.4% of 29197 row windows of 20 um with a run of 8
   Decap after: 284471 free sites (516144 um2), 17488 runs of 8 sites or more, 6025 of 13 or more,
                49.4% of 29197 row windows of 20 um with a run of 8
   Decap: 14250 sg13g2_decap_8, 4191 sg13g2_decap_4, 580.4 pF
   Decap by quarter: southwest 147.5 pF, southeast 150.1 pF, northwest 137.3 pF, northeast 145.6 pF
   Decap per 100 um tile: 234 tiles with rows, min 0.00, median 2.15, max 14.36 pF, 22 without decap
   Decap: 70.9% of the free sites kept
   Decap check: 18441 decaps, 0 in a halo or blockage, 0 beside a padded cell

The 22 tiles without decap lie along the SRAM pin edges, where the partial blockage takes 30 um of the tile's rows and the
placer has packed the rest. The placer's check reports the same three cells outside their rows before and after the decaps
(``amc_clock_split_25``, ``clkbuf_leaf_1_core_clk``, ``delaybuf_30_core_clk``, at the cut ends of rows), and no overlap.
``scripts/check_rules.tcl`` (commit dc9d713) prints the same lines on both databases: rule 2 with 9,436 padded cells and 0
pairs, rule 3 with 0 shapes, and one rule 1 failure (``clknet_0_u_buf.ping[3].u_sram.dout_clk``, 13 guides), so it exits
with 1 on both. With a wrong master name the script stops with ``[ERROR FLW-0970] Decap: master sg13g2_decap_5 is not in
the libraries``, and on a block without rows with ``[ERROR FLW-0971] Decap: the block has no rows``, both with exit
status 1.

``remove_fillers``, which the ECO stage runs first, deletes every CORE_SPACER instance that is not LOCKED. On the pairs
layout (``/var/cache/amc/decap/probes/remove_fillers.tcl``) it removed the PLACED fillers and the 720 FIRM decap_8 cells and
kept the 720 LOCKED decap_4 cells, so the ECO stage keeps the decaps as they are placed.

DRC of the decapped database
----------------------------

``scripts/decap_window.sh`` adds the finishing stage's fillers, streams a window of 200 x 150 um with the kit's GDS and runs
the kit's deck without density rules. Markers within 2 um of the window's edge come from the clipping and are left out.
The database has no signal wires yet, so the windows check cells, decaps, fillers, rails, via stacks, straps and SRAMs.

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Content
     - Decaps
     - Markers without decaps
     - Markers with decaps
   * - A, 1000 550 1200 700
     - centre band, TopMetal1 straps and rail stacks
     - 304
     - 0
     - 0
   * - B, 800 1000 1000 1150
     - north SRAM pin edge, blockage, halo
     - 11
     - 0
     - 0
   * - C, 20 700 220 850
     - ingress strip, ping3 pin edge
     - 172
     - 0
     - 0
   * - D, 1950 560 2150 710
     - table SRAM halo, east end
     - 58
     - 0
     - 0

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``5_1_grt.odb``
     - with ``flow/decap.tcl``
   * - decap_8, decap_4
     - 0, 0
     - 14,250, 4,191
   * - decap capacitance
     - 0
     - 580.4 pF
   * - free sites outside rule 2 sites
     - 400,985
     - 284,471 (70.9%)
   * - free runs of 8 sites or more, of 13 or more
     - 14,074, 9,155
     - 17,488, 6,025
   * - 20 um row windows with a free run of 8 sites
     - 49.4%
     - 49.4%
   * - rule 2
     - 9,436 padded cells, 0 pairs
     - 9,436 padded cells, 0 pairs
   * - DRC markers in windows A to D
     - 0
     - 0

One run of the pairs layout at four threads per part lost its extra-rule part to a KLayout crash (signal 11), and
``run_drc.py`` still reported a pass. The driver now fails when a part raises an exception, and the run above completed.

Not run: detailed routing, antenna repair and the ECO stage on a decapped database, the kit's deck on the whole block (about
40 minutes at 12 threads), LVS, power and IR drop with the decaps. The netlists written by ``scripts/handoff_views.tcl`` and
``scripts/write_netlist.tcl`` leave out every cell without signal pins, decaps included, although a decap holds two
transistors, so LVS must be run on a decapped database before the decaps go into a release.
