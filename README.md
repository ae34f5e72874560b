# Fretwork-AMC

Fretwork-AMC is the automatic modulation classifier of a microwave backhaul test receiver. It takes equalized symbols (12-bit I
and Q) in blocks of 2,048 on an AXI4-Stream input clocked by the equalizer, forms fourth- and sixth-order cumulants to keep the
two most likely square QAM orders (QPSK to 4096-QAM), scores the block's likelihood under each of them in two scoring lanes, and
sends the winner, both scores and the cumulants on a 64-bit AXI4-Stream result port. It is one flat level, `amc`, on IHP SG13G2
at 137 MHz with nine SRAMs, implemented with OpenROAD-flow-scripts and the project's own Tcl hooks. From release 1.3 on it
carries 91 clusters of spare cells for metal-only changes.

![Routed amc, run route-16 (release 1.3, the delivered design)](doc/amc_routed.png)

## Releases

| Release | Commit | Build and sign-off | Verdict |
|---|---|---|---|
| 1.3 | c15877f | route-16, release-4 (candidates route-13 to route-15; development runs spares-1, spares-2, eco-9, status-bench-2, status-bench-3) | SIGNOFF PASS amc, 28 checks (`lock` passes in the working tree); release bars passed, 30 checks with the locked limits beside (release true); rules 1 to 3 clean, idle target held, LEF pins equal to release 1.2's; clock skew a listed miss |
| 1.2 | b453459 | route-12, release-3 (development runs eco-status-1 to eco-status-3) | SIGNOFF PASS amc_status, 29 checks (`lock` passes in the working tree); release bars 31 checks, release true; rules 1 to 3 clean, idle target held; clock skew a listed miss |
| 1.1 | f6a2f2a | route-11, signoff-11, release-2 | SIGNOFF PASS, 28 checks (`lock` passes in the working tree); release bars 30 checks, release true; rules 1 to 3 clean, idle target held; clock skew a listed miss |
| 1.0 | 43b5a00 | route-8, signoff-8, release-1 | SIGNOFF PASS, 29 checks; release bars 30 checks; rule 1 and clock skew listed misses |

Each release builds from its commit: check the commit out and run `make signoff`. Tags `v1.0` to `v1.3` were set on these
commits, but tags do not travel with the landed repository, so the commit is the reference. The records of a release's runs
(`runs/`) and its `runs/signoff.csv` are committed after the release's commit. Release 1.3 (c15877f) is the delivered
design.

## Release 1.3

Release 1.3 is commit c15877f: the respin, one build from the RTL with release 1.2's function in it, spare cells placed in the
base flow, and the hand-off LEF's pins and outline unchanged from release 1.2's. It was built as run route-16 from a clean
clone on a new machine (`runs/route-16.rst`): the base database by `make final` at a947602, whose base inputs c15877f does not
change, then in the same checkout at 435f718 and c15877f what `make signoff` runs after its clean, with `NUM_CORES=8` (ECO
stage, sign-off with `--record`, own checks, hand-off, power and clock reports), and the release bars (run release-4,
`runs/release-4.rst`).

- **SIGNOFF PASS amc: 28 passed** (`lock` is not applicable in a clone without the locked limits beside it). The own checks
  all passed (status 0): rules 1 to 3 clean (0 of 489 trunks, 0 pairs of 9,540 padded cells, 0 shapes), floorplan, size,
  spares (every row site within 141.5 um of a spare of each kind, against 150), signal pins (134 of 134 at release 1.2's
  places), scan shift (12 chains, 7,921 flops), four-state, current density (28.3% of the limit at worst) and idle power
  (11.02% of busy).
- **Pins and outline equal to release 1.2's:** `make lef-pins` read 198 pin shapes with 0 differences on the hand-off LEF,
  and the read-back check `make handoff-check` had 0 failures.
- The ECO stage ran four passes. The second left route-15's result (-0.464 ns, one buf_1 fanout buffer at 323.6 fF); the
  third repaired it with its extraction (+0.011 ns and one new buf_1 at its limit), and the fourth cleared that.
- The first sign-off run on that database failed on `placement` alone: the far-diode step of the first pass had put one diode
  0.74 um into a partial placement blockage, which the legality check reads as hard. A last ECO step (`flow/eco_legal.tcl`,
  c15877f) now legalizes any cell that overlaps such a blockage and routes its nets again; it moved that diode and routed its
  one net clean, and the second sign-off run passed.
