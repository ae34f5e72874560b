# Fretwork-AMC

Fretwork-AMC is the automatic modulation classifier of a microwave backhaul test receiver. It takes equalized symbols (12-bit I
and Q) in blocks of 2,048 on an AXI4-Stream input clocked by the equalizer, forms fourth- and sixth-order cumulants to keep the
two most likely square QAM orders (QPSK to 4096-QAM), scores the block's likelihood under each of them in two scoring lanes, and
sends the winner, both scores and the cumulants on a 64-bit AXI4-Stream result port. It is one flat level, `amc`, on IHP SG13G2
at 137 MHz with nine SRAMs, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Routed amc, run route-1](doc/amc_routed.png)

**Status: not signed off.** The block is routed to a GDS that the kit's DRC deck finds clean and that matches the database in
LVS. The full sign-off run on it (run route-1, signoff-1) and the repeat of three checks (base-function) leave five checks
open: slack, clocks, electrical, rtl and record. Of the own checks, the rule check and the four-state check on the routed
netlist fail. The misses are listed below and in `signoff/pending`. The RTL is frozen (see below).

## Targets and results

Figures come from the runs named, at the commit given (records in `runs/`). Run route-1 is the routed database of the base
flow at commit 804f2ab. Its gate-level, crossing and rtl checks were repeated on the same database with the bench fix and
the crossing entries of commit 4642a40 (run base-function).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Decision latency, two retained orders | at most 2,400 core cycles | 2,213 | bench `test=workload`, 4642a40 |
| Input stalls under a continuous 112 MHz stream | 0 | 0 | bench `test=workload`, 4642a40 |
| Testbench runs on RTL | all pass | 8 of 8 | signoff-1, 804f2ab |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | signoff-1, 804f2ab |
| Coverage | 90% lines and branches | 99.1% lines, 96.3% branches | signoff-1, 804f2ab |
| Gate-level bench, synthesized and final netlists | all pass from every start | all pass (from three random starts and all ones) | base-function, 4642a40 bench on route-1 |
| Clock-domain crossings | every crossing listed with its scheme | all listed and of their scheme's structure | base-function, on route-1 |
| Planned size | about 31,000 cells | 64,764 logic cells (not met) | synth-7, c56361a |
| Size bar | at most 1.5 x 62,000 synthesized cells | passed | signoff-1 |
| Starting utilization, 2:1 outline | 52% | 51.9%, 64.6% after routing | route-1 |
| Setup, `func`, slow corner | no violation | -0.835 ns, 27 endpoints (moment square `u_mom.a_low`) | signoff-1 |
| Setup, `shift`, slow corner | no violation | -4.276 ns, 980 endpoints (reset bypass) | signoff-1 |
| Hold, both modes, fast corner | no violation | -0.020 ns, 2 endpoints | signoff-1 |
| Static IR drop | at most 3% per rail | 0.12% (1.44 mV) | signoff-1 |
| Current density against the LEF's DC limits | within | worst 27.3% of the limit (Metal1) | `check_current.py` on signoff-1 |
| Power, busy window of the workload | | 86.25 mW (clock 33.06 mW) | signoff-1 |
| Standard-cell idle power against workload power | at most 15% | 13.3% (11.29 mW against 84.91 mW) | `check_idle_power.py` on route-1 |
| DRC (kit deck), LVS, router check, antennas | no violation | none | signoff-1 |
| Scan chains | at most 700 flops, one clock each | 12 chains, 574 and 659 to 660 flops, all shift | `scan_shift.py` on route-1 |
| Three rules on the routed database | no violation | rule 1: 1,041 trunk nets off Metal4/5 beyond a pin stub; rule 2: 4 diodes; rule 3: clean wires, 363 patches unmeasured | `check_rules.tcl` on route-1 |
| No control output unknown after reset (Icarus) | none | RTL: none; routed netlist: every `scan_out` unknown | `x_check.py`, route-1 |

## RTL freeze

