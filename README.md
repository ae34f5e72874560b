# Fretwork-AMC

Fretwork-AMC is the automatic modulation classifier of a microwave backhaul test receiver. It takes equalized symbols (12-bit I
and Q) in blocks of 2,048 on an AXI4-Stream input clocked by the equalizer, forms fourth- and sixth-order cumulants to keep the
two most likely square QAM orders (QPSK to 4096-QAM), scores the block's likelihood under each of them in two scoring lanes, and
sends the winner, both scores and the cumulants on a 64-bit AXI4-Stream result port. It is one flat level, `amc`, on IHP SG13G2
at 137 MHz with nine SRAMs, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed amc, run route-2](doc/amc_routed.png)

**Status: not signed off.** The second full build (run route-2, commit 68a0827) carries the RTL fix of the moment unit, the
rebuilt clock tree, flop names kept through synthesis and the repair margins measured in run gap-1. Its sign-off run
(signoff-2, SIGNOFF FAIL with 18 checks passed) is summarized below, in `runs/route-2.rst` and in `runs/signoff.csv`. Detailed routing did not converge in the first row above one SRAM
(`u_buf.ping[3]`), so the GDS carries DRC violations there, and a repair of those nets left 64 nets open. The misses are
listed below and in `signoff/pending`. The RTL is frozen (see below).

## Targets and results

Figures come from the runs named (records in `runs/`). Run route-2 is the routed database of commit 68a0827 in
`build/flow-r2`; signoff-2 is the sign-off command's run on it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Decision latency, two retained orders | at most 2,400 core cycles | 2,213 | bench `test=workload`, signoff-2, 68a0827 |
| Input stalls under a continuous 112 MHz stream | 0 | 0 | bench `test=workload`, signoff-2 |
| Testbench runs on RTL | all pass | 10 of 10 (14 of 14 items) | signoff-ms |
| Coverage | 90% lines and branches | 99.1% lines, 96.3% branches | signoff-2 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (the two survivors proved equivalent by `make prove-mutants`) | signoff-ms (bench and mutants only), commit of the `moment_steps` case |
| Gate-level bench, synthesized and final netlists | all pass from every start | passed (`gatesim`) | signoff-2 |
| RTL against the final netlist | every register | passed (`rtl`, 6 of 25,911 points on random runs) | signoff-2 |
| Busy power, workload window | | 82.61 mW | signoff-2 |
| Static IR drop | at most 3% per rail | passed (`ir`) | signoff-2 |
| Planned size | about 65,000 logic cells (the specification estimates 31,000) | 57,640 logic cells placed (0.89), 64,969 synthesized | `check_size.tcl`, route-2; synth-8, 68a0827 |
| Size bar | at most 1.5 x 62,000 | passed (65,485 logic and inverters) | signoff-2 |
| Utilization, 2:1 outline | 52% at synthesis | 51.8%, 63.7% routed without fillers | `check_floorplan.tcl`, route-2 |
| Setup, `func`, slow corner | no violation | -0.695 ns, 3 endpoints (clock-gate enables in pruning) | signoff-2 |
| Setup, `shift`, slow corner | no violation | met | signoff-2 |
| Hold, both modes, fast corner | no violation | met (+0.030 ns) | signoff-2 |
| Flow against sign-off, 200 worst endpoints | | placement estimate up to 0.53 ns optimistic at p90, post-route extraction 0.30 ns | gap-1, on route-1 |
| Clock insertion delay, `core_clk`, slow | under 2.5 ns | 1.74 to 2.44 ns (tree stage, placement parasitics) | route-2 |
| Clock skew, `core_clk` registers | under 0.3 ns | 0.70 ns (not met) | route-2 |
| Clock slew at registers, port registers' skew | at most 150 ps at typical | passed (`clocks`) | signoff-2 |
| SRAM clock lead over capture flops | 0.5 ns within 0.15 | 0.36 to 0.53 ns | route-2 |
| Clock fanout | at most 8 | 8 | route-2 |
| Scan chains | at most 700 flops, one clock each | 12 chains, 574 and 667 to 668 flops, all shift | `scan_shift.py`, route-2 |
| Three rules on the routed database | no violation | rule 3 passes (379 Metal5 patches measured); rule 2: 3 diodes; rule 1: 343 of 479 trunks leave Metal4/5 by more than 1 um at a pin | `check_rules.tcl`, route-2 |
| No control output unknown after reset (Icarus) | none | RTL: none; routed netlist: `scan_out` unknown | `x_check.py`, route-2 |
| Idle against busy standard-cell power | at most 15% | 13.3% on route-1 | power-route-1 |

## RTL freeze

The RTL was frozen at commit 4642a40 with twelve scan chains. The outline that 52% starting utilization at 2:1 fixes is a core
of 2,426.88 x 1,213.38 um and a die of 2,447.04 x 1,236.06 um (3,024,688 um²), which the locked limits now hold as a goal.
Since then one change went in, for a reason from a report: the moment unit's 12-bit squares and its sixth-order reduction are
split over two stages (route-1 missed setup there by 0.84 ns), at the same latency.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table with the clock-tree findings C1 to C8
  (`doc/design_review.rst`) and integration notes for the chip team (`doc/integration.rst`).
