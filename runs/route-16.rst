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
   sign-off run with --record               from 15:54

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
