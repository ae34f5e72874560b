# Fretwork-AMC

Fretwork-AMC is the automatic modulation classifier of a microwave backhaul test receiver. It takes equalized symbols (12-bit I
and Q) in blocks of 2,048 on an AXI4-Stream input clocked by the equalizer, forms fourth- and sixth-order cumulants to keep the
two most likely square QAM orders (QPSK to 4096-QAM), scores the block's likelihood under each of them in two scoring lanes, and
sends the winner, both scores and the cumulants on a 64-bit AXI4-Stream result port. It is one flat level, `amc`, on IHP SG13G2
at 137 MHz with nine SRAMs, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed amc, run route-3](doc/amc_routed.png)

**Status: not signed off.** The third full build (run route-3, commit f6b7655) ran as `make signoff` from a clean checkout,
in one piece: synthesis to GDS, the sign-off run signoff-3 with `--record`, the own checks, the hand-off views and the power
reports. Detailed routing converged to zero violations, and DRC, LVS, routing, parasitics and the outline goal pass on the
database itself. signoff-3 ended SIGNOFF FAIL with 21 checks passed: drc, lvs, routing, parasitics and goals failed only
because `signoff/pending` still held their route-2 rows, which are now removed, and three checks are open: slack (func slow
setup -0.269 ns, 14 endpoints), electrical (20 slew pins at the slow corner) and antenna (one net). The misses are listed
below and in `signoff/pending`, with their causes in `runs/route-3.rst`. The RTL is frozen (see below).

## Targets and results

Figures come from the runs named (records in `runs/`). Run route-3 is the routed database of commit f6b7655, built by
`make signoff` in a clean checkout; signoff-3 is the sign-off command's run on it, and its figures are in `runs/signoff.csv`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Decision latency, two retained orders | at most 2,400 core cycles | 2,213 | bench `test=workload`, signoff-3, f6b7655 |
| Input stalls under a continuous 112 MHz stream | 0 | 0 | bench `test=workload`, signoff-3 |
| Testbench runs on RTL | all pass | 10 of 10 (14 of 14 items) | signoff-ms, 97910ff |
| Coverage | 90% lines and branches | 99.1% lines, 96.3% branches | signoff-3 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (the two survivors proved equivalent by `make prove-mutants`) | signoff-ms, 97910ff (signoff-3 ran without the `moment_steps` case: 27 of 30) |
| Gate-level bench, synthesized and final netlists | all pass from every start | passed (`gatesim`) | signoff-3 |
| RTL against the final netlist | every register | passed (`rtl`, 4 of 25,911 points on random runs) | signoff-3 |
| Busy power, workload window | | 83.04 mW | signoff-3 |
| Static IR drop | at most 3% per rail | passed (`ir`) | signoff-3 |
| Current density on the supply grid | within the LEF limits | passed, worst 25.4% of the limit (Metal1) | `check_current.py`, route-3 |
| Planned size | about 65,000 logic cells (the specification estimates 31,000) | 57,640 logic cells placed (0.89), 64,969 synthesized | `check_size.tcl`, route-3 |
| Size bar | at most 1.5 x 62,000 | passed (64,969 cells, buffers and ties aside) | signoff-3 |
| Utilization, 2:1 outline | 52% at synthesis | 52.1%, 63.3% routed without fillers | `check_floorplan.tcl`, route-3 |
| Die area | at most 3,024,689 um² | 3,024,688 um² (2,447.04 x 1,236.06 um), passed (`goals`) | signoff-3 |
| Setup, `func`, slow corner | no violation | -0.269 ns, 14 endpoints, -1.32 ns in all | signoff-3 |
| Setup, `shift`, slow corner | no violation | met (+2.286 ns) | signoff-3 |
| Hold, both modes, every corner | no violation | met (+0.017 ns, fast corner) | signoff-3 |
| Flow against sign-off, 200 worst endpoints | | placement estimate up to 0.53 ns optimistic at p90, post-route extraction 0.30 ns | gap-1, on route-1 |
| Flow against sign-off, worst setup endpoint | | flow +0.025 ns, sign-off -0.269 ns | route-3, signoff-3 |
| Clock insertion delay, `core_clk`, slow | under 2.5 ns | 1.64 to 2.51 ns (tree stage, placement parasitics) | route-3 |
| Clock skew, `core_clk` registers | under 0.3 ns | 0.87 ns (not met) | route-3 |
| Clock slew at registers, port registers' skew | at most 150 ps at typical | passed (`clocks`, worst 134 ps) | signoff-3 |
| SRAM clock lead over capture flops | 0.5 ns within 0.15 | 0.36 to 0.53 ns | route-2 (not measured on route-3) |
| Clock fanout | at most 8 | 8 | route-3 |
| Scan chains | at most 700 flops, one clock each | 12 chains, 574 and 667 to 669 flops, all shift | `scan_shift.py`, route-3 |
| Three rules on the routed database | no violation | rule 3 passes (391 Metal5 patches measured); rule 2: 9 router diodes abut padded flops; rule 1: 334 of 491 trunks leave Metal4/5 beyond pin access | `check_rules.tcl`, route-3 |
| No control output unknown after reset (Icarus) | none | RTL: none; routed netlist: `scan_out[0]` unknown at eq_clk edges 4 to 8 | `x_check.py`, route-3 |
| Idle against busy standard-cell power | at most 15% | 11.1% (9.07 mW against 81.71 mW) | `check_idle_power.py`, route-3 |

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
- Routing: route-3 routed to zero violations of the router's check and of the kit's DRC deck (without density), is LVS
  clean, and its parasitics are complete (signoff-3). The macro halos keep every rail 10 um from the pin edges.