- Bit-exact reference model with its self-test (`model/`), and RTL of every unit at full size (`rtl/`) with `LANES` = 2.
- Synthesis keeps every flop's own name (`flow/synth.tcl`), so the sign-off `rtl` check pairs every register of the
  synthesized netlist with the RTL (0 unmatched, 0 differing, 5 left to random runs).
- Clock tree: trunk buffers every 500 um sized for double-width Metal4/5, no clock net over fanout 8, registers off the trunk
  nets, leaf buffers at their sinks, SRAM tap buffers fed from nearby ungated nets, and a per-clock and per-branch report.
- Constraints for `func` and `shift`; in `shift` the reset inputs are timed as shift data. The flow reports both modes
  after every stage.
- Hand-off views by `make handoff` (GDS, LEF abstract, Liberty at three corners, netlists, SPEF, stand-alone SDCs) and their
  read-back check `make handoff-check`, which passed on the views of route-1 and failed on seven damaged ones. On route-2 the
  build stops, as it should, because the sign-off SPEF leaves the 64 open nets partly annotated. The Liberty abstracts carry no
  OCV derate (see `doc/integration.rst`). Power reports by `make power-reports` (runs/power-route-1).

Open (each listed in `signoff/pending`):

- Detailed routing leaves shorts in the first row above `u_buf.ping[3]`. The cause was found after the run: the halo of that
  mirrored SRAM was empty on its pin side, so a row and its rail's via stacks ran 0.9 um above the pins (runs/route-2).
  Commit f6b7655 gives every macro a full halo, and the floorplan check now fails on such a row. The repair attempt on route-2 left 64 nets open, so DRC, LVS, the parasitics and
  the antenna checks fail on that database (runs/route-2).
- Setup in `func` misses by 0.695 ns at three clock-gate enables (`u_prune.u_cg_c42` and others), next to nets that the repair
  left open.
- Electrical: 42 pins over the slew limit and 9 over the capacitance limit at the slow corner, one SRAM data pin over 64 fF,
  and 14 scan ports without a port buffer. Commit f6b7655 buffers every scan port after stitching and gives design repair a
  20% margin on slew and capacitance.
- Clock skew 0.70 ns against the plan's 0.3 ns.
- The die of route-2 (3,043,460 um²) breaks the locked outline goal, because the outline script recomputed the core from the
  larger netlist; it now keeps the frozen core, from the next build.
- Rule 1 at pin stubs (343 trunks), rule 2 at three post-route diodes (the padding hook runs after global routing only).
- The four-state check on the routed netlist: the chains end on flops with a synchronous reset, but those flops sit behind
  clock gates that are closed during reset. Commit f6b7655 ends every chain on a flop with a dominant synchronous reset on an
  ungated clock (a chain whose band has none borrows the nearest from another band).
- The ECO stage is being rebuilt (`flow/eco.tcl`); no ECO database is adopted.

- Release 1.0 has not been made.
- `make signoff` has not run in one piece; route-2's stages ran one by one, with the route stage restarted by hand. A run
  of `make signoff` from a clean checkout of f6b7655 (signoff-3) was started after these fixes; its results are not in this
  README until it ends.
- The specification and the model disagree on two corner cases of `eq_rst_n` (a header still in the FIFO, a complete packet
  held in the parser); the specification follows the RTL.

The block is flat, so there is no hierarchy to time flat.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs the model's self-test, the check of the committed
cases, the sign-off tool's lock, design, bench, coverage and mutant checks, the four-state check on the RTL, the flow
through global placement (scan chains stitched) with the project's checks, and the sign-off tool's early run on the placed
database. On a clean checkout with an empty HOME it took 15 minutes 27 seconds (commit 97910ff, four flow threads, beside a twelve-thread routing run).

| Command | Result |
|---|---|
| `make test` | the checks above |
| `make place` | synthesis, floorplan, grid, placement and scan stitching in `build/flow`, with the rule, floorplan, flow and size checks |
| `make final` | clock tree, global and detailed routing, fill and the base flow's GDS |
| `make eco` | the ECO stage on the routed database (flow variant `eco`) and its final views and GDS |
| `make signoff` | everything from a clean work area to the GDS, the sign-off run with `--record`, the own checks, the hand-off views and the power reports (hours, outside CI) |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff` and their read-back check |
| `make power-reports` | busy and idle power by group in `build/power` |
| `make own-checks` | rules on routed wires, floorplan, size, scan shift, four-state check, current density, idle power |
| `make count` | synthesis with two and three lanes and both cell counts |
| `python3 tests/gen_cases.py` | regenerates the testbench's cases from the model |
| `python3 model/retention.py` | the retention study of the review |

Each flow stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder. `WORK` sets
the work folder (default `build/flow`), and the sign-off takes it as `-D work=...`.

## Tools

- `signoff`, the machine's sign-off command, which judges every check named above.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout,
  Python 3 (NumPy optional).
- The IHP SG13G2 kit in `$PDK_ROOT`, with its standard cells and the RM_IHPSG13_1P_256x48 and 256x32 SRAMs.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | interface specification, design plan, review table |
| `rtl/` | SystemVerilog of `amc` and its units |
| `model/` | bit-exact reference model and retention study |
| `tb/`, `tests/` | top-level testbench, case generator and generated cases |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS configuration and Tcl hooks |
| `scripts/` | floorplan, rule, flow, size, current-density and idle-power checks, scan shift and four-state simulations |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