- The register skew is 0.467 ns (`make clock-final`), against release 1.2's 0.387 ns, a listed miss (`signoff/pending`).

Earlier candidates, none released: route-13 (SIGNOFF FAIL on electrical: two table SRAM outputs at 147 and 109 fF against 64,
behind diodes legalized far from their gates; LEF pins moved by the I/O placer), route-14 (the far-diode step on route-13's
base: electrical passed on its first pass), route-15 (pins at release 1.2's places; its second and then last ECO pass left
-0.464 ns). Each cause is fixed in the source: far diodes moved in the ECO stage (7c6c5f7), pins placed from release 1.2's LEF
(78b05ae), ECO passes three and four (ef0b2db), and the legal-place step (c15877f). See `runs/route-13.rst` to
`runs/route-16.rst`.

What changes against release 1.2:

- The status counters of release 1.2 are in the RTL (`rtl/amc_config.sv`), with the model, the bench and the cases. The ECO
  path of release 1.2 (`eco/`, `signoff/amc_status*.toml`, the `status` targets) has left main; `signoff/amc.toml` is the
  delivered configuration again, and CI runs its lock, design, bench, coverage and mutant checks.
- The bench judges every status packet on its own window, so a double count and a lost event in one stretch can no longer
  cancel. A mutant that does both passes the old sum check and fails the new one (`make mutant-cancel`, in CI; run
  status-bench-2). Mutants on the RTL: 28 of 30 and 20 of 20, the two survivors of release 1.1 (`make prove-mutants`). Both long
  cases pass on the new bench (`make bench-long`, `make status-bench-long`; run status-bench-3).
- 91 clusters of spare cells on a 13 x 7 grid (`flow/spares.tcl`, after global placement): per cluster two nand2, two nor2,
  two inverters, an a21o, a mux2, an xor2, a buf_2 and one sdfrbpq_1, with three tie cells. That is 1,001 spare cells and
  273 tie cells (1.5% of the logic cells without the ties). Inputs are tied low, outputs open, and the gates, ties and tie
  nets are `dont_touch`. The spare flops are in no chain and no tree. The plan derives the mix, the grid and the radius of
  150 um (`doc/plan.rst`, Spare cells), and the review rows SP1 to SP5 give the failing cases.
- The spare check (`scripts/check_spares.tcl`, `scripts/check_spares.py`) runs in CI on the placed database and in `make
  own-checks` on the final one. It reports the spares by kind and the largest distance from any row site to the nearest spare
  of each kind (136.2 um on the placed database of spares-1, 141.5 um on route-16's final database, against 150 um). Its six
  faults and a removed cluster each fail it (`make spares-test`, in CI). Rules 2 and 3 fail on a spare flop's lost padding
  and on a tie net's patch on a reserved track (damaged copies of route-13's base database, `runs/route-13.rst`).
- The size check reports logic cells without the spares, and the spares apart. Idle and busy power include the spares'
  leakage, since they are in the netlist.
- The hand-off gains `amc_spares.txt` (`make spare-list`), and the LEF's pins and outline are compared with release 1.2's
  (`make lef-pins`, part of `make handoff-check`).
- Flow: signal pins at release 1.2's places (`flow/pre_global_place.tcl`, `flow/io_pins.tcl`); far SRAM diodes moved in the
  ECO stage (`flow/eco_diodes.tcl`); up to four ECO passes, the third and fourth checking their input first; the legal-place
  step; the repair after the tree and the ECO stage no longer leave chains of rebuffer cells (runs spares-2 and eco-9).

Release 1.3 against release 1.2:

