route-1: first routed database, GDS and sign-off run
=====================================================

Commit 804f2ab, ``make final`` (place at eight threads, clock tree and global route at eight, detailed route
and finishing at twelve), then ``signoff run signoff/amc.toml -j 8`` on the routed database of the base flow (run
signoff-1).

Scan
----

The first synthesis with twelve scan ports gave 574 flops on ``eq_clk`` and 7,259 on ``core_clk``. The chains were stitched
after global placement: chain 0 holds the 574 ``eq_clk`` flops, chains 1 to 11 hold 659 or 660 each. The floorplan check
traced every chain through the repair buffers to its own ``scan_out`` port on the placed, clock-tree and routed databases.
The shift simulation (``scripts/scan_shift.py``) passed on the stitched netlist before repair, with each chain's measured
length equal to the stitching report. It failed on copies with one link cut (chain 0) and one link inverted (chain 7),
and only on those chains.

Placement and clock tree
------------------------

Placement with the chains stitched ended at a worst slack of -0.02 ns (TNS -0.14 ns) at the slow corner with ideal clocks.
The tree builder made one tree for the root of each clock and one for each of the 82 clock gates. Its delay buffers
balance the gated branches against the root, which puts the insertion delay at 3.5 to 4.0 ns at the slow corner for
``core_clk`` and 0.8 to 1.5 ns for ``eq_clk`` (``clock_branches.txt``):

.. code-block:: text

   branch                                        sinks levels   min_ns  mean_ns   max_ns  skew_ns
   core_clk                                        456 7,...,25    1.913    3.519    3.817    1.904
   u_score.lane\[1\].u_lane.u_cg_pipe.u_cell      1195  10,11    3.481    3.635    3.874    0.393
   u_mom.u_cg.u_cell                               896    8,9    3.583    3.719    3.774    0.191
   eq_clk                                           46    3,8    0.769    1.143    1.350    0.581
   u_buf.ping\[0\].u_sram.u_macro                  3.105 ns, 15 buffers below core_clk

The root branch's spread comes from the clock gates, which are its sinks and sit 1.9 ns from the port. The SRAM clock pins
arrive 0.58 to 0.75 ns before their capture flops, a little more than the 0.5 ns asked. The chosen trunk nets lie up to
1.84 mm from the SRAM clock pins, because the selection weighs distance at only 0.4 ns a millimetre, and those long wires
are the longest off-layer segments of rule 1 below. After the tree, timing repair left a worst slack of -1.49 ns in the
flow's own report.

Global and detailed routing
---------------------------

Before global routing 2,305 diodes went beside the SRAM pins and the gates that SRAMs drive. Global routing had no
overflow (Metal2 52%, Metal3 47%, Metal4 20%, Metal5 19% of the derated resources). Repair at global route took the setup
slack to 0.000 ns and left one hold endpoint 0.003 ns inside the 0.05 ns margin. Detailed routing started at 23,711
violations and ended at none, with 3,859,783 um of wire and 531,002 vias. Antenna repair added 900 diodes and jumpers at
global route and 63 diodes after detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (h:min)
     - Threads
   * - global placement with stitching
     - 0:04
     - 8
   * - clock tree
     - 0:04
     - 8
   * - global route with repair
     - 0:28
     - 8
   * - detailed route
     - 1:09
     - 12

Sign-off (signoff-1, base database)
-----------------------------------

