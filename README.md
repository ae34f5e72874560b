# Fretwork-AMC

Fretwork-AMC is the automatic modulation classifier of a microwave backhaul test receiver. It takes equalized symbols (12-bit I
and Q) in blocks of 2,048 on an AXI4-Stream input clocked by the equalizer, forms fourth- and sixth-order cumulants to keep the
two most likely square QAM orders (QPSK to 4096-QAM), scores the block's likelihood under each of them in two scoring lanes, and
sends the winner, both scores and the cumulants on a 64-bit AXI4-Stream result port. It is one flat level, `amc`, on IHP SG13G2
at 137 MHz with nine SRAMs, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed amc, run route-6 after the ECO stage](doc/amc_routed.png)

**Status: SIGNOFF PASS on route-6; two of the project's own targets open; release 1.0 not made.** Commit cfcd10e, cloned
afresh, built and judged by `make signoff` in one piece (run route-6, 3 h 12 min): the sign-off command's run signoff-6 ended
**SIGNOFF PASS amc: 29 passed**. Setup and hold are met in both modes at every corner (+0.135 ns, +0.034 ns), every slew,
capacitance and fanout limit is met, routing, DRC (kit deck, without density), LVS, antenna and parasitics pass. Of the
project's own checks, rules 2 and 3, size, floorplan, scan shift, four-state, current density and idle power (11.2%) pass;
rule 1 (343 of 495 clock trunks leave Metal4 and Metal5 at their pins) fails, and the clock skew (0.756 ns against the plan's
0.3 ns) is missed. Both are listed in `signoff/pending`. Release 1.0 is not made, since these two are open and the later
attempts at them have not reached sign-off.