| Figure | Release 1.2 (route-12) | Release 1.3 (route-16) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS amc_status, 29 passed | SIGNOFF PASS amc, 28 passed (no `frozen` table: a new build) |
| Logic cells and inverters | 65,584; 86,435 placed cells | 65,439, with 1,001 spare cells and 273 tie cells counted apart; 87,955 placed cells |
| Farthest row site from a spare of each kind | | 141.5 um (inv), against 150 um |
| Global routing: overflow, wire length (base) | 0, 5,170,226 um | 0, 5,350,111 um |
| Decap cells | 18,430 cells, 580.1 pF | 17,774 cells, 560.2 pF |
| Setup `func` slow, hold fast (sign-off) | +0.028 ns, +0.032 ns | +0.032 ns, +0.030 ns |
| Setup `shift` slow | +2.744 ns | +2.823 ns |
| Busy power (workload), idle against busy | 83.09 mW, 11.18% | 83.52 mW, 11.02% |
| Static IR drop | 0.141% | 0.154% |
| Rules 1 to 3 on the final database | 0 of 495, 0 pairs, 0 shapes | 0 of 489, 0 pairs (9,540 padded cells), 0 shapes |
| Register skew, `core_clk` (`make clock-final`) | 0.387 ns (2.107 to 2.493 ns) | 0.467 ns (2.111 to 2.578 ns) |
| Port registers' skew (`core_clk`, `func`, slow), clock slew at registers (typical) | 0.245 ns, 133.3 ps | 0.242 ns, 89.0 ps |
| Routed wire length, drc violations | 3,898,320 um, 0 | 4,046,470 um, 0 |
| LEF pins and outline against release 1.2's | (release 1.2 is the reference) | 198 pin shapes, 0 differences |
| Current density, worst | 23.2% | 28.3% (Metal1) |
| Build time | `make signoff` 4 h 4 min | base 1 h 29 min, ECO stage 1 h 49 min, first sign-off 38 min, legal step 8 min, second sign-off and own checks 40 min, hand-off 5 min |

## Release 1.2

Release 1.2 is commit b453459. It was cloned afresh and built by `make signoff NUM_CORES=8` in one piece with
an empty HOME (run route-12, 4 h 4 min), which ended with status 0. Its sign-off run on the ECO's configuration ended
**SIGNOFF PASS amc_status: 29 passed** (`lock` is not applicable in a clone without the locked limits beside it, and passes
in the working tree). The release bars then passed on the same database (release-3: SIGNOFF PASS, 31 checks with the locked
limits beside the checkout, release true, the record within 2% of route-12's on all 21 figures). Every own check passed on the
ECO's database, the three rules are clean and the idle target holds. Its figures are in `runs/route-12.rst`,
`runs/release-3.rst` and `runs/signoff.csv`.

Release 1.2 changes the status packet: its framing error, configuration error and no-signal counters now count the events
since the previous status packet and saturate at 0xFFFF, and each restarts on the edge at which a status packet's beat 0
becomes valid, with the event of that edge as its first count. The decision counter is unchanged. The specification gives the
outcome table and how release 1.1 differs (`doc/interface.rst`, status packet, event counters). For the chip, the hand-off
views change only in function: the LEF is byte for byte release 1.1's (`doc/integration.rst`, Release 1.2).

At b453459 the change is made as an ECO on release 1.1's final database, whose RTL, scripts and constraints stay as they are.
Release 1.3 takes the change into the RTL and no longer carries these files:

- `eco/status_counters.patch` carries the RTL change, the model, the bench and the generated cases. `make eco-src` applies it
  to a copy under `build/eco/src`, which is synthesized for the equivalence check (`make status-synth`) and whose bench runs
  under the ECO's configuration.
- `eco/status_counters.tcl` makes the change on release 1.1's final database by query on named objects: 92 cells (one gate on
  each counter bit's D input, all-ones detection, the clock gate's enable widened by the sampling edge, and buffers), placed in
  free sites near their loads with only the fillers under them taken out, and only the nets whose pins changed routed again
  in the project's ECO routing session with every other net held. No start cell moves or changes size, and no trunk is
  touched. `make status` runs it and writes flow variant `status`.
- `signoff/amc_status.toml` is the ECO's sign-off configuration: the same locked limits, a `[frozen]` table against release
  1.1's final database, and the targets derived in the plan (section "Status counters ECO").

At b453459, `make signoff` builds release 1.1's database, the ECO on it, and runs the command on the ECO's configuration and
the own checks on its database (route-12's release 1.1 DEF is byte for byte route-11's).