- Constraints for `func` and `shift` pass `sdc`, `constrained` and `exceptions`; setup in `shift` and hold in both modes
  are met at every corner. The clocks check passes.
- Scan: every chain ends on a flop with a dominant synchronous reset on an ungated clock, every scan port has a buffer, and
  all twelve chains shift (route-3).
- Hand-off views by `make handoff` (GDS, LEF abstract, Liberty at three corners, netlists, SPEF, stand-alone SDCs) and their
  read-back check `make handoff-check`, which failed on seven damaged views and passed on the views of route-3 (built by a
  make of their own after signoff-3, because the one-piece run read their SPEF wildcard too early; fixed). The Liberty
  abstracts carry no OCV derate (see `doc/integration.rst`). Power reports by `make power-reports`.
- Idle power is 11.1% of busy standard-cell power on route-3, within the 15% target.

Open (each listed in `signoff/pending`):

- Setup in `func` at the slow corner misses by 0.269 ns at 14 endpoints. The worst is a clock-gate enable behind the core
  reset synchronizer, whose output reaches the gates through a tree of buf_1 and buf_2 cells with up to 0.84 ns of slew; the
  others are pruning clock-gate enables, a lane's squarer and a moment-unit stage. The flow's repair at global route stopped
  at -0.141 ns against its 0.3 ns margin, and the flow's final report read +0.025 ns where sign-off reads -0.269 ns.
- Electrical: 20 pins over the slew limit at the slow corner (ten scale1 register inputs of lane 0 driven 435 um by
  o21ai_1 cells, and the table SRAM's write-data pins) and two table SRAM pins at the typical corner.
- Antenna: one net over the ratio (249 against 200) after the router's two antenna rounds.
- Clock skew 0.87 ns against the plan's 0.3 ns.
- Rule 1 at pin stubs (334 of 491 trunks), rule 2 at nine router diodes beside padded flops (the padding hook runs after
  global routing only).
- The four-state check on the routed netlist: `scan_out[0]` is unknown at eq_clk edges 4 to 8 while the reset is held,
  because chain 0 ends on a FIFO write-pointer flop that the FIFO's clear sequence resets only at the ninth edge.
- The ECO stage (`flow/eco.tcl`) is not adopted; these misses are its work.
- Release 1.0 has not been made.
- The specification and the model disagree on two corner cases of `eq_rst_n` (a header still in the FIFO, a complete packet
  held in the parser); the specification follows the RTL.

The block is flat, so there is no hierarchy to time flat.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs the model's self-test, the check of the committed
cases, the sign-off tool's lock, design, bench, coverage and mutant checks, the four-state check on the RTL, the flow
through global placement (scan chains stitched) with the project's checks, and the sign-off tool's early run on the placed
database. On a clean checkout with an empty HOME it took 11 minutes 17 seconds (commit c2344ce, four flow threads).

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
