eco-2: the ECO stage of commit 9f3239b on route-4's base database
==================================================================

The base database of run route-4 (copied into a fresh clone of commit 9f3239b), then the two ECO passes of that commit
(``make build/flow/results/ihp-sg13g2/amc/eco/6_1_fill.odb NUM_CORES=4``). Commit 9f3239b adds to route-4's ECO stage a
buffer beside the driver of every extracted slew and capacitance miss before the design repair, and beside every output over
1 ns of slew on a path that still misses setup after the timing repair. The run did not reach sign-off: pass 2 stopped.

Pass 1
------

16 drivers of extracted slew and capacitance misses buffered, then the design repair and the setup repair (6 endpoints), and
one weak driver on a failing path buffered: the nand4_1 that drove the configuration registers' clock-gate enable. 103 cells
moved and 193 nets were routed again; round 1: 12 antenna nets, 6 cells beside padded cells, ``eq_clk`` open (routed anew);
round 2: one antenna net; round 3 clean; 0 router violations.

A partial sign-off run on the pass-1 database (``--only parasitics,slack,electrical,antenna -D variant=eco1 -j 12``):

.. code-block:: text

   figures: period_ns=7.3 setup_slack_ns=0.13572 hold_slack_ns=0.0312
   FAIL  slack        fail pending/*: nothing fails under the pending row amc:slack: remove the row
   FAIL  antenna      fail pending/*: nothing fails under the pending row amc:antenna: remove the row
   OPEN  electrical   slow: 11 slew pins (worst place20670/A 2.758 ns against 2.507; din_q[32] flops of four buffer SRAMs
                      behind the ECO's own fanout buffer fanout25276, 432 fF against 300; u_buf.ping[2] A_ADDR[4] 0.735 ns
                      against 0.595), 2 capacitance pins; typical and fast: fanout25276 only
   FAIL  parasitics   1 of 83257 loaded nets have no or partial parasitics: clknet_5_5__leaf_u_score.lane\[1\].u_lane.pipe_clk

Setup and hold are met in both modes at every corner (+0.136 ns and +0.031 ns), and no antenna violation is left, against
-1.008 ns on route-4's own ECO database. The remaining electrical misses come from the ECO's own fanout buffers, which the
design repair places and sizes without wire load (EST-0027).

Pass 2
------

Four more drivers buffered, no setup miss left in its view (worst +0.12 ns with margin), 28 cells moved, 34 nets routed
again. Detailed routing then stopped in post-processing:

.. code-block:: text

   [ERROR DRT-0206] checkConnectivity error.

on ``clknet_5_5__leaf_u_score.lane[1].u_lane.pipe_clk``, the trunk that pass 1 had left open.

Diagnosis
---------

In route-4 and here, one trunk net a run came out of the ECO's routing in two pieces, and the ECO's open check (extraction
that cannot order a net from a pin) did not see it; the router's own connectivity check saw it only when it routed the
database again. The trunks' rule is off while the ECO routes, so the router treats their double-width wires as ordinary
wires that it may cut back. What is open for the ECO stage: keep the trunks out of the router's reach (for example as special
nets while the ECO routes) or find opens by connectivity rather than by wire order, and give the design repair wire loads
for the nets it creates.
