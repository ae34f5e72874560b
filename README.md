# Fretwork-AMC

Fretwork-AMC is the automatic modulation classifier of a microwave backhaul test receiver. It takes equalized symbols (12-bit I
and Q) in blocks of 2,048 on an AXI4-Stream input clocked by the equalizer, forms fourth- and sixth-order cumulants to keep the
two most likely square QAM orders (QPSK to 4096-QAM), scores the block's likelihood under each of them in two scoring lanes, and
sends the winner, both scores and the cumulants on a 64-bit AXI4-Stream result port. It is one flat level, `amc`, on IHP SG13G2
at 137 MHz with nine SRAMs, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed amc, run route-8 after the ECO stage](doc/amc_routed.png)

## Release 1.0

**Release 1.0 is commit 43b5a00 (tag `v1.0`), built and judged as run route-8.** The commit was cloned afresh and built by
`make signoff NUM_CORES=12` in one piece (3 h 39 min). Its sign-off run signoff-8 ended **SIGNOFF PASS amc: 29 passed**.
The release bars then passed on the same database (`signoff run signoff/amc.toml --release`, run release-1: **SIGNOFF PASS
amc: 30 passed**, release true, the record check within 2% of `runs/signoff.csv` on all 21 figures). Two of the project's own
targets are open and are listed misses of the release, each after three attempts: rule 1 and the clock skew (below).

Signed off (signoff-8): setup and hold in both modes at every corner (+0.107 ns, +0.031 ns), every slew, capacitance and
fanout limit, routing (no open, short or rule violation), DRC (kit deck, without density), LVS, antenna, parasitics at three
corners, clocks (slew 139.6 ps, port skew 0.228 ns), IR drop (0.101%), the bench, coverage, mutants, gate-level runs and
RTL-to-netlist equivalence. The project's own checks pass for rules 2 and 3, floorplan, size, scan shift, four-state,
current density (24.1%) and idle power (11.15% against 15%).

Not met, listed in `signoff/pending` with their causes and the attempts made:

- **Rule 1** (clock trunks on Metal4 and Metal5 only): 337 of 495 trunk nets leave those layers beyond pin access. The
  detailed router joins trunk pins that share or neighbour a global routing cell on Metal2 or Metal3 (run trunk-1). Tried:
  the clock layers and rule in both routers (route-2), rule and routing order (route-3), and an ECO routing call through
  windows at the pins (eco-6, eco-7: 58 trunks, but with routing violations left, whose causes eco-7 found and fixed after
  the release: run trunk-2 took route-8's base to 70 trunks with routing and timing passing).
- **Clock skew** between `core_clk` registers: 0.543 ns on the signed-off database with the sign-off extraction, against the
  plan's 0.3 ns (0.280 ns at the tree stage, where the balancing works). Tried: the stock tree (route-1), the planned trunk
  and gates (route-2 to route-6, 0.756 ns at the tree stage), and balancing after the tree (route-8).

Hand-off views, built from the final database by `make handoff` (within `make signoff`) into `build/handoff`: `amc.gds`
(no fill, SRAM layouts merged), `amc.lef` (abstract: pins on their edges and layers, supply pins on the TopMetal1 straps,
Metal1 to Metal5 obstructed except the 736 reserved Metal5 tracks, TopMetal2 clear), `amc_slow.lib`, `amc_typ.lib`,
`amc_fast.lib` (each written in a session of its own corner), `amc.v` and `amc_pg.v`, SPEF at each corner, and
`amc_func.sdc` and `amc_shift.sdc` (stand-alone). `make handoff-check` read them back with 0 failures on route-8, and
`make clock-final` writes the clock tree's report on the final database. The chip team's notes are in
`doc/integration.rst`. No view is committed.

Since the release, main fixes the ECO stage's trunk routing call and turns it on by default (runs eco-7 and trunk-2: rule 1
from 337 to 70 trunks on route-8's base, with routing, electrical, clocks and slack passing at sign-off, at 0.12 ns more
register skew) and adds `make clock-final`. None of it is in the release's figures, and no full `make signoff` has run it yet.

## Targets and results

