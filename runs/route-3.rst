route-3: third full build, from a clean checkout by make signoff
=================================================================

Commit f6b7655, ``make signoff NUM_CORES=12`` in a fresh clone with an empty work area: synthesis to GDS, then the sign-off
run signoff-3 (``signoff run signoff/amc.toml -j 12 -D work=build/flow --record``), the own checks, the hand-off views and
the power reports, in one piece. The build carries three fixes from route-2's reports:

- Every macro keeps a full 10 um halo. In route-2 the mirrored ``u_buf.ping[3]`` had its halo's empty side turned onto its
  pin edge, so a row with its rail's via stacks ran 0.9 um above the pins and detailed routing did not converge there.
- Scan chains end on a flop with a dominant synchronous reset on an ungated clock, and every scan port has a buffer.
- Design repair keeps 20% of each slew and capacitance limit in hand.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 1 min 6 s
     - 64,969 logic cells, as in route-2
   * - placement, stitching, repair
     - 6 min
     - 12 chains of 574 and 667 to 669 flops (chain 6 takes its end flop from chain 3), 24 scan port buffers; placement
       estimate -0.17 ns; rows cut 10 um in front of every pin edge (``check_floorplan.tcl`` passes)
   * - clock tree
     - 1 min 31 s
     - core_clk registers 1.637 to 2.505 ns (slow, placement parasitics), skew 0.87 ns, worst clock slew 0.23 ns, fanout 8
   * - global route
     - 18 min
     - no overflow (Metal2 53%, Metal3 47%); 52 buffers in design repair; setup repair 736 upsized and 535 buffers, ending at
       -0.141 ns against its 0.3 ns margin; 37 hold buffers; 212 diodes
   * - detailed route
     - 45 min
     - 0 violations at the fourth iteration; two antenna rounds (47 diodes), 0 violations, one net over the antenna ratio
   * - finish
     - 3 min
     - GDS without fill

The flow's mode reports with its own post-route extraction:

.. code-block:: text

   func  slow setup wns  0.025 tns 0.000 hold wns 0.119
   func  fast setup wns  2.158 tns 0.000 hold wns 0.021
   shift slow setup wns  2.473 tns 0.000 hold wns 0.119
   shift fast setup wns  5.393 tns 0.000 hold wns 0.021

The tree stage's branch report gives the ungated ``core_clk`` branch (388 sinks) 1.630 to 2.366 ns and the gated branches
2.08 to 2.50 ns, so the register skew of 0.87 ns comes from the balance between free and gated branches, as in route-2.

Sign-off
--------

signoff-3 passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, power, ir, corners, clocks, sdc, constrained and exceptions (21 checks). The kit's DRC deck found no violation (density
not checked), LVS matched, the router's check found nothing, and the parasitics were complete; drc, lvs, routing,
parasitics and goals still failed, each on a route-2 row of ``signoff/pending`` that no longer applied:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3047 s
           fail pending/*: nothing fails under the pending row amc:drc: remove the row
   SIGNOFF FAIL amc (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, goals; open: antenna, slack, electrical

Three checks are open on the database itself:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.26896 ns (at least 0), u_ingress.u_core_rst_sync.u_sync.q$_DFF_P_/Q to
        u_cfg.u_cg_regs.u_cell/GATE; 14 of 16438 endpoints miss, by 1.324 ns in all
   fail slew/func/slow_1p08V_125C: 20 pins over; worst u_score.lane[0].u_lane.scale1[1]$_DFF_P_/D 3.229 ns (at most 2.507)
   fail nets: 1 nets break an antenna rule: _099976_ on Metal3 at _186901_/A2 (ratio 249.18, at most 200.00)

The worst setup path leaves the core reset synchronizer and reaches the clock gate of the configuration registers through
six buffers of the reset tree, two of them buf_2 cells loaded with 259 and 323 fF (0.68 and 0.84 ns of slew), then a nand4_1
with 1.23 ns of slew. The next ones are the pruning clock-gate enables from ``u_cfg.entry_valid``, a lane squarer stage and a
moment-unit stage. The flow's own final report read +0.025 ns on the same database. The slew misses are single nets: each of
ten o21ai_1 cells near y = 800 um drives one lane-0 ``scale1`` register near y = 370 um, 435 um away, and the table SRAM's
write-data pins see up to 0.84 ns against their 0.60 ns limit. These are the ECO stage's work: upsizing along the reset tree
and the enable paths, and a buffer on each long net.

With ``signoff/pending`` rewritten for these three misses, a partial run on the same database
(``signoff run signoff/amc.toml --only parasitics,goals,antenna,slack,electrical -j 4 -D work=...``) passed parasitics and
held antenna, slack and electrical open under the new rows. Its goals check could not judge, since a partial run measures
none of the goal figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - route-2
     - route-3
   * - scan shift (``scan_shift.py``)
     - pass, 12 chains
     - pass, 12 chains of 574 and 667 to 669 flops
   * - size (``check_size.tcl``)
     - pass, 57,640 logic cells
     - pass, 57,640 logic cells (0.89 of 65,000)
   * - floorplan (``check_floorplan.tcl``)
     - pass (route-2's core was the wrong one)
     - pass, 52.1% at synthesis, 63.3% routed
   * - rules (``check_rules.tcl``)
     - fail: rule 1 343 trunks, rule 2 3 diodes
     - fail: rule 1 334 of 491 trunks, rule 2 9 diodes; rule 3 passes
   * - four-state (``x_check.py``, routed netlist)
     - fail, seven scan outputs unknown
     - fail, ``scan_out[0]`` at eq_clk edges 4 to 8
   * - current density (``check_current.py``)
     - not recorded
     - pass, worst Metal1 at 25.4% of its limit
   * - idle power (``check_idle_power.py``)
     - not run (13.3% on route-1)
     - pass, 11.1%

The four-state miss is the new chain-end rule's own: chain 0 ends on ``u_ingress.write_bin[0]``, whose reset comes from the
FIFO's clear sequence and acts only at the ninth eq_clk edge, while the check reads every output from the fourth. A chain 0
end on a flop of the eq_clk domain's own reset is the fix.

The hand-off views did not build: ``mk/handoff.mk`` picks the sign-off SPEF files by a wildcard when make reads its rules,
and in one ``make signoff`` from an empty work area they did not yet exist (``test 0 -eq 1``). The views are now built by a
make of their own after the sign-off run. Run so in the same checkout (``make handoff handoff-check NUM_CORES=8``) they
built from route-3's database, and the read-back check passed:

.. code-block:: text

   LEF: 736 reserved Metal5 tracks, 100.0% of their bands (track and 0.21 um on each side) open
   LEF: 136 pins compared with the database
   amc_slow.lib: 352 arc values compared, largest difference -6.7 ps (rising_edge m_axis_tdata[14] rise)
   note: slow: the block's derated timing differs from the Liberty setup arcs by up to -212 ps (m_axis_tready fall)
   check_views: 0 failures

The Liberty abstracts carry no OCV derate, which is why the block's derated timing differs from them by up to 212 ps at the
slow corner.