Since route-6, later commits add skew balancing after the clock tree (0.280 ns at the tree stage, run cts-1) and a routing
call in the ECO stage, off by default, that routes the failing trunks again through windows at their pins (343 to 58 on
route-5's database, but with three shorts to the supply, run eco-6). Neither has been through sign-off yet; the figures below are route-6's unless a row says
otherwise. The records are in `runs/`, the open items in `signoff/pending`. The RTL is frozen (see below).

## Targets and results

Figures come from the runs named (records in `runs/`). Run route-6 is `make signoff` at commit cfcd10e from a clean
checkout: its base flow is bit for bit route-5's (the same base inputs since route-4's 4ac62a1), its ECO stage is
3e0ec4e's. Signoff-6 is the sign-off command's run within it, with its figures in `runs/signoff.csv`. Route-5 and
signoff-5 are the previous build.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | signoff-6, cfcd10e |
| Decision latency, two retained orders | at most 2,400 core cycles | 2,213 | bench `test=workload`, signoff-6 |
| Input stalls under a continuous 112 MHz stream | 0 | 0 | bench `test=workload`, signoff-6 |
| Testbench runs on RTL | all pass | 10 of 10 runs (14 of 14 items) | `bench`, signoff-6 |
| Coverage | 90% lines and branches | 99.1% lines, 96.3% branches | signoff-6 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (the two survivors proved equivalent by `make prove-mutants`) | signoff-6 |
| Gate-level bench, synthesized and final netlists | all pass from every start | passed (`gatesim`) | signoff-6 |
| RTL against the final netlist | every register | passed (`rtl`: 8,063 of 8,069 registers proved, the other 6 with no difference in 64 random runs of 20,000 cycles) | signoff-6 |
| Busy power, workload window | | 83.26 mW | signoff-6 |
| Static IR drop | at most 3% per rail | 0.100% (VSS), 0.087% (VDD) | signoff-6 |
| Current density on the supply grid | within the LEF limits | passed, worst 23.9% of the limit (Metal1) | `check_current.py`, route-6 |
| Planned size | about 65,000 logic cells (the specification estimates 31,000) | 57,640 logic cells placed (0.89), 64,969 synthesized | `check_size.tcl`, route-4 (same netlist as route-6) |
| Size bar | at most 1.5 x 62,000 | passed (`size`; 65,499 logic cells and inverters against the own bar of 93,000) | signoff-6, `check_size.tcl` route-6 |
| Utilization, 2:1 outline | 52% at synthesis | 52.1%, 64.1% routed | `check_floorplan.tcl`, route-6 |
| Die area | at most 3,024,689 um² | 3,024,688 um² (2,447.04 x 1,236.06 um), passed (`goals`) | signoff-6 |
| Setup, `func`, slow corner | no violation | met, +0.135 ns (ECO database); base database -0.609 ns by the flow's extraction | signoff-6; route-6 |
| Setup, `shift`, slow corner | no violation | met, +2.513 ns | signoff-6 |
| Hold, both modes, every corner | no violation | met (+0.034 ns, fast corner) | signoff-6 |
| Slew, capacitance, fanout | within limits at every corner | 0 pins over | `electrical`, signoff-6 |
| Flow against sign-off, 200 worst endpoints | | placement estimate up to 0.53 ns optimistic at p90, post-route extraction 0.30 ns | gap-1, on route-1 |
| Clock insertion delay, `core_clk`, slow | under 2.5 ns | 1.75 to 2.51 ns (tree stage, placement parasitics), mean 2.09 ns extracted | route-6, signoff-6 |
| Clock skew, `core_clk` registers | under 0.3 ns | 0.756 ns (not met); 0.280 ns at the tree stage with the later balancing | route-6; cts-1, a011078 |
| Clock slew at registers, port registers' skew | at most 150 ps at typical; 0.5 ns | 135.5 ps; 0.284 ns (`core_clk`) | `clocks`, signoff-6 |
| SRAM clock lead over capture flops | 0.5 ns within 0.15 | 0.41 to 0.57 ns | route-6 (tree stage) |
| Clock fanout | at most 8 | 8 | route-6 |
| Scan chains | at most 700 flops, one clock each | 12 chains, 574 and 667 to 669 flops, all shift | `scan_shift.py`, route-6 |
| Three rules on the routed database | no violation | rule 2 passes (9,436 padded cells, 0 pairs); rule 3 passes (0 shapes near the 736 reserved tracks, 123,507 patches read); rule 1: 343 of 495 trunks leave Metal4/5 beyond pin access (not met); 58 with the later trunk routing | `check_rules.tcl`, route-6; eco-6, 3a2c2fb |
| No control output unknown after reset (Icarus) | none | none, on the RTL and the ECO netlist | `x_check.py`, route-6 |
| Idle against busy standard-cell power | at most 15% | 11.2% (9.18 mW against 81.93 mW) | `check_idle_power.py`, route-6 |
| Hand-off views read back | no failure | 0 failures; 136 pins, 736 bands open, 352 arcs a corner within 5.0 ps | `make handoff-check`, route-6 |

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
  synthesized netlist with the RTL (0 unmatched, 0 differing, 6 left to random runs on route-6).
- Clock tree: trunk buffers every 500 um sized for double-width Metal4/5, no clock net over fanout 8, registers off the trunk
  nets, leaf buffers at their sinks, SRAM tap buffers fed from nearby ungated nets, and a per-clock and per-branch report.
- Constraints for `func` and `shift`; in `shift` the reset inputs are timed as shift data. The flow reports both modes
  after every stage.
- Routing: route-6's ECO database passes routing (no open, no rule violation, no short), DRC (kit deck, without density),
  antenna, parasitics (complete at every corner) and LVS at sign-off (signoff-6). The macro halos keep every rail 10 um from
  the pin edges.
- Constraints for `func` and `shift` pass `sdc`, `constrained` and `exceptions`; setup and hold are met in both modes at
  every corner, with every slew, capacitance and fanout limit (signoff-6). The clocks check passes.
- Scan: every chain ends on a flop with an active-low synchronous reset on an ungated clock, every scan port has a buffer,
  all twelve chains shift, and `scan_out` is known within the reset window on the routed netlist (route-6).
