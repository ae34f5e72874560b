# Fretwork-AMC

Fretwork-AMC is the automatic modulation classifier of a microwave backhaul test receiver. It takes equalized symbols (12-bit I
and Q) in blocks of 2,048 on an AXI4-Stream input clocked by the equalizer, forms fourth- and sixth-order cumulants to keep the
two most likely square QAM orders (QPSK to 4096-QAM), scores the block's likelihood under each of them in two scoring lanes, and
sends the winner, both scores and the cumulants on a 64-bit AXI4-Stream result port. It is one flat level, `amc`, on IHP SG13G2
at 137 MHz with nine SRAMs, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed amc, run route-5 after the ECO stage](doc/amc_routed.png)

**Status: not signed off; two misses left at sign-off.** The fifth full build (run route-5) took route-4's base database
(rebuilt from a clean checkout, bit for bit the same at six threads) through the ECO stage, which now routes in a session of
its own with every other net held as fixed shapes (commits 03204d6 and 234ea9d; the second pass was started by hand with
the Makefile's command line after 03204d6 stopped on it, see the record). The sign-off run signoff-5 on its database
ended SIGNOFF FAIL with 23 checks passed; what fails is one Metal2 spacing violation between two signal nets (routing and drc,
the same spot) and one capacitance pin (an ECO fanout buffer at 366 fF against 300 fF). Setup and hold are met in both modes at
every corner (+0.146 ns, +0.034 ns), parasitics are complete, LVS passes and no antenna violation is left; slack, parasitics and
lvs were marked failed only because `signoff/pending` still held route-4's rows, which are now removed. Rules 2 and 3 pass on
the routed database; rule 1 (343 trunk nets at their pin stubs) and the clock skew stay open. The records are in
`runs/route-5.rst`, the open items in `signoff/pending`. The RTL is frozen (see below).

## Targets and results

Figures come from the runs named (records in `runs/`). Run route-5 is route-4's base flow (commit 25789b3, the same base
inputs as route-4's 4ac62a1) and the ECO stage of commits 03204d6 (first pass) and 234ea9d (second pass), in a clean checkout;
signoff-5 is the sign-off command's run on its ECO database at 234ea9d, and its figures are in `runs/signoff.csv`. Route-4 and
signoff-4 are the previous build.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Decision latency, two retained orders | at most 2,400 core cycles | 2,213 | bench `test=workload`, signoff-5, 234ea9d |
| Input stalls under a continuous 112 MHz stream | 0 | 0 | bench `test=workload`, signoff-5 |
| Testbench runs on RTL | all pass | 10 of 10 (14 of 14 items) | signoff-ms, 97910ff |
| Coverage | 90% lines and branches | 99.1% lines, 96.3% branches | signoff-5 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (the two survivors proved equivalent by `make prove-mutants`) | signoff-5 |
| Gate-level bench, synthesized and final netlists | all pass from every start | passed (`gatesim`) | signoff-5 |
| RTL against the final netlist | every register | passed (`rtl`, 25,906 of 25,911 compare points proved, the rest on 20,000 random cycles) | signoff-5 |
| Busy power, workload window | | 83.24 mW | signoff-5 |
| Static IR drop | at most 3% per rail | passed (`ir`) | signoff-5 |
| Current density on the supply grid | within the LEF limits | passed, worst 23.8% of the limit (Metal1) | `check_current.py`, route-5 |
| Planned size | about 65,000 logic cells (the specification estimates 31,000) | 57,640 logic cells placed (0.89), 64,969 synthesized | `check_size.tcl`, route-4 |
| Size bar | at most 1.5 x 62,000 | passed (`size`; 65,499 logic cells and inverters against the own bar of 93,000) | signoff-5, `check_size.tcl` route-5 |
| Utilization, 2:1 outline | 52% at synthesis | 52.1%, 63.3% routed without fillers | `check_floorplan.tcl`, route-3 (on route-4 the routed check stopped at the rule check before it) |
| Die area | at most 3,024,689 um² | 3,024,688 um² (2,447.04 x 1,236.06 um), passed (`goals`) | signoff-5 |
| Setup, `func`, slow corner | no violation | met, +0.146 ns (ECO database); base database -1.141 ns at 5 endpoints | signoff-5; partial run on route-4's base |
| Setup, `shift`, slow corner | no violation | met | signoff-5 |
| Hold, both modes, every corner | no violation | met (+0.034 ns, fast corner) | signoff-5 |
| Flow against sign-off, 200 worst endpoints | | placement estimate up to 0.53 ns optimistic at p90, post-route extraction 0.30 ns | gap-1, on route-1 |
| Flow against sign-off, worst setup endpoint | | flow -0.609 ns, sign-off -1.141 ns (base database) | route-4 |
| Clock insertion delay, `core_clk`, slow | under 2.5 ns | 1.75 to 2.51 ns (tree stage, placement parasitics) | route-4 |
| Clock skew, `core_clk` registers | under 0.3 ns | 0.756 ns (not met) | route-4 |
| Clock slew at registers, port registers' skew | at most 150 ps at typical | passed (`clocks`) | signoff-5 |
| SRAM clock lead over capture flops | 0.5 ns within 0.15 | 0.36 to 0.53 ns | route-2 (not measured on route-3 or route-4) |
| Clock fanout | at most 8 | 8 | route-3 (not read on route-4) |
| Scan chains | at most 700 flops, one clock each | 12 chains, 574 and 667 to 669 flops, all shift | `scan_shift.py`, route-5 |
| Three rules on the routed database | no violation | rule 2 passes (9,436 padded cells, 0 pairs); rule 3 passes (0 shapes near the 736 reserved tracks, patches read); rule 1: 343 of 495 trunks leave Metal4/5 beyond pin access | `check_rules.tcl`, route-5 |
| No control output unknown after reset (Icarus) | none | none, on the RTL and the ECO netlist | `x_check.py`, route-5 |
| Idle against busy standard-cell power | at most 15% | 11.2% (9.18 mW against 81.92 mW) | `check_idle_power.py`, route-5 |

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
- Routing: route-5's ECO database passes antenna, parasitics (complete at every corner) and LVS at sign-off (signoff-5);
  routing and DRC (kit deck, without density) each find one Metal2 spacing violation at the same spot (open, below). The
  macro halos keep every rail 10 um from the pin edges.
- Constraints for `func` and `shift` pass `sdc`, `constrained` and `exceptions`; setup and hold are met in both modes at
  every corner (signoff-5). The clocks check passes.
- Scan: every chain ends on a flop with an active-low synchronous reset on an ungated clock, every scan port has a buffer,
  all twelve chains shift, and `scan_out` is known within the reset window on the routed netlist (route-5).
- ECO stage (`flow/eco.tcl`, `make eco`, run by `make signoff`): two passes of repair with the sign-off extraction, only new
  and resized cells moved, only changed nets rerouted, in a routing session of their own in which every other net is held as
  fixed shapes (`flow/eco_route.tcl`, `flow/eco_wiring.tcl`), then antenna, rule 2 and open rounds (see the plan's section on
  closure on the routed database). On route-5 it closed setup (from -1.141 ns on the base database), slew and antenna, left no
  open net and kept rules 2 and 3 and the four-state check clean. Its wiring copy is seen to fail on a tampered wiring file
  (`make eco-wiring-test`).
- Hand-off views by `make handoff` (GDS, LEF abstract, Liberty at three corners, netlists, SPEF, stand-alone SDCs) and their
  read-back check `make handoff-check`, which failed on seven damaged views and passed on the views of route-5 (136 pins,
  all 736 reserved Metal5 bands open, 352 arc values per corner within 5.0 ps of the block's timing). The Liberty
  abstracts carry no OCV derate (see `doc/integration.rst`). Power reports by `make power-reports` (`runs/power-route-5.rst`).
- Idle power is 11.2% of busy standard-cell power on route-5's ECO database, within the 15% target.

Open (each listed in `signoff/pending`):

- One Metal2 spacing violation between `net18846` and `net21753` at (2,265.575, 698.275) um: routing and drc (M2.b) fail on
  it. It is one of six that the ECO stage's first routing call left; the stage's later calls route other nets and do not come
  back to it, and its own last count (0) covers only the last call.
- Electrical: one capacitance pin, the second ECO pass's fanout buffer `fanout25298` at 366 fF (slow) and 331 fF (typical)
  against 300 fF; the design repair places fanout buffers on placement estimates, and no later pass reads their extraction.
- Rule 1 at pin stubs (343 of 495 trunks).
- Clock skew 0.756 ns against the plan's 0.3 ns.
- Release 1.0 has not been made: the two sign-off misses above have had one attempt each at their cause, not three.
- The specification and the model disagree on two corner cases of `eq_rst_n` (a header still in the FIFO, a complete packet
  held in the parser); the specification follows the RTL.

The block is flat, so there is no hierarchy to time flat.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs the model's self-test, the check of the committed
cases, the sign-off tool's lock, design, bench, coverage and mutant checks, the four-state check on the RTL, the flow
through global placement (scan chains stitched) with the project's checks, and the sign-off tool's early run on the placed
database. On a clean checkout with an empty HOME it passed in 10 minutes 2 seconds (commit ef1fe8d; 03204d6 took 12 minutes 45 seconds).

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