The RTL is frozen at commit 4642a40 with twelve scan chains. The outline that 52% starting utilization at 2:1 fixes is a core
of 2,426.88 x 1,213.38 um and a die of 2,447.04 x 1,236.06 um (3,024,688 um²). Later RTL changes need a reason from a
report, a review or a failing test. From the freeze on, CI also runs coverage.

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review table (`doc/design_review.rst`).
- Bit-exact reference model with its self-test (`model/`).
- RTL of every unit at full size (`rtl/`), with `LANES` = 2, the count nearest the planned size.
- Scan: 12 chains stitched by location after placement, none over 700 flops, none mixing clocks or ending on a
  synchronizer's first stage, each flushed by the shift simulation on the routed netlist.
- Clock tree: one tree per clock root and per clock gate, SRAM clocks hung 0.58 to 0.75 ns ahead of their capture flops,
  the double-width rule on the trunks, and a per-branch report of skew and insertion delay (`clock_branches.txt`).
- Routing with the reserved Metal5 tracks held empty, antenna repair, GDS without metal fill. The kit's DRC deck, LVS, the
  router's check, antennas, grid, IR drop and current density pass.
- Constraints for `func` and `shift`, with every exception's reason; the tool's `sdc`, `constrained` and `exceptions`
  checks pass.

Open (each listed in `signoff/pending`):

- Setup in `func`: the moment unit's 12-bit square is one stage of about 30 cells and misses by 0.835 ns with the sign-off
  extraction. The ECO stage (`flow/eco.tcl`, run eco-1) repaired it to -0.07 ns before rerouting, but left 46 nets without
  a complete route and 60 antenna violations, so its database is not adopted (runs/eco-1). Splitting the square over two
  stages is the RTL fix.
- Setup in `shift`: the reset synchronizer bypass hands the raw reset to the synchronous reset net, and the reset inputs'
  7.3 ns bound then covers the whole reset fan-out. The flow repairs `func` timing only.
- Hold misses of 0.020 ns at two scan inputs, clock slew at 33 flops whose leaf buffer stands far from them, the slew of
  the `scan_mode` net and the load of 31 SRAM read-data pins. The ECO stage repaired the last two in eco-1.
- Rule 1 on routed wires: the global router's clock layer range did not hold the trunks.
- Every chain ends on a flop without reset, so the scan outputs are unknown after reset; the stitching now ends each chain
  on a flop with a synchronous reset, which takes effect at the next build.
- The tool's `rtl` check leaves 1,437 registers unmatched by name and one differing; not analysed yet.
- `make signoff` has not run in one piece. Its stages ran one by one for route-1 (`make final`, the sign-off run, and each
  own check by hand).
- Neither lane count comes near the planned 31,000 cells (64,764 logic cells with two lanes, 82,669 with three). No function
  was cut to approach it.
- Two mutants survive: an extra SRAM write to a row that is always rewritten before it is read (`amc_buffer`), and a step
  index whose two values select the same decode arm (`amc_prune`).

The block is flat, so there is no hierarchy to time flat.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs the model's self-test, the check of the committed
cases, the sign-off tool's lock, design, bench, coverage and mutant checks, the four-state check on the RTL, the flow
through global placement (scan chains stitched) with the project's checks, and the sign-off tool's early run on the placed
database. On a clean checkout with an empty HOME it took 13 minutes 36 seconds (commit eb5d394, four flow threads).

| Command | Result |
|---|---|
| `make test` | the checks above |
| `make place` | synthesis, floorplan, grid, placement and scan stitching in `build/flow`, with the rule, floorplan, flow and size checks |
| `make final` | clock tree, global and detailed routing, fill and the base flow's GDS |
| `make eco` | the ECO stage on the routed database (flow variant `eco`) and its final views and GDS |
| `make signoff` | everything from a clean work area to the ECO's GDS, the sign-off run, and the own checks (hours, outside CI) |
| `make own-checks` | rules on routed wires, size, scan shift, four-state check, current density, idle power |
| `make count` | synthesis with two and three lanes and both cell counts |
| `python3 tests/gen_cases.py` | regenerates the testbench's cases from the model |
| `python3 model/retention.py` | the retention study of the review |

Each flow stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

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