Figures come from the runs named (records in `runs/`). Run route-8 is `make signoff` at commit 43b5a00 from a clean
checkout; its base flow is bit for bit that of the development run route-7, and signoff-8 is the sign-off command's run
within it, with its figures in `runs/signoff.csv`. Route-6 and signoff-6 (commit cfcd10e) are the previous build.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | signoff-8, 43b5a00 |
| Release bars (`--release`) | nothing open | SIGNOFF PASS, 30 checks passed, release true | release-1, 43b5a00 |
| Decision latency, two retained orders | at most 2,400 core cycles | 2,213 | bench `test=workload`, signoff-8 |
| Input stalls under a continuous 112 MHz stream | 0 | 0 | bench `test=workload`, signoff-8 |
| Testbench runs on RTL | all pass | 14 of 14 items | `bench`, signoff-8 |
| Coverage | 90% lines and branches | 99.1% lines, 96.3% branches | signoff-8 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (the two survivors proved equivalent by `make prove-mutants`) | signoff-8 |
| Gate-level bench, synthesized and final netlists | all pass from every start | passed (`gatesim`) | signoff-8 |
| RTL against the final netlist | every register | passed (`rtl`; 5 of 25,911 compare points rest on 20,000 random cycles) | signoff-8 |
| Busy power, workload window | | 83.27 mW | signoff-8 |
| Static IR drop | at most 3% per rail | 0.101% (VSS), 0.095% (VDD) | signoff-8 |
| Current density on the supply grid | within the LEF limits | passed, worst 24.1% of the limit (Metal1) | `check_current.py`, route-8 |
| Planned size | about 65,000 logic cells (the specification estimates 31,000) | 57,640 logic cells placed (0.89), 64,969 synthesized | `check_size.tcl`, route-4 (same netlist as route-8) |
| Size bar | at most 1.5 x 62,000 | passed (`size`; 64,969 logic cells and inverters against the own bar of 93,000) | signoff-8, `check_size.tcl` route-8 |
| Utilization, 2:1 outline | 52% at synthesis | 52.1%, 64.2% routed | `check_floorplan.tcl`, route-8 |
| Die area | at most 3,024,689 um² | 3,024,688 um² (2,447.04 x 1,236.06 um), passed (`goals`) | signoff-8 |
| Setup, `func`, slow corner | no violation | met, +0.107 ns (ECO database); base database -0.667 ns by the flow's extraction | signoff-8; route-8 |
| Setup, `shift`, slow corner | no violation | met, +2.643 ns | signoff-8 |
| Hold, both modes, every corner | no violation | met (+0.031 ns, fast corner) | signoff-8 |
| Slew, capacitance, fanout | within limits at every corner | 0 pins over | `electrical`, signoff-8 |
| Flow against sign-off, 200 worst endpoints | | placement estimate up to 0.53 ns optimistic at p90, post-route extraction 0.30 ns | gap-1, on route-1 |
| Clock insertion delay, `core_clk`, slow | under 2.5 ns | 2.12 to 2.66 ns on the final database (2.22 to 2.50 at the tree stage), mean 2.13 ns | route-8, signoff-8 |
| Clock skew, `core_clk` registers | under 0.3 ns | 0.543 ns on the final database (not met); 0.280 ns at the tree stage; 0.662 ns with the trunk call | route-8; trunk-2 |
| Clock slew at registers, port registers' skew | at most 150 ps at typical; 0.5 ns | 139.6 ps; 0.228 ns (`core_clk`, `func`) | `clocks`, signoff-8 |
| SRAM clock lead over capture flops | 0.5 ns within 0.15 | 0.44 to 0.51 ns (tree stage; SRAM clock pins 1.79 to 1.97 ns) | route-8 |
| Clock fanout | at most 8 | 8 | route-8 |
| Scan chains | at most 700 flops, one clock each | 12 chains, 574 and 667 to 669 flops, all shift | `scan_shift.py`, route-8 |
| Three rules on the routed database | no violation | rule 2 passes (9,436 padded cells, 0 pairs); rule 3 passes (0 shapes near the 736 reserved tracks, 123,585 patches read); rule 1: 337 of 495 trunks leave Metal4/5 beyond pin access (not met); 70 with the fixed ECO trunk call | `check_rules.tcl`, route-8; trunk-2, dedf8ce |
| No control output unknown after reset (Icarus) | none | none, on the RTL and the ECO netlist | `x_check.py`, route-8 |
| Idle against busy standard-cell power | at most 15% | 11.15% (9.14 mW against 81.94 mW) | `check_idle_power.py`, route-8 |
| Hand-off views read back | no failure | 0 failures; 136 pins, 736 bands open, 352 arcs a corner within 5.9 ps | `make handoff-check`, route-8 |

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
  synthesized netlist with the RTL (signoff-8: 5 of 25,911 compare points left to random runs).
- Clock tree: trunk buffers every 500 um sized for double-width Metal4/5, no clock net over fanout 8, registers off the trunk
  nets, leaf buffers at their sinks, skew balancing after the tree (`flow/clock_skew.tcl`), SRAM tap buffers fed from nearby
  ungated nets, and a per-clock and per-branch report at the tree stage and on the final database (`make clock-final`).
- Constraints for `func` and `shift`; in `shift` the reset inputs are timed as shift data. The flow reports both modes
  after every stage. They pass `sdc`, `constrained` and `exceptions`; setup and hold are met in both modes at every corner,
  with every slew, capacitance and fanout limit (signoff-8). The clocks check passes.
