spares-1: the spare stage on route-12's placed database
=======================================================

We developed ``flow/spares.tcl`` in a session of its own on a copy of route-12's ``3_3_place_gp.odb`` (release 1.2's base
flow after global placement and scan stitching), with the flow's libraries loaded, before putting it into the flow. The
database has release 1.1's RTL, which does not change the placement area the clusters see.

Attempts
--------

- The first try set ``dont_touch`` on each spare gate as it was made, and connecting its inputs to the tie net then stopped
  the session (``ODB-0369 Attempt to connect iterm of dont_touch instance spare_00_buf_0``). The cells are now made and
  tied first, and ``dont_touch`` is set on the gates, ties and tie nets afterwards.
- The second try set ``dont_touch`` before ``global_connect``, which skips such cells (``ODB-0383 ... is marked do not
  touch and will be skipped in global connections``), so no spare had a supply. ``global_connect`` now runs first, and a
  count in the session found 0 spare supply pins unconnected.
- The third try wrote the cluster number with ``%d`` in the check's dump, and Tcl read ``09`` as a bad octal number
  (``expected integer but got "09"``). It is written as text now.

Result
------

.. code-block:: text

   Spare cells: 91 clusters, 1001 spare cells, 273 tie cells
   spares took 2.2 s

   spares: 91 clusters, 273 tie cells, 0 in use
   check_spares: 0 failures
   kind    count  farthest site (um)  at
   flop       91               132.8  (2436.7, 183.3)
   buf        91               129.5  (1912.7, 153.1)
   inv       182               131.7  (10.3, 183.3)
   nand2     182               136.2  (2436.7, 187.1)
   nor2      182               131.8  (2436.7, 187.1)
   ao21       91               129.5  (1907.0, 156.9)
   mux2       91               129.5  (1912.0, 156.9)
   xor2       91               132.9  (10.3, 1052.7)
   check_spares: 466 rows, radius 150 um, 0 failures

The farthest sites lie at the core's east and west edges, next to the SRAM rows, where the grid points sit inside a halo
or a pin-edge blockage and their clusters moved inwards. Every kind is within 136.2 um of every row site, against the
plan's 150 um.

The floorplan, size and flow checks then failed on the spares, as they should have been told apart:
``check_floorplan.tcl`` (chains held 7,919 of 8,010 scan flops) and ``check_flow.tcl`` (91 unclocked register pins, the
spare flops' tied clocks). Both now count the spare flops apart, and ``check_size.tcl`` reports spare cells and their
tie cells apart from the logic cells (1,001 and 273). On the same database they then passed.

Faults
------

Each fault of ``tests/damage_spares.tcl`` failed the check on one line of its own (``make spares-test`` on this
database), and the spread failed with the central cluster (45) left out of the reading:

.. code-block:: text

   spare fault removed: 9 failures        (cluster 45 holds 0 flop, 1 expected, ...)
   spare fault rewired: 1 failures        (spare_45_nand2_0/A is on _000014_, not on a spare tie)
   spare fault tie-fanout: 1 failures     (spare_45_tie_1 drives 9 inputs, the fanout limit is 8)
   spare fault flop-clock: 1 failures     (spare_45_flop_0/CLK is on core_clk, not on a spare tie)
   spare fault flop-chain: 1 failures     (spare_45_flop_0/SCD is on scan_in[1], not on a spare tie)
   spare fault dont-touch: 1 failures     (spare_45_nand2_0 is not dont_touch)
   FAIL: a row site at (1200.2, 618.0) is 170.8 um from the nearest spare flop, the radius is 150 um

The first version of the faults lifted ``dont_touch`` for the edit and left it off, so each also failed on ``dont_touch``.
They now set it again, and only the named fault remains.

Not run here: legalization, timing and routing with the spares, which run spares-2 covers.
