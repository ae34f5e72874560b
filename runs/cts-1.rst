cts-1: skew balancing after the clock tree, judged at global routing
====================================================================

The clock tree stage and global routing of commit a011078 (``flow/clock_skew.tcl`` and the
reordered ``flow/post_cts.tcl``), run by ``make global-route WORK=...`` at six threads on a copy of route-5's placement
(route-5 and route-6 share it bit for bit). Route-6's base, from the same placement without balancing, is the reference.

Cause
-----

Route-5's tree stage left the ``core_clk`` registers 1.752 to 2.507 ns behind the port (0.756 ns of skew against the plan's
0.3 ns). The late end is a few gated branches far along the trunk (``u_buf.pong[1]``'s address gate at 2.507 ns, the pruning
capture gate at 2.44 to 2.49 ns); the early end is the free branch and gates near the root. Almost every buffer of the tree
is a ``sg13g2_buf_16``, and a probe on route-5's tree found 352 of 1,260 leaf nets more than 0.3 ns before the latest
register, most of them by less than 0.1 ns.

Fix
---

After the leaf moves, from the port down, each buffer whose registers all come more than 0.3 ns before the latest takes
the smallest size that keeps them no later than the latest and its loads' slew within 0.2 ns (slow corner); leaves still
early would get delay cells. The SRAM taps now follow the balancing, so each is timed to its capture flops as balanced.
A first probe with ``replace_cell`` alone read the resized nets without parasitics and pushed the latest register to
3.50 ns; each resize now estimates the nets at the cell's pins again.

Tool lines
----------

.. code-block:: text

   Clock skew: core_clk registers 2.069 to 2.499 ns before balancing
   Clock skew: 13 buffers made smaller, 0 delay cells; registers 2.217 to 2.496 ns

   clock_branches.txt (tree stage, after repair)     cts-1      route-6
   core_clk registers                                2.217 to 2.497 ns   1.752 to 2.507 ns
   skew                                              0.280 ns            0.756 ns
   worst clock slew at a register (slow)             0.230 ns            0.230 ns
   largest clock net fanout                          8                   8
   clock buffers (buf_16 / buf_8 / buf_4 / buf_2)    1,869 / 73 / 3 / 1  1,877 / 69 / 0 / 0

   global routing (repair at 0.3 ns setup and 0.08 ns hold margin)
   endpoints under the setup margin                  2,114               1,759
   after repair: worst / total / endpoints           -0.119 / -6.1 / 520  -0.124 / -7.3 / 1,275
   repair time                                       981 s               489 s
   overflow                                          0                   0

   mode reports at global routing (func, placement parasitics)
   slow setup / hold                                 +0.280 / +0.165 ns  +0.305 / +0.165 ns
   fast setup / hold                                 +2.210 / +0.033 ns  +2.225 / +0.077 ns

SRAM clock leads over their capture flops' mean arrival, from the tap report and the final SRAM arrivals: 0.44 to 0.51 ns
(route-6: 0.41 to 0.57 ns).

Result
------

At the tree stage the skew is 0.280 ns, inside the plan's 0.3 ns, for 13 smaller buffers and no new net. Global routing's
repair ends slightly better (fewer endpoints left, less total negative slack) and takes twice as long; fast-corner hold
drops from +0.077 to +0.033 ns before the ECO stage's hold repair. This run did not go on to detailed routing, the ECO stage
or sign-off, so the skew after routing and the sign-off figures with the balanced tree are not known yet.