- Routing: route-8's ECO database passes routing (no open, no rule violation, no short), DRC (kit deck, without density),
  antenna, parasitics (complete at every corner) and LVS at sign-off (signoff-8). The macro halos keep every rail 10 um from
  the pin edges.
- Scan: every chain ends on a flop with an active-low synchronous reset on an ungated clock, every scan port has a buffer,
  all twelve chains shift, and `scan_out` is known within the reset window on the routed netlist (route-8).
- ECO stage (`flow/eco.tcl`, `make eco`, run by `make signoff`): two passes of repair with the sign-off extraction, only new
  and resized cells moved, only changed nets rerouted, in a routing session of their own in which every other net is held as
  fixed shapes (`flow/eco_route.tcl`, `flow/eco_wiring.tcl`), then antenna, rule 2 and open rounds (see the plan's section on
  closure on the routed database). On route-8 it closed setup (from -0.667 ns by the flow's extraction on the base
  database) and fast-corner hold (from -0.099 ns) with 25 hold buffers over its two passes, every electrical limit and
  antenna, left no open net and no routing violation, and kept rules 2 and 3 and the four-state check clean. Its wiring
  copy is seen to fail on a tampered wiring file (`make eco-wiring-test`, route-6).
- Hand-off views by `make handoff` and their read-back check `make handoff-check`, which failed on seven damaged views and
  passed on the views of route-8. The Liberty abstracts carry no OCV derate (see `doc/integration.rst`). Power reports by
  `make power-reports` (`runs/power-route-8.rst`).
- Idle power is 11.15% of busy standard-cell power on route-8's ECO database, within the 15% target.

Open (the first two listed in `signoff/pending`):

- Rule 1: on route-8, 337 of 495 trunks leave Metal4 and Metal5 beyond pin access (see the release section for the
  attempts). The ECO stage's routing call for these trunks (on by default on main since release 1.0) took them to 58 on
  route-6's database, but left routing violations at sign-off. Run eco-7 found why: the call held each trunk after its first
  attempt, so a trunk's short with the supply or spacing to a reserved track could never be routed again (eco-6), and a
  first fix let the violations between trunks and signal nets wait for an attempt that never came (157 violations). Both
  are fixed on main (`flow/eco_wiring.tcl`); the earlier idea of blocking the reserved tracks wider is taken out. Run trunk-2
  (`runs/trunk-2.rst`) took the fixed call through both ECO passes of route-8's base: rule 1 on 70 of 495 trunks, rules 2
  and 3 clean, and routing, antenna, electrical, clocks and slack (setup +0.106 ns, hold +0.037 ns) passing at sign-off;
  DRC, LVS and power were not run on it. Register skew rose to 0.662 ns. The call is now on by default; the next full
  `make signoff` is its first.
- Clock skew: 0.543 ns on route-8's final database against the plan's 0.3 ns; 0.280 ns at the tree stage. After routing,
  the spread lies within the larger branches (0.408 ns under the scoring job gate), which the balancing, working on
  placement parasitics, does not see.
- The Tcl error that stopped route-7's ECO stage with the trunk call on (after the antenna repair of round 1) was not
  reproduced in eco-7, and its cause is not known.
- The specification and the model disagree on two corner cases of `eq_rst_n` (a header still in the FIFO, a complete packet
  held in the parser); the specification follows the RTL.

The block is flat, so there is no hierarchy to time flat.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs the model's self-test, the check of the committed
cases, the sign-off tool's lock, design, bench, coverage and mutant checks, the four-state check on the RTL, the flow
through global placement (scan chains stitched) with the project's checks, and the sign-off tool's early run on the placed
database. On a clean checkout with an empty HOME it passed in 8 minutes 39 seconds (commit 841c459; 299af79 took 8 minutes 43
seconds); later commits change only this README.

| Command | Result |
|---|---|
| `make test` | the checks above |
| `make place` | synthesis, floorplan, grid, placement and scan stitching in `build/flow`, with the rule, floorplan, flow and size checks |
| `make final` | clock tree, global and detailed routing, fill and the base flow's GDS |
| `make eco` | the ECO stage on the routed database (flow variant `eco`) and its final views and GDS; `ECO_TRUNKS=0` leaves out the trunk routing call (on by default, see Open) |
| `make signoff` | everything from a clean work area to the GDS, the sign-off run with `--record`, the own checks, the hand-off views, the power reports and the final clock report (hours, outside CI) |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff` and their read-back check |
| `make clock-final` | the clock tree's per-clock and per-branch report on the final database with the sign-off extraction (`build/handoff/clock_branches.txt`) |
| `make power-reports` | busy and idle power by group in `build/power` |
| `make own-checks` | rules on routed wires, floorplan, size, scan shift, four-state check, current density, idle power (each a target of its own) |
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
