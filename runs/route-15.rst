route-15: release 1.3 candidate with release 1.2's pins, built from a clean checkout of 78b05ae
==============================================================================================

``/var/cache/amc/release13.sh 78b05ae route-15`` (not committed): main cloned afresh into an empty folder at 02:28 UTC,
``make signoff NUM_CORES=8`` with an empty HOME, then ``signoff run signoff/amc.toml --release`` with the locked limits
beside the checkout. 78b05ae places every signal pin but the clocks where release 1.2's LEF has it
(``flow/pre_global_place.tcl``) and carries the ECO stage's far-diode step (7c6c5f7). Route-14's ECO first pass and
route-14's sign-off check ran beside it until 03:37, and two long bench cases until 03:41.

Stages
------

.. code-block:: text

   synthesis to global placement            02:28 to 02:39
   resize, detailed placement, clock tree   02:39 to 02:53
   global routing with its repair           02:53 to 03:22   (the repair took 1,067 s, against 417 s in route-13)
   routing stage (decaps, trunks, signal)   03:22 to 04:10
   fill, finish, base GDS and reports       04:10 to 04:16
   ECO stage, first pass (with extraction)  04:16 to about 05:40
   ECO stage, second pass                   from about 05:42, running when the session ended

Base database against route-13's
--------------------------------

.. code-block:: text

                                              route-13 (1257aca)      route-15 (78b05ae)
   pins placed at release 1.2's places        no (128 shapes moved)   136 of 136 (3_3_place_gp.log: "Pins: 136 pins placed")
   pin check on the placed database           (not in the flow)       134 of 134 signal pins equal (CI at 78b05ae, dev run)
   setup after the tree's repair (flow)       -0.435 ns               -0.281 ns
   global routing: overflow, wire length      0, 5,238,216 um         0, 5,350,111 um
   setup at global routing, func (flow)       see route-13            -0.258 ns, hold +0.191 ns
   decap cells                                18,220, 576.2 pF        17,774, 560.2 pF
   base 6_final: setup func slow, hold fast   -0.199 ns, +0.007 ns    -0.807 ns (tns -2.07), -0.090 ns
   (flow report with the flow's extraction)

The base database misses setup by more than route-13's: its worst endpoint is the enable of the register file's clock gate
(``u_cfg.u_cg_regs.u_cell/GATE``), reached from the input ``m_axis_tready``, the same endpoint that route-14's first pass
left at -0.032 ns. The fast corner's hold miss (-0.090 ns) is for the ECO stage's hold repair.

ECO stage, first pass (from the log, before routing)
----------------------------------------------------

.. code-block:: text

   ECO: 184 registers far from their leaf buffer moved to a nearer leaf net
   ECO: 13 drivers buffered
   ECO: amc_sram_diode_393 moved from 104.0 um to 11.4 um of wire21644/A
   ECO: amc_sram_diode_2278 moved from 141.3 um to 4.2 um of u_cfg.tbl_rdata\[31\]$_DFF_P_/D
   ECO: 2 far diodes moved beside their gates
          0* | ... |   -1.109 | ... |     49 | u_cfg.u_cg_regs.u_cell/GATE     (sign-off extraction)
       final | ... |   -0.892 | ... |      2 | u_cfg.u_cg_regs.u_cell/GATE
   ECO: 9 chained rebuffer cells removed
   ECO: 1 drivers buffered
   worst slack max 0.10
   worst slack min 0.03
   ECO: 17905 cells new or resized, 459 nets to route again

The setup repair alone left the clock gate's enable at -0.89 ns; the weak-driver step then buffered the one output on that
path with more than 1 ns of slew, and the estimate reached +0.10 ns before routing.

Pins on the base database
-------------------------

Read at 04:35 on the base ``6_final.odb``, ahead of the hand-off: ``write_abstract_lef -bloat_occupied_layers`` (as
``scripts/handoff_views.tcl`` writes the abstract, without the hand-off's post-processing by ``scripts/handoff_lef.py``),
then ``scripts/lef_pins.py`` against release 1.2's summary, and the pin check on the database:

.. code-block:: text

   lef_pins: 198 pin shapes against tests/cases/amc_lef_pins.txt, 0 differences
   check_pins: 134 signal pins against 134 in tests/cases/amc_lef_pins.txt, 0 differ

The hand-off's own ``make lef-pins`` on the final LEF has not run yet.

ECO stage, first pass after routing
-----------------------------------

.. code-block:: text

   ECO round 1: 104 antenna nets, 0 cells beside padded cells, 0 open nets (), 5 routing violations left
   ECO round 2: 9 antenna nets ... ECO round 3: 1 antenna nets
   ECO round 4: 0 antenna nets, 0 cells beside padded cells, 0 open nets (), 0 routing violations left
   ECO: 0 routing violations, 0 nets without wires

``signoff run signoff/amc.toml --only parasitics,electrical,slack -D variant=eco1 -j 4`` on the first pass's routed
database (05:42 to 05:47, beside the second pass):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout24711/X 314.5 fF (at most 300),
              place20516/X 302.5 fF (at most 300)          (the same in shift)
   FAIL  slack        29 of 30 items passed
   figures: setup_slack_ns=-0.20206 hold_slack_ns=0.02931

No SRAM pin is over its limit. The two misses are buffer outputs, which the second pass buffers (its electrical step), and
the setup miss is for the second pass's repair:

.. code-block:: text

   second pass, on the first pass's routed database with its sign-off extraction:
   ECO: 1 registers far from their leaf buffer moved to a nearer leaf net
   ECO: 2 drivers buffered
   ECO: 0 far diodes moved beside their gates
          0* | ... |   -0.180 | ... |     13 | u_dec.status_beat1\[1\]$_DFFE_PP_/D
       final | ... |    0.102 | ... |      0 | u_score.lane\[0\].u_lane.position_low2\[1\]\[18\]$_DFF_P_/D
   ECO: 0 chained rebuffer cells removed
   hold repair: +0.029 ns to +0.030 ns (estimate)

The second pass routed clean (three rounds, 0 antenna nets, 0 routing violations) by 06:01, and the flow wrote the ECO
variant's ``6_final.odb``. ``signoff run signoff/amc.toml --only parasitics,electrical,slack -j 4`` on it (06:01 to 06:05):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout24787/X 323.6 fF (at most 300)   (also shift)
   FAIL  slack        29 of 30 items passed
         fail setup/func/slow_1p08V_125C: -0.46449 ns (at least 0), u_parser.word_q[1]$_DFF_P_/Q to
              u_mom.magnitude_s[1]$_DFF_P_/D; 13 of 16442 endpoints miss, by 3.529 ns in all
   figures: setup_slack_ns=-0.46449 hold_slack_ns=0.030417

The second pass left the final database worse than its estimate (+0.102 ns): a fanout buffer that it made drives 323.6 fF,
and 13 endpoints miss setup by up to 0.464 ns. The route-4 case that the plan names for the two passes recurs: a pass times
the nets it changes on placement estimates, and here no pass follows to repair them with their extraction. The cause of the
0.46 ns path (wire or buffer) was not read before the session ended. Route-15 is no release as it stands; the build was
stopped at 06:06 in its sign-off run.

Not run: the full sign-off, the own checks, the hand-off with ``make lef-pins``, and the release bars.
