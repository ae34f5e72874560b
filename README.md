# Fretwork-AMC

Fretwork-AMC is the automatic modulation classifier of a microwave backhaul test receiver. It takes equalized symbols (12-bit I
and Q) in blocks of 2,048 on an AXI4-Stream input clocked by the equalizer, forms fourth- and sixth-order cumulants to keep the
two most likely square QAM orders (QPSK to 4096-QAM), scores the block's likelihood under each of them in two scoring lanes, and
sends the winner, both scores and the cumulants on a 64-bit AXI4-Stream result port. It is one flat level, `amc`, on IHP SG13G2
at 137 MHz with nine SRAMs, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks.

![Placed amc, run place-5](doc/amc_placed.png)

**Status: not signed off.** The RTL is complete at full size and passes its testbench, coverage and mutant checks. The block is
synthesized, floorplanned, gridded and placed at the real clock, and its placed timing meets the period at the slow corner. The
scan chains, clock tree, routing, GDS and the full sign-off run have not been built.

## Targets and results

Figures come from the runs named, at the commit given (records in `runs/`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Decision latency, two retained orders | at most 2,400 core cycles | 2,213 | bench `test=workload`, 6aafa9a |
| Input stalls under a continuous 112 MHz stream | 0 | 0 | bench `test=workload`, 6aafa9a |
| Testbench runs | all pass | 8 of 8 | `signoff run --only design,bench`, 6aafa9a |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | `signoff run --only mutants`, 6aafa9a |
| Coverage | 90% lines and branches | 99.1% lines, 96.3% branches | `signoff run --only coverage`, 6aafa9a |
| Planned size | about 31,000 cells | 64,764 logic cells with two lanes, 82,669 with three (not met) | synth-6, synth-5-lanes3 |
| Size bar | at most 93,000 logic cells | 64,764 | synth-6, 6aafa9a |
| Starting utilization, 2:1 outline | 52% | 51.9% (core 2,426.88 x 1,213.38 um) | place-5, 6aafa9a |
| Placed worst slack, slow corner, ideal clocks | at least -0.37 ns | +0.23 ns | place-5, 6aafa9a |
| Manufacturability rules 2 and 3 on the placed database | no violation | none | place-5, 6aafa9a |
| Setup and hold, both modes, slow and fast corners | no violation | not run (no routed database) | |
| Static IR drop | at most 3% per rail | not run | |
| Idle power against workload power | at most 15% | not run | |
| Three rules on the routed database | no violation | not run | |

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan (`doc/plan.rst`) and review table with the retention that the model measures
  (`doc/design_review.rst`).
- Bit-exact reference model with its self-test (`model/`).
- RTL of every unit at full size (`rtl/`), with `LANES` = 2, the count nearest the planned size (runs/synth-2, runs/place-4).
- Placement at 7.30 ns with scan flops, clock gates, 5% derates and 0.22 ns uncertainty: worst slack +0.23 ns at the slow
  corner with ideal clocks (runs/place-5).
- Self-checking top-level testbench of eight runs (`tb/`, cases in `tests/cases/` from `tests/gen_cases.py`).
- Constraints for `func` and `shift` (`constraints/`), the flow through detailed placement with the floorplan, grid, scan
  replacement and rule set-up (`flow/`), and the floorplan, rule and flow checks (`scripts/`).

Open (each listed in `signoff/pending`):

- Neither lane count comes near the planned 31,000 cells: 64,764 logic cells with two lanes and 82,669 with three
  (runs/place-4, runs/place-5). No function was cut to approach it.
- Scan chain stitching and the shift simulation, the clock tree, routing, GDS, the full sign-off run, power and IR drop.
- Two mutants survive every run because they change no output: an extra SRAM write to a row that is always rewritten before
  it is read (`amc_buffer`), and a step index whose two values select the same decode arm (`amc_prune`).

The block is flat, so there is no hierarchy to time flat.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs the model's self-test, the check of the committed
cases, the sign-off tool's lock, design, bench and mutant checks, the flow through global placement with the project's checks,
and the sign-off tool's early run on the placed database. It took 11 minutes 35 seconds on a clean checkout with four threads.

| Command | Result |
|---|---|
| `make test` | the checks above |
| `make place` | synthesis, floorplan, grid and placement in `build/flow`, with the rule, floorplan and flow checks |
| `make count` | synthesis with two and three lanes and both cell counts |
| `python3 tests/gen_cases.py` | regenerates the testbench's cases from the model |
| `python3 model/retention.py` | the retention study of the review |

Each flow stage is redone only when the content of its inputs changes. `build/` may be a link to a cache folder.

## Tools

- `signoff`, the machine's sign-off command, which judges every check named above.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Python 3 (NumPy optional).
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
| `scripts/` | floorplan, rule and flow checks, cell count |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
