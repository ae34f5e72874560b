route-2: second full build, with the rebuilt clock tree and the RTL fix
========================================================================

Commit 68a0827 (RTL, synthesis names, clock tree, margins, SRAM pin flops, ``scan_mode`` repair), built into
``build/flow-r2`` at ten threads through global routing, then detailed routing at twelve. The sign-off run signoff-2
(``signoff run signoff/amc.toml -j 9 -D work=build/flow-r2 --record``) judged the result.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1 min 15 s
     - 126,188 cells (64,969 logic cells), 7,919 flops, 2.11 mm\ :sup:`2`
   * - placement, SRAM pin flops, repair
     - 6 min
     - 316 read capture flops moved to their pins; ``scan_mode`` buffered (24 buffers in 6 nets)
   * - clock tree
     - 1 min 33 s
     - core_clk registers 1.735 to 2.438 ns (slow, placement parasitics), skew 0.70 ns, worst clock slew 0.18 ns, fanout 8
   * - global route
     - 11 min
     - no overflow; 753 buffers and 41 hold buffers in repair; 0 antenna violations
   * - detailed route
     - 60 min, then stopped
     - see below
   * - finish
     - 5 min
     - GDS without fill

The clock tree stage split 36 nets over fanout 8, moved 47 registers from trunk nets to leaf nets and 1,394 leaf buffers to
their sinks. The SRAM clocks lead their capture flops by 0.36 to 0.53 ns (the target is 0.5 ns within 0.15). Of 479 trunk
nets, all carry the double-width rule, and all but 19 have global-route guides only on Metal4 and Metal5 beyond their pins.

The flow's mode reports with its own post-route extraction:

.. code-block:: text

   func  slow setup wns -0.210 tns -0.210 hold wns 0.176
   func  fast setup wns  2.146 tns  0.000 hold wns 0.032
   shift slow setup wns  2.495 tns  0.000 hold wns 0.176
   shift fast setup wns  5.413 tns  0.000 hold wns 0.032

Detailed routing
----------------

The first detailed route fell from 23,872 violations to 10 within about twenty iterations and then circled round them to the
64th. Its two antenna rounds added 43 and 6 diodes and ended at 19 and, after a restart capped at 20 iterations, 69
violations. Every one of them lies in the first row above SRAM ``u_buf.ping[3].u_sram`` (y = 743.6 to 744.9 um), at the four
TopMetal1 straps over it (x = 174, 325, 553 and 704 um):

.. code-block:: text

   violation type: Short
       srcs: net:u_buf.ping\[3\].u_sram.dout\[46\] net:VSS
       bbox = (704.5400, 744.4400) - (704.7000, 744.8800) on Layer Metal2

The SRAM's pins face that row. The rail's via stack to the strap takes Metal2 0.7 um above them, and the read capture flops,
which now stand at the pins, route all 48 pin nets straight up through the same channel. Run route-1 had the same stacks and
pins with the flops spread, and routed clean.

A repair that destroyed the wires of the violations' nets and of every cell within 8 um (331 nets), rerouted them globally and
then in detail brought the count to 27 but left 64 nets without a complete route, among them nine clock nets. That database
is the one signed off here (the repair script is not kept in the flow). The stage is now capped at 20 iterations and two
antenna rounds, which saves about 40 minutes of iterations that change nothing.

Next: keep the capture flops of each SRAM off the columns of the rail stacks (or one row further up), and reroute from the
global route.

Sign-off
--------

signoff-2 passed lock, design, bench, size, placement, structure, grid, coverage, crossings, equiv, macros, power, ir,
corners, constrained, clocks, exceptions, gatesim, mutants and rtl. It failed slack (func slow setup -0.695 ns, three
clock-gate enables), electrical (42 slew and 9 capacitance pins at slow, 14 scan ports without a buffer), antenna (2 nets),
parasitics (64 nets incomplete), routing (64 opens, shorts and spacing above ``u_buf.ping[3]``, minimum area on rerouted clock
nets) and lvs (64 opens, 3 shorts). The sdc check failed on the reset inputs' shift budget, which had no port entry; the
entry was added after the run started, and the early run on the placed database of the same commit then passed sdc. The kit's
DRC deck found 139 violations: 14 Metal2 spacing at the shorts above ``u_buf.ping[3]``, one Metal4 spacing, and 57 Metal4 and
67 Metal5 minimum areas on the clock nets that the repair left unfinished. The goal ``die_area_um2`` failed at 3,043,460 um2
against 3,024,689: the outline script had recomputed the core from route-2's larger synthesized area, and now keeps the frozen
core. The run ended SIGNOFF FAIL, with 18 checks passed, and wrote ``runs/signoff.csv`` (setup -0.695 ns, hold +0.030 ns,
busy power 82.61 mW). Its failures of ``clocks``, ``rtl`` and ``record`` were only rows of the pending list that no longer
applied.

Own checks
----------

- ``check_rules.tcl``: rule 3 passes (738 tracks, 379 Metal5 patches measured, no shape too close). Rule 2 fails on three
  diodes of the post-route antenna repair. Rule 1 fails: 343 of 479 trunks leave Metal4 and Metal5 more than 1 um from a
  pin, most by a via stack of 2 to 7 um on Metal3 at a pin, up to 28.5 um, and 9 trunks have guides off Metal4 and Metal5.
- ``x_check.py`` on the routed netlist fails: the chains now end on flops with a synchronous reset, but those flops sit
  behind clock gates that stay closed during reset, so ``scan_out`` stays unknown.

Diagnosis after the run
-----------------------

The row in question should not have existed. The floorplan gave every macro a 10 um halo that rows are cut to, except the
bottom side of the upper SRAM of the back-to-back pair, which faces the lower one. A halo is stored as a normalized box, and
``cut_rows`` turns it with the instance: on the mirrored ``u_buf.ping[3]`` the empty side became the top, its pin side. Rows
were therefore cut 10 um below every other SRAM's pin edge but ran on 0.9 um above this one, with a rail and its via stacks
right over the pins. Read back from the floorplan database of route-2: rows ``ROW_194`` (y = 744.66 um) and up span the SRAM,
while the rows in front of ``u_buf.ping[0]`` start 10 um below its pins. Commit f6b7655 gives every macro a full halo and
makes ``check_floorplan.tcl`` fail when a row stands within 10 um of a pin edge; on route-2's placed database it fails with
``row ROW_194 at y 744.660 stands within 10 um of the pin edge of u_buf.ping[3]``, and on the placement of f6b7655 it passes.

