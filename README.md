# Fretwork-AMC

Fretwork-AMC is the automatic modulation classifier of a microwave backhaul test receiver. It takes equalized symbols (12-bit I
and Q) in blocks of 2,048 on an AXI4-Stream input clocked by the equalizer, forms fourth- and sixth-order cumulants to keep the
two most likely square QAM orders (QPSK to 4096-QAM), scores the block's likelihood under each of them in two scoring lanes, and
sends the winner, both scores and the cumulants on a 64-bit AXI4-Stream result port. It is one flat level, `amc`, on IHP SG13G2
at 137 MHz with nine SRAMs, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed amc, run route-10 after the ECO stage](doc/amc_routed.png)

## Releases

| Release | Commit, tag | Build and sign-off | Verdict |
|---|---|---|---|
| 1.1 | not made | candidate build route-10 (`make signoff` from a clean checkout at 0ffd27a), signoff-10 | SIGNOFF FAIL on one clock pin's slew (154.24 ps against 150); rules 1 to 3 clean; fix on main, not yet built in one piece |
| 1.0 | 43b5a00, `v1.0` | route-8, signoff-8, release-1 | SIGNOFF PASS, 29 checks; release bars 30 checks; rule 1 and clock skew listed misses |

Release 1.0 builds from its tag with `make signoff`.

## Release 1.1

Release 1.1 is not made. Its candidate, commit 0ffd27a, was cloned afresh and built by `make signoff NUM_CORES=8` in one
piece (run route-10, 3 h 26 min). The sign-off run signoff-10 ended **SIGNOFF FAIL amc: 27 passed; failed: clocks**. The
one failure is the slew at one of 7,919 register clock pins at the typical corner, 154.24 ps against 150, on a lane flop that
timing repair at global routing left 860 um from its leaf buffer. The ECO stage on main now moves every register more than
100 um from its leaf buffer to a nearer leaf net of the same branch (`flow/eco.tcl`). On route-10's base its first pass
takes the worst clock pin to 133.29 ps (run eco-8), but no one-piece build has run it yet, and the next `make signoff` at main is the next release candidate. The item's pending row is removed ahead of that build, since sign-off requires a row under which nothing fails to be removed; if the clock pin still fails, the build fails on it.

Everything else passes on route-10. The three manufacturability rules are clean on the base and the final database for the
first time (rule 1: 0 of 495 trunks off Metal4 and Metal5, against 337 in release 1.0), and the idle target holds (11.17%).
Setup and hold are met in both modes at every corner (+0.052 ns, +0.031 ns), with every slew, capacitance and fanout limit,
routing, DRC (kit deck, without density), LVS, antenna, parasitics, IR drop (0.141%), the bench, coverage, mutants,
gate-level runs and RTL-to-netlist equivalence. The own checks for floorplan, size, scan shift, four-state, current density
and idle power pass, and the hand-off views read back with 0 failures. The clock skew between `core_clk` registers is 0.423
ns against the plan's 0.3 ns (0.543 ns in release 1.0), listed in `signoff/pending` after four attempts.

Since release 1.0:

- Rule 1 is met at its cause. After the clock tree every cell on a trunk net moves clear of the rail via stacks
  (`flow/trunk_place.tcl`). Before any signal net, the 495 trunks are routed alone with Metal1 to Metal3 blocked over the
  die except a window at each trunk pin, windows that would meet cut apart (`flow/trunk_route.tcl`), and then held as fixed
  shapes while the signal nets route around them in a session of their own (`flow/signal_route.tcl`). See runs trunk-3,
  route-9 and route-10, and the plan's section on rule 1.
- Decap cells: 18,430 cells, 580 pF, placed before detailed routing where they are legal (`flow/decap.tcl`, run decap-1).
  No kit cell breaks a rule beside a decap, so the earlier statement that they break Metal1 spacing is withdrawn.
- The model now predicts the two outcomes of `eq_rst_n` alone that it did not (a header still in the FIFO, a complete packet
  held in the parser), and the bench checks them (`+test=reset_eq`, design review D21).
- The hand-off netlist with supplies (`amc_pg.v`) keeps the decaps for the chip's LVS.

## Release 1.0

Release 1.0 is commit 43b5a00 (tag `v1.0`), built in one piece from a clean checkout as run route-8 (3 h 39 min). Its
sign-off run signoff-8 ended SIGNOFF PASS with 29 checks, and the release bars passed on the same database (release-1, 30
checks, release true). Two of the project's own targets were listed misses, each after three attempts: rule 1 (337 of 495
trunks off Metal4 and Metal5) and the clock skew (0.543 ns against 0.3 ns). Its figures are in `runs/route-8.rst` and
`runs/release-1.rst`.