- ECO stage (`flow/eco.tcl`, `make eco`, run by `make signoff`): two passes of repair with the sign-off extraction, only new
  and resized cells moved, only changed nets rerouted, in a routing session of their own in which every other net is held as
  fixed shapes (`flow/eco_route.tcl`, `flow/eco_wiring.tcl`), then antenna, rule 2 and open rounds (see the plan's section on
  closure on the routed database). Its repairs estimate the nets that they make from their placement, and the nets named in
  the violations that one routing call leaves are routed again by the next (eco-5). On route-6 it closed setup (from
  -0.609 ns by the flow's extraction on the base database), every electrical limit and antenna, left no open net and no
  routing violation, and kept rules 2 and 3 and the four-state check clean. Its wiring copy is seen to fail on a tampered
  wiring file (`make eco-wiring-test`, route-6).
- Hand-off views by `make handoff` (GDS, LEF abstract, Liberty at three corners, netlists, SPEF, stand-alone SDCs) and their
  read-back check `make handoff-check`, which failed on seven damaged views and passed on the views of route-6 (136 pins,
  all 736 reserved Metal5 bands open, 352 arc values per corner within 5.0 ps of the block's timing). The Liberty
  abstracts carry no OCV derate (see `doc/integration.rst`). Power reports by `make power-reports` (`runs/power-route-6.rst`).
- Idle power is 11.2% of busy standard-cell power on route-6's ECO database, within the 15% target.

Open (the first two listed in `signoff/pending`):

- Rule 1: on route-6, 343 of 495 trunks leave Metal4 and Metal5 beyond pin access. The detailed router joins trunk pins
  that share a global routing cell, or lie in neighbouring ones, on Metal2 or Metal3 inside those cells (run trunk-1). A
  routing call in the ECO stage's first pass routes such trunks again with Metal1 to Metal3 blocked around their pins except
  in a window at each pin (commit 3a2c2fb, `make ... ECO_TRUNKS=1`, off by default): on eco-5's database it left 58 trunks,
  but sign-off's routing check found three Metal4 shorts of trunks with the supply, one Metal2 spacing and five Metal5
  spacings to the reserved tracks, and hold missed by 0.005 ns at two endpoints (run eco-6). Blocking the reserved tracks
  wider against the spacing left 300 of 337 trunks off Metal4 and Metal5 in route-7, and that run stopped on a Tcl error
  after the call.
- Clock skew: 0.756 ns on route-6 against the plan's 0.3 ns. Balancing after the tree (commit a011078, `flow/clock_skew.tcl`,
  in the flow) gives 0.280 ns at the tree stage on the same placement with no new net (run cts-1); global routing repaired as
  well as route-6's, and the routed base (development run route-7) misses fast-corner hold by 0.099 ns by the flow's
  extraction before the ECO stage, whose first pass repaired it with 24 buffers. Route-7 ran with the trunk call on and
  stopped in its first ECO pass on a Tcl error after that call (see the record), so the balanced tree has no sign-off yet.
- Release 1.0 has not been made: rule 1 and the skew are open, and the later fixes for them have not reached a full build.
- The specification and the model disagree on two corner cases of `eq_rst_n` (a header still in the FIFO, a complete packet
  held in the parser); the specification follows the RTL.

The block is flat, so there is no hierarchy to time flat.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs the model's self-test, the check of the committed
cases, the sign-off tool's lock, design, bench, coverage and mutant checks, the four-state check on the RTL, the flow
through global placement (scan chains stitched) with the project's checks, and the sign-off tool's early run on the placed
database. On a clean checkout with an empty HOME it passed in 10 minutes 33 seconds (commit 44882da; 07b0efc took 9 minutes
15 seconds); later commits change only this README.

| Command | Result |
|---|---|
| `make test` | the checks above |
| `make place` | synthesis, floorplan, grid, placement and scan stitching in `build/flow`, with the rule, floorplan, flow and size checks |
| `make final` | clock tree, global and detailed routing, fill and the base flow's GDS |
| `make eco` | the ECO stage on the routed database (flow variant `eco`) and its final views and GDS; `ECO_TRUNKS=1` adds the trunk routing call (off by default, see Open) |
| `make signoff` | everything from a clean work area to the GDS, the sign-off run with `--record`, the own checks, the hand-off views and the power reports (hours, outside CI) |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff` and their read-back check |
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
