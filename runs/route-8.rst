route-8: the balanced clock tree through the whole sign-off, from a clean checkout (signoff-8, release 1.0)
===========================================================================================================

Commit 43b5a00, cloned afresh into an empty folder with an empty work area (``build`` a link to an empty cache folder), and
``make signoff NUM_CORES=12``, started at 10:24:36 and ended at 14:03:41 UTC (3 h 39 min; other runs shared the machine).
The base flow ran at its pinned six threads, the ECO stage, the sign-off run and the own checks at twelve. Nothing was
started by hand. The trunk routing call of the ECO stage was off (``ECO_TRUNKS`` = 0, the default).

Against route-6 the commit changes the clock tree stage (a011078, a3bfe43: skew balancing after the tree in
``flow/clock_skew.tcl``, SRAM taps after it) and the ECO stage (3a2c2fb, 6446aee: the trunk call, off here, and the
extraction folder emptied before each pass).

Stages
------

.. code-block:: text

   base flow (synthesis to GDS, 6 threads)     10:24 to 12:18   6_final.def identical to route-7's base (md5 4abc0cec...)
   ECO pass 1 (sign-off extraction of base)    12:18 to 12:53   24 slew and 20 fanout violations: 70 buffers in 64 nets,
                                                                12 resized; setup: 2 buffers, 4 resized; 24 hold buffers
                                                                repair routing: 256 nets (601 with neighbours), 59 violations,
                                                                then 8, 1, 1, 0; round 1: 26 antenna nets, 11 cells moved;
                                                                rounds 2 and 3: 2 and 1 antenna nets; round 4 clean
   ECO pass 2 (sign-off extraction of pass 1)  12:53 to 13:06   7 buffers in 13 nets, 1 removed, 3 for setup, 1 hold buffer;
                                                                26 nets: 8, 1, 2, 0; antenna rounds 3, 1, 0
   ECO views and GDS                           13:06 to 13:09
   sign-off run signoff-8                      13:09 to 13:49   (DRC 2,433 s)
   own checks, hand-off views, power reports   13:49 to 14:03

The same ECO stage at eight threads on route-7's base (the same database bit for bit, run by hand as ``make -o final eco``)
gave the same setup and hold figures to the picosecond.

Sign-off (signoff-8)
--------------------

.. code-block:: text

   SIGNOFF PASS amc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   setup  func  slow +0.107 ns (u_mom.square_i[0] to u_mom.a_stage3[21]), typ +1.500, fast +2.215
   hold   func  slow +0.170, typ +0.094, fast +0.031 ns (u_dec.entry_beat0[1][53] to u_cfg.cfg_err_count[8]/SCD)
   setup  shift slow +2.643, hold shift fast +0.031 ns
   electrical  0 pins over at every corner; worst slew u_cfg.u_table.u_macro/A_ADDR[4] 0.471 ns (limit 0.595, slow)
   routing     0 opens of 83,441 signal nets, 0 rule violations, 0 shorts
   drc         862 KLayout rules, 0 violations (density not checked); lvs, antenna, parasitics pass
   clocks      slew 139.6 ps at typical (limit 150); port skew core_clk 0.228 ns in func, 0.272 ns in shift, eq_clk 0.037 ns
   power 83.27 mW (workload window, typical); IR drop 0.101% VSS, 0.095% VDD
   wire 3,903,399 um, 527,834 vias; cells 86,305 placed, utilization 64.2%

Figures are in ``runs/signoff.csv`` (written by ``--record``). Against route-6: setup 0.028 ns less (a moment-unit path, no
longer ``m_axis_tready``), hold 0.003 ns less, 0.2% more wire.

Own checks
----------

- rules on routed wires (``check_rules.tcl``): rule 2 passes (9,436 padded cells, 0 pairs), rule 3 passes (736 reserved
  tracks, 123,585 patches read, 0 shapes too close); rule 1 fails on 337 of 495 trunks (9 with guides off Metal4 and Metal5
  beyond pin access; farthest 316.6 um, ``amc_clock_split_26_net``, a via on Metal3), 21 failures. ``make signoff`` ends
  with status 2 for this one target.
- floorplan passes (utilization 0.521 at synthesis, 0.642 routed; 12 chains, 7,919 scan flops); size passes (64,969 logic
  cells and inverters against 93,000); scan shift passes (12 chains, 574 and 667 to 669 flops, 1,402 random and 733
  alternating cycles); the four-state check passes on the RTL and on the ECO netlist; current density passes (worst 24.1% of
  the limit, Metal1; 3.6% on Via1 to Via3).
- idle power: 9.139 mW against 81.941 mW of busy standard-cell power, 11.15% (limit 15%); ``runs/power-route-8.rst``.

Hand-off views
--------------

``make -k handoff handoff-check power-reports``: every view built; the read-back check found 0 failures (136 pins, all 736
reserved Metal5 bands open, 352 arc values of each Liberty abstract within 5.9 ps of the block's timing at the slow corner
and 5.4 ps at the typical and fast corners). Each Liberty abstract is written in a session of its own corner.

Clock tree
----------

.. code-block:: text

   tree stage (placement parasitics)    core_clk registers 2.217 to 2.497 ns (skew 0.280 ns), worst slew 0.230 ns; eq_clk 1.261 to 1.313
   final database, signoff-8's SPEF     core_clk registers 2.118 to 2.661 ns (skew 0.543 ns), worst slew 0.178 ns; eq_clk 1.261 to 1.328
   (route-6 on the same terms: tree stage 0.756 ns, final 0.806 ns)

The final figures come from ``scripts/clock_final.tcl`` (``make clock-final``, added after this commit and run by hand on
route-8's database and views). The widest branch after routing is the scoring job gate ``u_score.u_cg_job`` (101 sinks,
2.253 to 2.661 ns, 0.408 ns within the branch); at the tree stage the branches were balanced to 0.280 ns overall. The
balancing works on placement parasitics, and the routed wires of the larger branches spread their sinks' arrivals again.

Result
------

The balanced tree takes the register skew on the signed-off database from 0.806 to 0.543 ns and keeps every sign-off check
passing. The plan's 0.3 ns is still missed, and rule 1 (337 trunks) is open; both stand in ``signoff/pending``.

SRAM clocks at the tree stage: pins at 1.788 to 1.967 ns, each 0.44 to 0.51 ns ahead of its capture flops' mean arrival at tap
time (2.276 to 2.411 ns); taps 58 to 575 um from the SRAM on ungated nets.