## Targets and results

Figures come from the runs named (records in `runs/`). Run route-10 is `make signoff` at commit 0ffd27a from a clean
checkout, and signoff-10 is the sign-off command's run within it, with its figures in `runs/signoff.csv`. Release 1.0's
figures (route-8, signoff-8) are in `runs/route-8.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF FAIL, 27 passed, `clocks` failed (one pin's slew) | signoff-10 |
| Decision latency, two retained orders | at most 2,400 core cycles | 2,213 | bench `test=workload`, signoff-10 |
| Input stalls under a continuous 112 MHz stream | 0 | 0 | bench `test=workload`, signoff-10 |
| Testbench runs on RTL | all pass | 15 of 15 items | `bench`, signoff-10 |
| Coverage | 90% lines and branches | 99.1% lines, 96.3% branches | signoff-10 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (the two survivors proved equivalent by `make prove-mutants`) | signoff-10 |
| Gate-level bench, synthesized and final netlists | all pass from every start | passed (`gatesim`) | signoff-10 |
| RTL against the final netlist | every register | passed (`rtl`) | signoff-10 |
| Busy power, workload window | | 83.21 mW (typical, estimate) | signoff-10 |
| Static IR drop | at most 3% per rail | 0.141% | signoff-10 |
| Current density on the supply grid | within the LEF limits | passed, worst 23.2% of the limit (Metal1) | `check_current.py`, route-10 |
| Size bar | at most 1.5 x 62,000 | passed (`size`; 64,969 logic cells and inverters against the own bar of 93,000) | signoff-10, `check_size.tcl` route-10 |
| Utilization, 2:1 outline | 52% at synthesis | 52.1%, 64.1% routed | `check_floorplan.tcl`, route-10 |
| Die area | at most 3,024,689 um² | 3,024,688 um² (2,447.04 x 1,236.06 um), passed (`goals`) | signoff-10 |
| Setup, `func`, slow corner | no violation | met, +0.052 ns (ECO database); base database -0.581 ns by the flow's extraction | signoff-10; route-10 |
| Setup, `shift`, slow corner | no violation | met, +2.735 ns | signoff-10 |
| Hold, both modes, every corner | no violation | met (+0.031 ns, fast corner) | signoff-10 |
| Slew, capacitance, fanout | within limits at every corner | 0 pins over | `electrical`, signoff-10 |
| Clock slew at registers, typical | at most 150 ps | 154.24 ps at one pin of 7,919 (not met); 133.29 ps with the fix on main, first ECO pass | `clocks`, signoff-10; eco-8 |
| Port registers' skew | at most 0.5 ns | 0.240 ns (`core_clk`, `func`), 0.045 ns (`eq_clk`) | `clocks`, signoff-10 |
| Clock insertion delay, `core_clk`, slow | under 2.5 ns | 2.10 to 2.53 ns on the final database (2.22 to 2.50 at the tree stage), mean 2.11 ns | route-10, signoff-10 |
| Clock skew, `core_clk` registers | under 0.3 ns | 0.423 ns on the final database (not met); 0.280 ns at the tree stage | `make clock-final`, route-10 |
| Clock fanout | at most 8 | 8 | route-10 |
| Scan chains | at most 700 flops, one clock each | 12 chains, 574 and 667 to 669 flops, all shift | `scan_shift.py`, route-10 |
| Three rules on the routed database | no violation | rule 1: 0 of 495 trunks leave Metal4/5 beyond pin access; rule 2: 9,436 padded cells, 0 pairs; rule 3: 0 shapes near the 736 reserved tracks (124,751 patches read) | `check_rules.tcl`, route-10 base and final |
| Decoupling capacitance | | 18,430 decap cells, 580 pF, 137 to 150 pF in each quarter of the core | `flow/decap.tcl`, route-10 |
| No control output unknown after reset (Icarus) | none | none, on the RTL and the ECO netlist | `x_check.py`, route-10 |
| Idle against busy standard-cell power | at most 15% | 11.17% (9.15 mW against 81.89 mW) | `check_idle_power.py`, route-10 |
| Hand-off views read back | no failure | 0 failures; 136 pins, `amc_pg.v` with the decaps | `make handoff-check`, route-10 |

## RTL freeze

The RTL was frozen at commit 4642a40 with twelve scan chains. The outline that 52% starting utilization at 2:1 fixes is a core
of 2,426.88 x 1,213.38 um and a die of 2,447.04 x 1,236.06 um (3,024,688 um²), which the locked limits now hold as a goal.
Since then one change went in, for a reason from a report: the moment unit's 12-bit squares and its sixth-order reduction are
split over two stages (route-1 missed setup there by 0.84 ns), at the same latency.


## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`), review table with the findings D1 to D21, R1 to R6, C1 to C8,
  P1 and P2 (`doc/design_review.rst`) and integration notes for the chip team (`doc/integration.rst`).
