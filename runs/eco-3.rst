eco-3: the ECO stage of commit 850a2c4 on route-4's base database
==================================================================

The base database of run route-4 in a fresh clone of commit 850a2c4 (the SPEF open check added to eco-2's ECO stage), then
``make build/flow/results/ihp-sg13g2/amc/eco/6_1_fill.odb NUM_CORES=12``. The run did not reach sign-off: pass 2 stopped.

Pass 1 (14 min): as in eco-2, 16 drivers of extracted misses and one weak driver on a failing path buffered, 103 cells moved,
193 nets routed again, 0 router violations. Round 1 found 12 antenna nets (26 diodes), 6 cells beside padded cells and
``eq_clk`` open, which was routed anew; the last round found no antenna net, no padding miss and no open net by either test.

A partial sign-off run on the pass-1 database (``--only parasitics,slack,electrical,antenna,routing,lvs -D variant=eco1
-j 12``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  parasitics   fail pending/*: nothing fails under the pending row amc:parasitics: remove the row
   FAIL  slack        fail pending/*: nothing fails under the pending row amc:slack: remove the row
   OPEN  electrical   slow: 11 slew pins (worst place20670/A 2.758 ns against 2.507), 2 capacitance pins (the ECO's own
                      fanout buffer fanout25276 at 432 fF against 300); typical and fast: fanout25276 only
   OPEN  lvs          not run: the pass-1 database has no GDS
   OPEN  routing      no open and no short; rules/Metal_Spacing/Metal4: 19 and Metal5: 5, all beside trunk
                      clknet_5_5__leaf_u_score.lane[1].u_lane.pipe_clk (signal net _098853_, clknet_4_5__leaf_core_clk_regs,
                      a reserved-track obstruction)
   figures: setup_slack_ns=0.13572 hold_slack_ns=0.0312

Every loaded net has complete parasitics at every corner and the router check finds no open (unlike route-4 and eco-2),
setup and hold are met in both modes at every corner, and no antenna violation is left. What stays open on it is electrical,
where the design repair's fanout buffers are placed and sized without wire load, and 24 spacing violations around the trunk
that eco-2 left open: the router, with the trunk's rule off, routed that trunk's double-width wires and its neighbours to
spacings that the LEF's rules do not allow and counted no violation. The trunks have to stay out of the router's reach
while the ECO routes.

Pass 2 buffered four drivers, saw no setup miss, moved 28 cells and routed 34 nets again with no router violation, and then
stopped on its own check: one signal net, ``net25286``, has no wires (FLW-0933). It is one of the nets that the pass created;
why the router left it without wires was not looked into.