| Figure | Release 1.1 (route-11) | Release 1.2 (route-12) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS amc, 28 passed (signoff-11); release bars 30 (release-2) | SIGNOFF PASS amc_status, 29 passed (`frozen`, `equiv` against the patched copy's synthesis and `rtl` against its source among them); release bars 31 (release-3) |
| Cells added, removed, resized, moved (frozen) | | 92, 0, 0, 0 (targets 92, 0, 0, 0) |
| Nets routed again (frozen) | | 315 (target at most 480) |
| Setup, `func`, slow | +0.028 ns | +0.028 ns |
| Hold, fast | +0.032 ns | +0.032 ns |
| Busy power, workload window (typical, estimate) | 83.09 mW | 83.09 mW |
| Idle against busy standard-cell power | 11.18% | 11.18% (9.14 mW against 81.76 mW) |
| Rules 1 to 3 on the final database | 0 of 495, 0 pairs, 0 shapes | 0 of 495, 0 pairs (9,451 padded cells), 0 shapes |
| Scan shift, four-state, floorplan, size | pass | pass (12 chains; the patched RTL and the ECO netlist; 0.642; 65,584 cells) |
| Current density, hand-off read-back | 23.2%, 0 failures | 23.2%, 0 failures (LEF byte for byte equal to release 1.1's) |
| Register skew, `core_clk` (`make clock-final`) | 0.385 ns | 0.387 ns (listed miss, unchanged cause) |
| `make signoff` from a clean checkout | 4 h 8 min | 4 h 4 min: the ECO stage added 25 minutes (patched synthesis 2, start's extraction 2, ECO script 16, final report and GDS 5), and the ECO's sign-off run (49 minutes) took the place of the base one |

The bench cases of the change fail on release 1.1's RTL and pass on the patched RTL (run status-bench-1), among them a sweep
that puts framing and configuration errors on the cycle before, the edge of and the cycle after the sampling edge, more than
65,535 events of each kind between two reads, and the no-signal counter's saturation after 65,536 blocks (78 minutes, outside
CI: `make status-bench-long`). The ECO was developed in the runs eco-status-1 to eco-status-3 on a copy of route-11's work
area; route-12's ECO gave the same figures as eco-status-3.

## Release 1.1

Release 1.1 is commit f6a2f2a. It was cloned afresh and built by `make signoff NUM_CORES=8` in one piece with
an empty HOME (run route-11, 4 h 8 min), which ended with status 0. Its sign-off run signoff-11 ended **SIGNOFF PASS amc: 28
passed** (`lock` is not applicable in a clone without the locked limits beside it, and passes in the working tree). The release bars then passed on the same database (release-2:
SIGNOFF PASS, 30 checks with the locked limits beside the checkout, release true, the record within 2% of signoff-11).
Its figures are in `runs/route-11.rst`, `runs/release-2.rst` and `runs/signoff.csv`.

The requirements' definition of done holds for the first time: sign-off passes, the three manufacturability rules are clean
on the base and the final database (rule 1: 0 of 495 trunks off Metal4 and Metal5, against 337 in release 1.0), and the idle
target holds (11.18%). Setup and hold are met in both modes at every corner (+0.028 ns, +0.032 ns), the worst register clock
pin has 133.3 ps of slew at the typical corner against 150, and every own check passes: floorplan, size, scan shift,
four-state, current density and idle power. The hand-off views were rebuilt from the release's database and read back with 0
failures. The clock skew between `core_clk` registers is 0.385 ns against the plan's 0.3 ns (0.543 ns in release 1.0),
listed in `signoff/pending`.

Since release 1.0:

- Rule 1 is met at its cause. After the clock tree every cell on a trunk net moves clear of the rail via stacks
  (`flow/trunk_place.tcl`). Before any signal net, the 495 trunks are routed alone with Metal1 to Metal3 blocked over the
  die except a window at each trunk pin, windows that would meet cut apart (`flow/trunk_route.tcl`), and then held as fixed
  shapes while the signal nets route around them in a session of their own (`flow/signal_route.tcl`). See runs trunk-3,
  route-9, route-10 and route-11, and the plan's section on rule 1.
- The ECO stage moves every register more than 100 um from its leaf buffer to a nearer leaf net of the same branch
  (`flow/eco.tcl`): timing repair at global routing had left a cloned lane register 860 um from its leaf buffer, whose
  clock pin failed the slew limit in the candidate build route-10 (154.24 ps). Runs eco-8 and route-11.
- Decap cells: 18,430 cells, 580 pF, placed before detailed routing where they are legal (`flow/decap.tcl`, run decap-1).
  No kit cell breaks a rule beside a decap, so the earlier statement that they break Metal1 spacing is withdrawn.
- The model now predicts the two outcomes of `eq_rst_n` alone that it did not (a header still in the FIFO, a complete packet
  held in the parser), and the bench checks them (`+test=reset_eq`, design review D21).
- The hand-off netlist with supplies (`amc_pg.v`) keeps the decaps for the chip's LVS.

The first candidate, route-10 at commit 0ffd27a, failed sign-off on that one clock pin alone (signoff-10, `runs/route-10.rst`).

## Release 1.0

Release 1.0 is commit 43b5a00, built in one piece from a clean checkout as run route-8 (3 h 39 min). Its
sign-off run signoff-8 ended SIGNOFF PASS with 29 checks, and the release bars passed on the same database (release-1, 30
checks, release true). Two of the project's own targets were listed misses, each after three attempts: rule 1 (337 of 495
trunks off Metal4 and Metal5) and the clock skew (0.543 ns against 0.3 ns). Its figures are in `runs/route-8.rst` and
`runs/release-1.rst`.

## Targets and results

The figures below are those of the delivered design, release 1.3, and come from the runs named (records in `runs/`). Run
route-16 is the release build of c15877f from a clean clone (`runs/route-16.rst`), and its second sign-off run on
`signoff/amc.toml` wrote the figures in `runs/signoff.csv`; release-4 is the release bars on the same database. The bench,
coverage and mutant rows also hold on main (CI). Release 1.2's figures (route-12, release-3) are in `runs/route-12.rst`,
release 1.1's (route-11, signoff-11) in `runs/route-11.rst`, release 1.0's (route-8, signoff-8) in `runs/route-8.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS amc, 28 passed; release bars passed, 30 checks with the locked limits beside (release true) | route-16, release-4 |
| Decision latency, two retained orders | at most 2,400 core cycles | 2,213 | bench `test=workload`, route-16 |
| Input stalls under a continuous 112 MHz stream | 0 | 0 | bench `test=workload`, route-16 |
| Testbench runs on RTL | all pass | 16 of 16 items | `bench`, route-16 |
| Coverage | 90% lines and branches | 99.1% lines, 96.3% branches | route-16 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 (the two survivors proved equivalent by `make prove-mutants`) | route-16 |
| Gate-level bench, synthesized and final netlists | all pass from every start | passed (`gatesim`, 24 items) | route-16 |
| RTL against the final netlist | every register | passed (`rtl`, 7 items) | route-16 |
| Netlist against synthesis | equivalent | passed (`equiv`, 6 items; 5 of 25,911 compare points rest on 20,000 random cycles, a note of the check) | route-16 |
| Busy power, workload window | | 83.52 mW (typical, estimate) | route-16 |
| Static IR drop | at most 3% per rail | 0.154% | route-16 |
| Current density on the supply grid | within the LEF limits | passed, worst 28.3% of the limit (Metal1) | `check_current.py`, route-16 |
| Size bar | at most 1.5 x 62,000 | passed (`size`; 65,439 logic cells and inverters without the spares, against the own bar of 93,000) | route-16, `check_size.tcl` |
| Utilization, 2:1 outline | 52% at synthesis | 52.1%, 65.0% routed | `check_floorplan.tcl`, route-16 |
| Die area | at most 3,024,689 um² | 3,024,688 um² (2,447.04 x 1,236.06 um), passed (`goals`) | route-16 |
| Setup, `func`, slow corner | no violation | met, +0.032 ns | route-16 |
| Setup, `shift`, slow corner | no violation | met, +2.823 ns | route-16 |
| Hold, both modes, every corner | no violation | met (+0.030 ns, fast corner) | route-16 |
| Slew, capacitance, fanout | within limits at every corner | 0 pins over | `electrical`, route-16 |
| Clock slew at registers, typical | at most 150 ps | 89.0 ps at the worst register pin | `clocks`, route-16 |
| Port registers' skew | at most 0.5 ns | 0.242 ns (`core_clk`, `func`, slow), 0.049 ns (`eq_clk`); 0.289 ns in `shift` (at most 1.2) | `clocks`, route-16 |
| Clock insertion delay, `core_clk`, slow | under 2.5 ns | 2.111 to 2.578 ns on the final database, mean 2.128 ns (the sign-off command's mean register arrival) | `make clock-final`, `clocks`, route-16 |
| Clock skew, `core_clk` registers | under 0.3 ns | 0.467 ns on the final database (not met) | `make clock-final`, route-16 |
| Clock fanout | at most 8 | 8 | route-16 |
| Scan chains | at most 700 flops, one clock each | 12 chains, 574 and 667 to 668 flops, all shift | `scan_shift.py`, route-16 |
| Three rules on the routed database | no violation | rule 1: 0 of 489 trunks leave Metal4/5 beyond pin access; rule 2: 9,540 padded cells, 0 pairs; rule 3: 0 shapes near the 736 reserved tracks (126,808 patches read) | `check_rules.tcl`, route-16 final database |
| Spare cells within reach | every row site within 150 um of a spare of each kind | 141.5 um at most (inv), 0 failures | `check_spares.py`, route-16 |
| Signal pins and LEF against release 1.2's | equal | 134 of 134 pins; 198 pin shapes and the outline, 0 differences | `check_pins.tcl`, `make lef-pins`, route-16 |
| Decoupling capacitance | | 17,774 decap cells, 560.2 pF, 119 to 151 pF in each quarter of the core | `flow/decap.tcl`, route-16 base |
| No control output unknown after reset (Icarus) | none | none, on the RTL and the final netlist | `x_check.py`, route-16 |
| Idle against busy standard-cell power | at most 15% | 11.02% (9.06 mW against 82.19 mW) | `check_idle_power.py`, route-16 |
| Hand-off views read back | no failure | 0 failures; 136 pins, `amc_pg.v` with the decaps | `make handoff-check`, route-16 |

## RTL freeze

The RTL was frozen at commit 4642a40 with twelve scan chains. The outline that 52% starting utilization at 2:1 fixes is a core
of 2,426.88 x 1,213.38 um and a die of 2,447.04 x 1,236.06 um (3,024,688 um²), which the locked limits now hold as a goal.
Since then two changes went in, each for a reason from a report or a run:

- The moment unit's 12-bit squares and its sixth-order reduction are split over two stages (route-1 missed setup there by
  0.84 ns), at the same latency.
- The configuration unit's framing error, configuration error and no-signal counters count the events since the previous
  status packet and saturate at 0xFFFF (release 1.3, `rtl/amc_config.sv`). The specification's event counters changed in
  release 1.2, and the bench's status counter cases fail on the frozen RTL (run status-bench-1). Release 1.2 made the same
  change as an ECO on release 1.1's database.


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
  ungated nets, trunk cells clear of the rail via stacks, registers far from their leaf buffer moved to a nearer leaf net in
  the ECO stage, and a per-clock and per-branch report at the tree stage and on the
  final database (`make clock-final`).
- Rule 1 at its cause: trunks routed first through pin windows and held while the signal nets route (see Release 1.1).
- Decoupling capacitance: 580 pF of decap cells placed before detailed routing (`flow/decap.tcl`, run decap-1).
- Constraints for `func` and `shift`; in `shift` the reset inputs are timed as shift data. The flow reports both modes
  after every stage.
- ECO stage (`flow/eco.tcl`, `make eco`, run by `make signoff`): up to four passes of repair with the sign-off extraction (the third and fourth first check their input and hand it on when it is clean), only new
  and resized cells moved, only changed nets rerouted, in a routing session of their own in which every other net is held as
  fixed shapes (`flow/eco_route.tcl`, `flow/eco_wiring.tcl`), then antenna, rule 2 and open rounds. The base flow's
  routing now leaves antenna repair to these rounds.
- Hand-off views by `make handoff` and their read-back check `make handoff-check`. Power reports by `make power-reports`.
- Release 1.2, the status counters' ECO at b453459 (patch, ECO script, configuration with its `[frozen]` table), review rows
  S1 to S4, the development runs eco-status-1 to eco-status-3, and the release build route-12 with its release bars
  release-3.
- Release 1.3's source: the status counters in the RTL, model, bench and cases; the bench's per-packet check of the event
  counters with the mutant that it catches (status-bench-2, `make mutant-cancel`); the spare-cell stage, its plan section,
  its own check with six faults and the removed-cluster case (CI), the spare list and the LEF pin comparison in the hand-off,
  review rows SP1 to SP5; the tree stage's and the ECO stage's setup repair without rebuffer chains (spares-2, eco-9).
- Release 1.3, c15877f: built from a clean clone as route-16, SIGNOFF PASS amc with 28 checks, every own check passed, the
  hand-off LEF's pins and outline equal to release 1.2's, release bars passed, 30 checks with the locked limits beside (release true) (release-4). Signal pins placed from
  release 1.2's LEF (review row P5), far SRAM diodes moved in the ECO stage (P4), ECO passes three and four, and the
  legal-place step.
- The interface specification and the integration notes state the ports' bounds as the RTL behaves: `eq_clk`'s range, the
  ready and reset bounds, the status read's latency, the runs of configuration packets that keep the stream going, the
  framing count after `eq_rst_n`, error reporting, the retention rates and the F table's last entry.

Open (listed in `signoff/pending`):

- Clock skew: 0.467 ns between `core_clk` registers on route-16's final database (release 1.3; 2.111 to 2.578 ns), against
  the plan's 0.3 ns; 0.387 ns on release 1.2's and 0.385 ns on release 1.1's. The spread after routing lies within the leaf
  nets of the larger branches (on route-16 up to 0.280 ns under `u_score.u_cg_job`, 0.267 ns under `u_cfg.u_cg_regs` and
  0.261 ns under `u_dec.u_cg_queue`), which route with the signal nets after the balancing, and the trunks are held once
  routed, so their buffers cannot be resized on routed parasitics. Attempts: route-1, route-2 to route-6, route-8, route-10;
  route-11's far-register step took it from 0.423 to 0.385 ns.

Weaknesses (listed here, not in `signoff/pending`, since no sign-off check fails on them):

- The far-diode step (`flow/eco_diodes.tcl`) counts the partial placement blockages in front of the SRAM pin edges as free,
  while the legality check reads them as hard. On route-16 it put one diode into one, and the legal-place step then moved that
  diode 59 um from its gate, where the base flow had it 104 um away; its net is driven by a buf_4, and sign-off's electrical
  and antenna checks passed. The diode step was left as it is in release 1.3, since a change to it changes every ECO pass.
- The base flow still legalizes most diodes of SRAM output nets far from their gates (route-13: 237 of 408 beyond 30 um).
  The ECO stage moves them only on nets over a slew or capacitance limit; the others are in limits at sign-off but carry the
  extra wire.
- The ECO passes' design repair buffers fanout with sg13g2_buf_1 cells whose nets it estimates low: the second and third
  passes of route-16 each left one at or over its 300 fF limit, which the next pass repaired. A fourth pass that repairs is
  not read again by the stage; on route-16 sign-off read its result clean.

Also noted:

- Release 1.2's ECO script (at b453459) placed its cells up to 121 um from their targets (median 14 um), since it took only
  spans that fillers cover. Release 1.3 no longer needs it.
- Each status packet's framing and configuration counts are held to their own window, exact except for an error that may
  meet the sampling edge. Such an error is the only one in its packet, and the next packet must report it if this one did
  not (run status-bench-2). The two long cases, whose windows changed with the new check, pass on the new bench
  (`decision_wrap` 5,877 s, `nosig_saturation` 6,082 s, run status-bench-3), and the gate-level bench passed on route-13's
  netlists (`gatesim`, 24 items). The no-signal saturation case runs only outside CI
  (`make status-bench-long`, 78 minutes in status-bench-1). A no-signal event on the sampling edge is not tested, since it
  cannot happen.
- `tests/mutant_cancel.py` needs the Verilator that PATH gives (5.046); with Debian's 5.032 in `/usr/bin` its clean copy
  fails at the first decision (status-bench-2).
- The spares' radius covers delay, not slack: a fix on a path with less than about 0.5 ns of setup slack needs a nearer
  cluster (plan, Spare cells). The spare flops are not scanned.
- The ECO stage's first pass left two antenna nets after its five rounds in spares-2 and route-13 (none in route-12); in
  route-13 the second pass's rounds cleared them, and sign-off's antenna check passed.
- The base flow's routing stage now skips its own post-route antenna repair, which the ECO stage's rounds do (route-11: 134,
  13, 3 and 1 nets in the first pass, 7 in the second, none left).
- The far-register step's threshold (100 um) is not tuned: it moved 133 registers in route-11, where one pin failed in
  route-10. Setup slack is +0.028 ns against route-10's +0.052 ns, and this step is the only flow change between the two builds.
- The Tcl error that stopped route-7's ECO stage did not recur in route-9, route-10, eco-8, route-11 or route-12, and its cause was not
  found.
- Decap cells stay out of the SRAM pin-edge blockages, where the capture flops switch hardest, and no dynamic drop analysis
  has been run, so whether 580 pF is enough is not shown.
- The model predicts settled states after a reset only; the one-cycle window in which a header taken from the FIFO on the
  last edge before the parser's reset is lost uncounted is not exercised by the bench.

The block is flat, so there is no hierarchy to time flat.

## Use

The test command is `make test`, which CI runs through `.ci/run`. It runs the model's self-test, the check of the committed
cases, the sign-off tool's lock, design, bench, coverage and mutant checks on `signoff/amc.toml`, the bench against the
mutant that double counts and loses a framing error in one stretch (`make mutant-cancel`), the four-state check on the RTL,
the flow through global placement (scan chains stitched, spares placed, signal pins at release 1.2's places) with the
project's checks, the spare check and its faults, the pin check and its failing case, and the sign-off tool's early run on the placed database. With an empty HOME it passed on clean checkouts of 09c8591
(release 1.3's source, 14 minutes 36 seconds), 1257aca (15 minutes 28 seconds, `make mutant-cancel` added), 9eb216e (12
minutes 24 seconds), 78b05ae (18 minutes 20 seconds, the pin check added; niced beside a build), 8fb092b (13 minutes 45
seconds) 435f718 (13 minutes 2 seconds, niced beside route-16's base) and 41621bd (8 minutes 5 seconds, release 1.3's records); earlier it passed on f6a2f2a (release 1.1), de91c69, 529aadc and 764c1f9.

`make signoff` ends with a non-zero status when any of the project's own checks fails, also one that is a listed miss in
`signoff/pending` (release 1.0's build ended with status 2 from `rules-routed` alone; release 1.1's, 1.2's and 1.3's own checks ended with status 0). The sign-off run's verdict is in
`build/signoff/amc/report.json` and on the last line of its output.

| Command | Result |
|---|---|
| `make test` | the checks above |
| `make place` | synthesis, floorplan, grid, placement and scan stitching in `build/flow`, with the rule, floorplan, flow and size checks |
| `make final` | clock tree, global and detailed routing, fill and the base flow's GDS |
| `make eco` | the ECO stage on the routed database (flow variant `eco`) and its final views and GDS; up to four passes and the legal-place step; `ECO_TRUNKS=0` leaves out the trunk routing call (on by default) |
| `make status-bench-long` | the no-signal counter's saturation case of the bench (about 70 minutes) |
| `make spares`, `make spares-test` | the spare check on the final database, and the check's six faults and the spread without the central cluster on the placed database (in CI) |
| `make spare-list`, `make lef-pins` | the hand-off's spare list (`build/handoff/amc_spares.txt`), and the LEF's pins and outline against release 1.2's |
| `make pins`, `make pins-test`, `make io-pins` | the signal pins of the final database against release 1.2's; the pin check failing on the I/O placer's own pins (in CI); `flow/io_pins.tcl` written again from `tests/cases/amc_lef_pins.txt` |
| `make mutant-cancel` | a framing error counted twice in one status packet and lost in another must fail the bench (in CI) |
| `make signoff` | everything from a clean work area to the ECO stage's GDS, the sign-off run on `signoff/amc.toml` with `--record`, the own checks, the hand-off views and spare list, the power reports and the final clock report (hours, outside CI) |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff` and their read-back check |
| `make clock-final` | the clock tree's per-clock and per-branch report on the final database with the sign-off extraction (`build/handoff/clock_branches.txt`) |
| `make power-reports` | busy and idle power by group in `build/power` |
| `make own-checks` | rules on routed wires, floorplan, size, spares, signal pins, scan shift, four-state check, current density, idle power (each a target of its own) |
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
| `scripts/` | floorplan, rule, flow, size, spare, current-density and idle-power checks, scan shift and four-state simulations, hand-off writers |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
