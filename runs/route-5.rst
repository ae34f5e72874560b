route-5: fifth full build, with the ECO stage routing in a session of its own
===========================================================================

A fresh clone with an empty work area, run in steps: ``make final NUM_CORES=6`` at commit 25789b3, then ``make eco
NUM_CORES=12`` at commit 03204d6, whose first ECO pass completed and whose second pass stopped (FLW-0943, below); the second
pass by hand, with the command line of the Makefile's ECO pass, at commit 234ea9d; then ``make eco NUM_CORES=12`` at
234ea9d for the final views and GDS (its inputs brought up to date by content first, so that make redid neither pass), the
sign-off run signoff-5 (``make -k signoff-run own-checks NUM_CORES=12``) and ``make -k handoff handoff-check
power-reports``. The commits after 25789b3 change only the ECO stage, its Makefile rules and the records; the base
stages are those that ``make signoff`` builds at 234ea9d. The commits between 03204d6 and 234ea9d change only what the ECO
stage does for a net without a global route, which its first pass never met (its log has no such line), so the first
pass is the one that 234ea9d runs.

Base flow
---------

The base database is route-4's, bit for bit as far as read: the same inputs at the same six threads gave the same
detailed route (3,878,876 um of wire, 525,338 vias). See ``runs/route-4.rst`` for its stages.

ECO stage
---------

Pass 1 (sign-off extraction of the base, 12 threads, 45 min): 16 drivers of extracted misses and one weak driver buffered,
design repair (12 cells resized, 42 buffers), setup repair to -0.39 ns on placement estimates at the clock-gate enable
(u_cfg.u_cg_regs), hold to +0.03 ns; 103 cells new or resized, 193 nets without wires. The routing session freed 240 held
nets over new or moved cells and routed 437 nets; the attempts left 51, 19, 16, 15 and 6 router violations (the last with
the nets within 1 um of each violation freed, twenty iterations). Round 1: 18 antenna nets, 6 cells beside padded cells, no
open net; its routing left 4, 2, 1, 1 and 0. Round 2: 3 antenna nets, routing left 1, then 0. Round 3: nothing left. The
stage's last count was 0 violations and no net without wires; it does not count the 6 that the repair routing left, since
later routing calls route other nets.

Pass 2 (extraction of pass 1, 14 min): 6 drivers buffered, setup +0.12 ns and hold +0.03 ns on estimates, 28 cells new or
resized, 31 nets without wires, two of them (``net25288``, ``net25285``, the nets of two driver buffers made before the
incremental global route began) without a guide. At 03204d6 the routing session stopped on that (FLW-0943); 234ea9d gives
such a net the global routing cells around its pins as its guide. The attempts then left 11, 2 and 0 violations; round 1
(4 antenna nets) routed 19 nets with 0 left, and round 2 found nothing left.

Clock nets were not all left alone: the first routing of pass 1 freed 10 clock nets whose Metal1 or Metal2 wiring crossed a
new or moved cell (5 of them trunks under ``amc_clock``, routed anew under that rule, and 5 leaf nets), and later calls
freed 7 more leaf nets (read from the wiring files of both passes). Every other clock net kept its wires.

A partial sign-off run on the pass-1 database (``--only parasitics,slack,electrical,antenna,routing -D variant=eco1 -j 3``)
gave complete parasitics, setup met (+0.146 ns), hold met (+0.034 ns), no antenna violation, 4 slew pins (SRAM
``u_buf.ping[2]`` ``A_ADDR`` at 0.77 ns against 0.60) and 3 capacitance pins at the slow corner (the design repair's fanout
buffers fanout25276 at 363 fF and fanout25260 at 307 fF against 300), and one Metal2 spacing violation, between
``net18846`` and ``net21753`` at (2,265.575, 698.275) um: one of the 6 that the repair routing left.

Sign-off run signoff-5
----------------------

``signoff run signoff/amc.toml -j 12 -D work=build/flow -D variant=eco --record`` on the ECO database, with route-4's
``signoff/pending``:

.. code-block:: text

   SIGNOFF FAIL amc (not signed off): 23 passed; failed: lvs, parasitics, slack; open: routing, drc, electrical;
     not applicable: frozen, rebuilt, levels, faults, record
   FAIL  parasitics   fail pending/*: nothing fails under the pending row amc:parasitics: remove the row
   FAIL  slack        fail pending/*: nothing fails under the pending row amc:slack: remove the row
   FAIL  lvs          fail pending/*: nothing fails under the pending row amc:lvs: remove the row
   OPEN  electrical   capacitance, func and shift, slow: fanout25298/X 366.2 fF (at most 300); typical: 330.6 fF
   OPEN  routing      rules/Metal_Spacing/Metal2: 1: net18846 and net21753 at 2265.575 698.275 um
   OPEN  drc          rule/M2.b: 1 at (2265.61, 698.28) (2,842 s)
   figures: setup_slack_ns=0.14551 hold_slack_ns=0.034148 power_mw=83.244 wire_length_um=3.896e+06
            bench_decision_cycles=2213 bench_stall_cycles=0

Parasitics, slack and LVS failed only on the stale rows of route-4 (the open clock net and the setup miss are gone); the rows
were removed. Every slew limit is met; the one capacitance pin belongs to a fanout buffer that the second pass's design repair
placed (it is not in the first pass's database). The spacing violation is the one that the partial run on the first pass's
database found; the second pass did not route those nets.

Own checks (``make -k own-checks``): rules on routed wires: rule 2 passes (9,436 padded cells, 0 pairs), rule 3 passes (736
reserved tracks, 123,505 patches read, 0 shapes too close), rule 1 fails on 343 of 495 trunk nets as before (the check exits
with 20 failures); size passes (65,499 logic cells and inverters against 93,000); scan shift passes on all twelve chains;
the four-state check passes on the RTL and the ECO netlist; current density passes (worst 23.8% of the limit, Metal1); idle
standard-cell power is 11.21% of busy (9.18 mW against 81.92 mW, limit 15%).

Hand-off views and power
------------------------

``make -k handoff handoff-check power-reports`` built every view from the ECO database and read them back with no failure:
the LEF keeps all 736 reserved Metal5 bands open and its 136 pins match the database; the slow, typical and fast Liberty
abstracts each agree with the block's own timing on 352 arc values within 5.0 ps. Power by group is in
``runs/power-route-5.rst``. ``make eco-wiring-test`` on the second pass's first routing: the copy passes, and the same file
with one coordinate moved stops on FLW-0949.

A partial run with the new ``signoff/pending`` (``--only parasitics,slack,electrical,routing,lvs -j 4``) gave parasitics,
slack and LVS PASS and electrical and routing OPEN on their rows.

What the stage does next
------------------------

The spacing violation left by one routing call stays when later calls route other nets. The stage can carry the nets that a
call leaves in violation into the next call, and route once more at the end for any that remain; the fanout buffer wants a
third pass, or its driver buffered from the second pass's own extraction. Neither is written or run yet.
