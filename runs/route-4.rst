route-4: fourth full build, with the ECO stage on the routed database
=====================================================================

A fresh clone with an empty work area, run in steps: ``make final NUM_CORES=6`` at commit 4ac62a1, then ``make eco
NUM_CORES=12`` at commit 840a53f, then the sign-off run signoff-4 (``make -k signoff-run NUM_CORES=11``, that is
``signoff run signoff/amc.toml -j 11 -D work=build/flow -D variant=eco --record``) and the own checks at the same commit.
The commits between 4ac62a1 and 840a53f change only the ECO stage, its Makefile rules and the sign-off variant, so the base
stages are those that ``make signoff`` at 840a53f builds. The base flow carries one fix from route-3's reports: scan chains
end on a flop with an active-low synchronous reset (``flow/stitch.tcl``).

Base flow
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (6 threads)
     - Result
   * - synthesis
     - 1 min 27 s
     - as route-3
   * - placement, stitching, repair
     - 6 min
     - 12 chains of 574 and 667 to 669 flops; chain 0 ends on ``u_ingress.s_axis_tready`` (reset by the eq_clk reset
       synchronizer), chain 6 takes its end flop from chain 3
   * - clock tree
     - 2 min 45 s
     - core_clk registers 1.752 to 2.507 ns (slow, placement parasitics), skew 0.756 ns, worst clock slew 0.230 ns
   * - global route
     - 13 min
     - no overflow; setup repair found 1,759 endpoints under its 0.3 ns margin, upsized 681 cells, added 462 buffers and
       ended 0.124 ns short of the margin with 1,275 endpoints under it; 35 hold buffers
   * - detailed route
     - 67 min
     - 0 violations; after the antenna rounds 0 violations and 0 antenna nets
   * - finish
     - 3 min
     - flow report: func slow setup -0.609 ns, fast hold +0.034 ns

The four-state check on the base netlist passed (``x_check PASS (6_final)``): ``scan_out[0]`` is known from the fourth
eq_clk edge of the reset, as required.

A partial sign-off run on the base database (``--only parasitics,slack,electrical,antenna,routing -D variant=base -j 5``)
gave: parasitics and routing pass, no antenna violation, setup in func at the slow corner -1.141 ns at 5 endpoints (-1.859 ns
in all, worst ``u_ingress.u_core_rst_sync.u_sync.q`` to ``u_cfg.u_cg_regs.u_cell/GATE``), 21 slew and 2 capacitance pins
over at the slow corner and one table SRAM data pin at the typical corner, hold +0.034 ns.

The worst path ends in a nand4_1 that drives 0.19 pF of wire to the configuration registers' clock gate, 3.26 ns of slew. The
gate's clock arrives 0.9 ns before the launching flop's, since it is a sink near the root of the tree.

ECO stage
---------

Two passes of ``flow/eco.tcl`` at commit 840a53f, each with the sign-off extraction of its input database.

.. list-table::
   :header-rows: 1

   * - Pass
     - Input
     - Repair
     - Routing
   * - 1 (14 min)
     - base database
     - 43 buffers and 12 resized cells for 43 slew, 30 capacitance and 19 fanout misses; setup on 6 endpoints: 29 cells
       upsized, 9 pin swaps, ending at -0.35 ns as the repair sees it; no hold miss
     - 87 cells moved, 169 nets routed again, 0 violations; round 1: 18 antenna nets (35 diodes), 6 cells beside padded
       cells (moved), open net ``eq_clk`` (routed anew); rounds 2 and 3: one antenna net that four diodes a round did not
       mend, left to sign-off
   * - 2 (10 min)
     - pass 1 with its own extraction
     - 19 buffers for 27 slew, 33 capacitance and 7 fanout misses; one setup endpoint, -0.536 ns with margin, left at
       -0.46 ns
     - 30 cells moved, 45 nets routed again, 0 violations; round 1: 3 antenna nets (4 diodes); round 2 clean

Sign-off of the ECO database (signoff-4)
----------------------------------------

signoff-4 passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement,
macros, grid, power, ir, corners, clocks, sdc, constrained and exceptions, and goals (22 checks). One clock net left open by
the ECO's rerouting fails four checks, antenna failed only on route-3's pending row (nothing fails under it), and slack and
electrical are open:

.. code-block:: text

   FAIL  parasitics   fail slow_1p08V_125C: 1 of 83260 loaded nets have no or partial parasitics (unrouted or open?):
                      clknet_0_u_buf.pong\[2\].u_sram.dout_clk
   FAIL  routing      fail opens: 1 of 83260 signal nets open: clknet_0_u_buf.pong[2].u_sram.dout_clk
                      (clkbuf_3_2__f_u_buf.pong[2].u_sram.dout_clk/A on Metal1 at 1214.210 198.655 um does not reach
                      clkbuf_0_u_buf.pong[2].u_sram.dout_clk/X); rules/Min_Area/Metal4: 2 on the same net
   FAIL  lvs          fail opens: 1 opens: clknet_0_u_buf.pong[2].u_sram.dout_clk is in 2 pieces
   FAIL  drc          fail rule/M4.d: 2 of 'Min. Metal4 area (um2) = 0.144' at (1368.00, 202.02), (1368.00, 198.66)
   FAIL  antenna      fail pending/*: nothing fails under the pending row amc:antenna: remove the row
   OPEN  slack        fail setup/func/slow_1p08V_125C: -1.0081 ns (at least 0), u_ingress.u_core_rst_sync.u_sync.q$_DFF_P_/Q
                      to u_cfg.u_cg_regs.u_cell/GATE; 1 of 16438 endpoints miss, by 1.008 ns in all
   OPEN  electrical   slow: 30 slew pins (worst u_cfg.u_cg_regs.u_cell/GATE 3.265 ns against 2.507), 3 capacitance pins
                      (worst fanout25282/X 432 fF against 300); typical: 2 slew pins (table SRAM A_DIN[11] 0.591 ns
                      against 0.476), 1 capacitance pin
   SIGNOFF FAIL amc (not signed off): 22 passed; failed: routing, antenna, drc, lvs, parasitics; open: slack, electrical

Hold is met (+0.034 ns, fast corner), busy power is 83.31 mW. The DRC deck took 2,496 s.

Own checks on the ECO database: scan shift passes (12 chains, 7,919 flops), the four-state check passes on the RTL, the base
netlist and the ECO netlist, size passes (57,640 logic cells placed, 0.89 of the plan), current density passes (worst 23.8%,
Metal1), idle power 11.23% of busy (target 15%). The routed rule check fails: rule 2 passes (9,436 padded cells, 0 pairs),
rule 1 finds 343 of 495 trunks leaving Metal4 and Metal5 beyond pin access (9 with guides off them), and rule 3 finds 21
shapes of ``clknet_4_1__leaf_core_clk_regs`` within the rule's spacing of a reserved track. The floorplan check after it did
not run. The hand-off views stopped at ``handoff_sdc.tcl``, which refuses a SPEF that leaves a driver partially annotated.

Diagnosis
---------

- Timing. The repair reads the sign-off extraction, but a net that it changes loses its extracted load only on the side that it
  splits off, and the new side is timed without wires (EST-0027). Pass 2 saw the clock-gate enable's nand4_1 still driving the
  whole 0.19 pF wire, and there is no larger NAND4. The same stale view let the slew misses of the input stand. Commits
  after 840a53f buffer the driver of every extracted slew and capacitance miss before the design repair, and every output
  over 1 ns of slew on a path that still misses setup after it (``amc_buffer_drivers``).
- Opens. The router counts no open. The extraction check of each round found ``eq_clk`` cut from its port in pass 1 and had
  it routed again, but it does not see every open: ``clknet_0_u_buf.pong[2].u_sram.dout_clk`` was left in two pieces.
- Trunk rule. With ``amc_clock`` taken off while the ECO routes, trunks that the router touched were routed at the layers'
  own spacing; once the rule is put back, rule 3 measures them against the rule's double spacing and finds 21 shapes of
  ``clknet_4_1__leaf_core_clk_regs`` too close to reserved tracks.
- What the ECO closed: the four-state check, rule 2 (0 pairs among 9,436 padded cells, against 9 router diodes in route-3),
  and, on the base database, the router's own antenna repair left no net over the ratio.