The run took 49 minutes at eight jobs, most of it in the DRC deck. Passed: lock, design, size, bench, coverage, mutants, structure, placement, antenna, grid, equiv, macros, parasitics,
routing, lvs, drc, power, ir, constrained, exceptions, sdc, goals. The DRC deck found no violation in the GDS, and the
router's checker none in the database. Busy-window power was 86.25 mW (clock 33.06 mW, SRAMs 1.35 mW) and the static drop
0.12% (1.44 mV). The clock arrives at the flops 3.07 ns after the port at the slow corner, with 0.64 ns of skew. Missed:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.83512 ns, u_mom.abs_a[3]$_DFF_P_/Q to u_mom.a_low[23]$_DFF_P_/D; 27 of 16265 endpoints miss
   hold/func/fast_1p32V_m40C: -0.019718 ns, ... to u_buf.pong[3].u_sram.rdata[44]$_DFF_P_/SCD; 2 of 16259 endpoints miss
   setup/shift/slow_1p08V_125C: -4.2761 ns, core_rst_n to u_buf.ping[3].u_sram.addr_q[6]$_DFF_P_/D; 980 of 16273 endpoints miss
   slew/func/slow_1p08V_125C: 827 pins over; worst ANTENNA_711/A 13.71 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C: 31 pins over; worst u_buf.ping[1].u_sram.u_macro/A_DOUT[9] 86.05 fF (at most 64)
   clocks slew/func/typ_1p20V_25C: 490.17 ps (at most 150), u_score.res_dist_a[7]$_SDFF_PP0_/CLK; 33 of 7833 pins over
   crossings unlisted/func: 2768 crossings with no [[crossing]] entry
   gatesim synth: fails from seed3, ones: ERROR 12.320 ns: status packet 0 ended after one beat
   gatesim final: fails from seed1, seed3, ones: ERROR 55711.320 ns: result port idle for 50000 ns
   rtl registers: 1438 of 7430 registers' next states differ from the RTL (unmatched registers u_buf.lane_word[0], ...)

Diagnosis:

- The moment unit's 12-bit square ``a_low`` is one stage of about 30 small cells. It met at placement and at global route,
  and lost 0.4 ns to the routed wires and the sign-off extraction, which adds the kit's via resistances and 12% capacitance
  at the slow corner to what the flow's own extraction gives.
- The slew misses are one net: ``scan_mode``, held constant by case analysis in both modes, so that no repair step buffered
  its 82 gate test enables, reset bypasses and antenna diodes. The capacitance misses are SRAM read-data pins, whose
  limit is 64 fF, loaded by the antenna diodes beside their gates.
- In ``shift`` the reset synchronizer bypass hands the raw reset to the whole synchronous reset net, so the reset inputs'
  7.3 ns bound covers the full reset fan-out. The flow repairs only ``func`` timing.
- The gate-level failures from random starts on the synthesized netlist come from the bench judging the result port before
  the reset has acted. The final netlist's failure from seed 1 is different and is open.

Own checks on the same database:

- Rules (``scripts/check_rules.tcl``): rule 1 failed. 1,041 of 1,395 trunk nets leave Metal4 and Metal5 for more than a
  1 um pin stub, the longest by 992.84 um on Metal3 (``delaynet_55_core_clk``, the net that the table SRAM's clock was hung
  on), and one trunk has lost its double-width rule. The global router's clock layer range did not hold these nets. Rule
  2 failed on four antenna diodes that the router's repair placed against padded flops. Rule 3 found no Metal5 wire on or
  beside a reserved track, but 363 router patches on Metal5 cannot be measured, so the check fails.
- Scan shift (``scripts/scan_shift.py`` on the routed netlist): all 12 chains shift with their stitched lengths.
- Idle power (``scripts/check_idle_power.py`` on two power runs, ``signoff/amc.toml`` and ``signoff/amc_idle.toml``):
  passed. Standard-cell power is 11.29 mW in the idle window and 84.91 mW in the busy window, 13.3%. Of the idle power,
  8.87 mW is the clock tree above the gates and the ungated flops.
- Four-state check (``scripts/x_check.py`` on the routed netlist): failed. Every ``scan_out`` is unknown after reset,
  because each chain ends on a flop without reset. The RTL run passes.
- Current density (``scripts/check_current.py`` on the sign-off IR output): passed, the worst use 27.3% of the limit on
  Metal1 and 4.4% on Via1 to Via3. TopMetal1 carries no current in that analysis, because its pins are the feed points.

Fixes that followed: the ECO stage (``flow/eco.tcl``) repairs slew, capacitance, setup and hold on the routed database with
the sign-off extraction of each corner, with ``scan_mode`` released during ``repair_design`` and the clock tree held in
place, and routes the changed nets again (run eco-1). The crossings got their ``[[crossing]]`` entries. The bench got its
start-up fix.

Repeat after the bench fix (base-function)
------------------------------------------

``signoff run signoff/amc.toml --only gatesim,crossings,rtl -j 8`` on the same database, with the bench of commit 4642a40
and the ``[[crossing]]`` entries: gatesim passed every run on both netlists from three random starts and from all ones, and
crossings passed (each crossing listed and of its scheme's structure). The rtl check is unchanged: 1,437 registers are
unmatched by name and ``u_buf.tag_offset[0]`` differs.
