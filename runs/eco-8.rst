eco-8: far registers moved to a nearer leaf net, on route-10's base
===================================================================

A development run: route-10's work area copied without its ECO results, and ``make -o final eco`` at commit f780cf9's flow
files (``WORK=build/eco8/flow NUM_CORES=6``), whose only change against route-10 is the ECO stage's step for registers far
from their leaf buffer. route-10's base database is route-9's bit for bit (``6_final.def`` md5 6bc3b3ae...). Started at
01:53 beside route-10's sign-off run.

Cause
-----

route-10 failed sign-off on one clock pin: ``u_score.lane[1].u_lane.gain[0][8]`` at 154.24 ps of slew at the typical corner
against 150, on a leaf net whose ``sg13g2_buf_16`` stands 860 um away while its other five loads lie within 20 um. Timing
repair at global routing clones registers next to their loads and leaves the clone and the original on the original's leaf
net. Nothing after the tree moves a register to another leaf.

Fix
---

Before its repairs the ECO stage moves every register more than 100 um from its leaf buffer to the nearest leaf net of the
same branch (the same clock port or gate) that has a free load and a nearer buffer. Leaf nets that clock an SRAM keep their
loads. Both nets lose their wires and route again in the stage's routing session.

.. code-block:: text

   ECO: u_score.lane\[0\].u_lane.gain\[1\]\[8\]$_DFFE_PP_ moved from clknet_4_4__leaf_u_score.lane\[0\].u_lane.param_clk
        (885 um) to clknet_4_13__leaf_u_score.lane\[0\].u_lane.param_clk (40 um)
   ECO: 133 registers far from their leaf buffer moved to a nearer leaf net
   ECO: 18542 cells new or resized, 387 nets to route again      (route-10: 202)
   repair routing and rounds: antenna 134, 13, 3, 1, 1 nets; 0 routing violations, 0 nets without wires
   ECO route trunks: 0 trunk nets leave Metal4 and Metal5 beyond pin access
   worst slack max 0.11, min 0.03 (the pass's own estimate)

Of the 133, the lane gain and scale registers moved by 600 to 890 um, and most of the others, ingress words among them,
from 100 to 150 um to 30 to 106 um.

Sign-off on the first pass
--------------------------

``signoff run signoff/amc.toml --only clocks -D variant=eco1`` on the first pass's database:

.. code-block:: text

   pass slew/func/typ_1p20V_25C: 133.29 ps (at most 150), u_buf.ping[3].u_sram.addr_q[3]$_DFF_P_/CLK; 0 of 7919 pins over
   pass port_skew/func/slow_1p08V_125C/core_clk: 0.24137 ns (at most 0.5)
   clock_skew_ns=0.36736  (route-10's final database: 0.40292)

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10, final database
     - eco-8, first pass
   * - worst clock pin slew, typical
     - 154.24 ps
     - 133.29 ps
   * - clock_skew_ns (sign-off)
     - 0.403
     - 0.367
   * - port skew, core_clk, func, slow
     - 0.240 ns
     - 0.241 ns

The check's only other item failed on the pending row, which names route-10's pin and which nothing under it fails here.

Second pass and full sign-off
-----------------------------

The second pass and the stage's final views were finished later at the same flow files (f780cf9's flow, unchanged at
f6a2f2a), with the make recipe's commands run by hand from the second pass on (``NUM_CORES=6``), and then the whole
sign-off run without ``--record``:

.. code-block:: text

   signoff run signoff/amc.toml -j 6 -D work=build/eco8/flow -D variant=eco --out build/signoff/eco8

.. code-block:: text

   second pass: ECO: 0 registers far from their leaf buffer moved to a nearer leaf net
                ECO: 18477 cells new or resized, 61 nets to route again
                ECO round 2: 0 antenna nets, 0 cells beside padded cells, 0 open nets, 0 routing violations left
   SIGNOFF PASS amc: 30 passed; not applicable: frozen, rebuilt, levels, faults      (drc 3,481 s of the run)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-10 (signoff-10)
     - eco-8, final database
   * - clock_slew_ps (typical, worst register pin)
     - 154.24
     - 133.30
   * - clock_skew_ns
     - 0.403
     - 0.367
   * - port_skew_ns
     - 0.240
     - 0.257
   * - setup slack, func, slow
     - +0.052 ns
     - +0.028 ns
   * - hold slack, fast
     - +0.031 ns
     - +0.032 ns
   * - power_mw (workload)
     - 83.21
     - 83.09
   * - IR drop, DRC violations, router violations
     - 0.141%, 0, 0
     - 0.141%, 0, 0

This pending row for the clock pin was removed at f6a2f2a, before the release candidate's build, since sign-off fails a
row under which nothing fails.

Own checks on the final database
--------------------------------

``make -k own-checks WORK=build/eco8/flow SIGNOFF=build/signoff/eco8 NUM_CORES=4``, ended with status 0:

.. code-block:: text

   check_rules.tcl      rule 1: 0 of 495 trunk nets leave Metal4 and Metal5 beyond pin access; rule 2: 9,436 padded
                        cells, 0 pairs; rule 3: 0 shapes too close, 124,643 patches read
   check_floorplan.tcl  passed, utilization 0.521 at synthesis, 0.641 routed
   check_size.tcl       passed
   scan_shift.py        SCAN SHIFT PASS: 12 chains, 7919 flops
   x_check.py           PASS on the RTL and on the ECO netlist
   check_current.py     passed, worst 23.2% of the limit (Metal1)
   check_idle_power.py  passed, idle over busy standard-cell power 0.1118 (limit 0.15)

Not run
-------

The hand-off views and the final clock report were not built from this database; the release candidate's one-piece build
builds them. The step's threshold of 100 um is not tuned: 133 registers moved where one pin failed.
