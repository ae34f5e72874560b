route-9: trunks first, decaps and the signal routing around held trunks (development)
=====================================================================================

Development builds in this session's work area (``make final NUM_CORES=4``, base flow at its pinned six threads), restarted
at the stage that each fix changed. Synthesis and placement are route-8's flow unchanged; the clock tree stage moves the
trunk cells clear of the rail via stacks (``flow/trunk_place.tcl``), and the routing stage's hook places decaps, routes the
trunks alone and holds them (``flow/pre_route.tcl``).

First try: the signal nets in the flow's own session (commit 8181c2f)
----------------------------------------------------------------------

.. code-block:: text

   Decap: 14215 sg13g2_decap_8, 4189 sg13g2_decap_4, 579.2 pF
   Trunks, attempt 1: 495 nets routed, 495 copied back, 0 violations naming 0 trunks, 5 trunks to route again
   Trunks, attempt 2: 5 nets routed, 5 copied back, 0 violations naming 0 trunks, 0 trunks to route again
   Trunks: 495 trunk nets, 0 left to the signal routing, 0 reach more than 1 um past their pins off Metal4 and Metal5
   [INFO DRT-0199]   Number of violations = 18831.   (iteration 0; then 4982, 4539, 47, 1, 1, 0)
   [INFO DRT-0198] Complete detail routing.
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The router routed every signal net around the 495 held trunks without a violation in seven iterations, then crashed while
writing the access points back into the database. The held trunks are special nets with special pins, and the database
read from ``5_1_grt.odb`` carries the global router's access points; the sessions that route from DEF (the trunk session,
the ECO stage) have none and never crashed. Fix: the signal nets are routed in a session of their own from DEF as well,
with the trunks held there, and their wiring is copied back (``flow/signal_route.tcl``). The stage's own routing call is
then skipped, and the antenna repair after it is left to the ECO stage's rounds.

Second try: the signal nets from DEF (commit d22ad77)
-----------------------------------------------------

.. code-block:: text

   ECO route: 82746 nets to route                   (trunks held as special nets from the DEF)
   [INFO DRT-0199]   Number of violations = 18616.  (iteration 0; then 4952, ..., 44, 6, 0)
   Signal routing: 82746 nets routed, 82746 copied back, 0 violations
   Trunks: 495 held trunk nets wired again
   filler_placement: [WARNING DPL-0004] Placed in rows check failed (3).  [ERROR DPL-0033]

The routing, the copy of 82,746 nets' wiring and the trunks' restore all passed; the filler stage then stopped on three
trunk cells (``amc_clock_split_25``, ``clkbuf_leaf_1_core_clk``, ``delaybuf_30_core_clk``) that the clearance step had
fixed past the end of a row cut short by an SRAM halo, so that the legalizer left them there. Fix (commit 0ffd27a): a clear
position must lie inside the cell's row, the next one is tried otherwise, and the step ends with the placer's check, so that
such a cell stops the clock tree stage. Replayed on the clock tree database after a legalization, the three cells moved
clear inside their rows and the check passed.

The release build (route-10) starts from that commit.