- Bit-exact reference model with its self-test (`model/`), and RTL of every unit at full size (`rtl/`) with `LANES` = 2. The
  model, the specification and the RTL agree on the equalizer reset alone; the bench checks it (`+test=reset_eq`).
- Synthesis keeps every flop's own name (`flow/synth.tcl`), so the sign-off `rtl` check pairs every register of the
  synthesized netlist with the RTL.
- Clock tree: trunk buffers every 500 um sized for double-width Metal4/5, no clock net over fanout 8, registers off the trunk
  nets, leaf buffers at their sinks, skew balancing after the tree (`flow/clock_skew.tcl`), SRAM tap buffers fed from nearby
  ungated nets, trunk cells clear of the rail via stacks, and a per-clock and per-branch report at the tree stage and on the
  final database (`make clock-final`).
- Rule 1 at its cause: trunks routed first through pin windows and held while the signal nets route (see Release 1.1).
- Decoupling capacitance: 580 pF of decap cells placed before detailed routing (`flow/decap.tcl`, run decap-1).
- Constraints for `func` and `shift`; in `shift` the reset inputs are timed as shift data. The flow reports both modes
  after every stage.
- ECO stage (`flow/eco.tcl`, `make eco`, run by `make signoff`): two passes of repair with the sign-off extraction, only new
  and resized cells moved, only changed nets rerouted, in a routing session of their own in which every other net is held as
  fixed shapes (`flow/eco_route.tcl`, `flow/eco_wiring.tcl`), then antenna, rule 2 and open rounds. The base flow's
  routing now leaves antenna repair to these rounds.
- Hand-off views by `make handoff` and their read-back check `make handoff-check`. Power reports by `make power-reports`.

Open (listed in `signoff/pending`):

- One register clock pin's slew at the typical corner: 154.24 ps against 150 on route-10 (`clocks`), the only sign-off
  failure. Cause and fix are above. The fix's own run, eco-8 (`runs/eco-8.rst`), was judged by the clocks check on its first
  ECO pass only; its second pass and the other sign-off checks were not run on it. Release 1.1 waits for a one-piece
  `make signoff` at main.
- Clock skew: 0.423 ns between `core_clk` registers on route-10's final database against the plan's 0.3 ns (0.280 ns at
  the tree stage). The spread after routing lies within the leaf nets of the larger branches, which route after the
  balancing, and the trunks are held once routed, so their buffers cannot be resized on routed parasitics. Four attempts
  (route-1, route-2 to route-6, route-8, route-10).

Also noted:

- The base flow's routing stage now skips its own post-route antenna repair, which the ECO stage's rounds do (route-10: 133,
  13, 2 and 2 nets in the first pass, none left after the second).
- Decap cells stay out of the SRAM pin-edge blockages, where the capture flops switch hardest, and no dynamic drop analysis
  has been run, so whether 580 pF is enough is not shown.
- The model predicts settled states after a reset only; the one-cycle window in which a header taken from the FIFO on the
  last edge before the parser's reset is lost uncounted is not exercised by the bench.

The block is flat, so there is no hierarchy to time flat.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs the model's self-test, the check of the committed
cases, the sign-off tool's lock, design, bench, coverage and mutant checks, the four-state check on the RTL, the flow
through global placement (scan chains stitched) with the project's checks, and the sign-off tool's early run on the placed
database. On a clean checkout of bd9c06b with an empty HOME it passed in 10 minutes 43 seconds; later commits change only
records and documents.

`make signoff` ends with a non-zero status when any of the project's own checks fails, also one that is a listed miss in
`signoff/pending` (release 1.0's build ended with status 2 from `rules-routed` alone). The sign-off run's verdict is in
`build/signoff/amc/report.json` and on the last line of its output.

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
