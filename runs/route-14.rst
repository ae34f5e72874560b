route-14: route-13's flow with the far-diode step in the ECO stage (no release candidate)
========================================================================================

Purpose: show on a sign-off extraction that the ECO stage's far-diode step (``flow/eco_diodes.tcl``, 7c6c5f7) clears the
capacitance misses that failed route-13, before a new base is built with the pinned pins.

1. ``/var/cache/amc/release13.sh b864f90 route-14`` (not committed: it clones main afresh into an empty folder and runs
   ``make signoff NUM_CORES=8`` with an empty HOME), from 00:21 UTC. The base database was built in one piece by 01:50. Its
   ``6_final.def`` and ``6_final.v`` equal route-13's byte for byte (``md5sum``), so the base flow repeats exactly at eight
   threads. The run was stopped at 02:00 in the ECO stage's first start, since route-13's sign-off had shown the far diodes.
2. In the same work area at 7c6c5f7, whose change is the ECO stage's alone (``flow/eco.tcl``, ``flow/eco_diodes.tcl`` and
   the Makefile's list of the stage's inputs): ``make eco NUM_CORES=8``, 02:00 to 03:33 (``/var/cache/amc/release14b.sh``, not
   committed). ``make`` kept every base stage. The second pass was stopped at its start at 03:33 to free the cores for
   route-15, since this database keeps route-13's moved pins and cannot be released.
3. ``signoff run signoff/amc.toml --only parasitics,electrical,slack -D variant=eco1 -j 4`` on the first pass's routed
   database, 03:33 to 03:37.

First pass at 7c6c5f7
---------------------

.. code-block:: text

   ECO: 157 registers far from their leaf buffer moved to a nearer leaf net
   ECO: 9 drivers buffered
   ECO: amc_sram_diode_759 moved from 32.6 um to 11.4 um of wire21566/A
   ECO: amc_sram_diode_2218 moved from 80.3 um to 8.0 um of u_cfg.tbl_rdata\[25\]$_DFF_P_/D
   ECO: amc_sram_diode_2238 moved from 81.5 um to 8.0 um of u_cfg.tbl_rdata\[27\]$_DFF_P_/D
   ECO: amc_sram_diode_2258 moved from 110.2 um to 8.0 um of u_cfg.tbl_rdata\[29\]$_DFF_P_/D
   ECO: 4 far diodes moved beside their gates
   ECO: 74 chained rebuffer cells removed
   worst slack max 0.04
   worst slack min 0.03
   ECO: 18307 cells new or resized, 386 nets to route again
   ECO round 1: 113 antenna nets, 0 cells beside padded cells, 0 open nets (), 1 routing violations left
   ...
   ECO round 4: 0 antenna nets, 0 cells beside padded cells, 0 open nets (), 0 routing violations left
   ECO: 0 routing violations, 0 nets without wires

The diodes move to the row just above the partial blockage in front of the table SRAM's pin edge, 8 um below their
registers. Unlike route-13's first pass, this one left no antenna net after its rounds (four rounds, against two nets left
after five).

Sign-off checks on the first pass's database
--------------------------------------------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 240 s
   PASS  parasitics   3 of 3 items passed, 241 s
   FAIL  slack        29 of 30 items passed, 242 s
         fail setup/func/slow_1p08V_125C: -0.032369 ns (at least 0), m_axis_tready to u_cfg.u_cg_regs.u_cell/GATE;
              1 of 16442 endpoints miss, by 0.03237 ns in all
   hold slack +0.031149 ns

With the diodes beside their gates, no pin is over a slew, capacitance or fanout limit at any corner in either mode, where
route-13's final database had two. The setup miss is the first pass's, which the second pass repairs with this
extraction (route-13's second pass started at -0.188 ns and ended at +0.092 ns at sign-off); the second pass, the full
sign-off and the own checks were not run on this database.

Not run: the second pass, the full sign-off, the own checks and the hand-off. The database keeps route-13's pins (128 moved
against release 1.2's), so it is no release candidate.
