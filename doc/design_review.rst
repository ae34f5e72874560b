=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each finding below gives the failing case, its
severity, the fix taken into the plan or the interface, and the test or run that covers it. A second pass over the plan added
the findings R1 to R6, a review of the rebuilt clock tree the findings C1 to C8, and the open findings of release 1.0 the
rows D21, P1 and P2, the release 1.1 candidate's failure the row P3, release 1.2's change of the status counters the
rows S1 to S4, and release 1.3's spare cells the rows SP1 to SP5. Where a cover is still open, the row says
so and the item is listed in ``signoff/pending`` or ``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - Without a per-symbol prior the next order up wins nearly every block (1024-QAM at 35 dB loses to 4096-QAM by about 1,040
       nats).
     - serious
     - Each symbol's score subtracts ln M (``lnM`` in the interface).
     - Model self-test (adjacent pairs at their operating SNR, true order wins), bench run ``test=classify`` (RTL equals model).
   * - D2
     - With 2,048 symbols the cumulants of 64- to 4096-QAM scatter more than their references differ, so pruning often drops the
       true order.
     - serious
     - None inside the specified method. The retention is measured and stated, and the bench checks against the model.
     - ``model/retention.py`` (table below); every bench run compares with the bit-exact model.
   * - D3
     - A FIFO reset from one side replays consumed beats or overwrites entries.
     - serious
     - One FIFO reset from either input, in two steps (stop, then clear), released per domain, ``s_axis_tready`` up only after
       the read side is out.
     - Bench run ``test=resets`` (core reset at write pointer 13 and 29 with a threshold write among the last beats, equalizer
       reset with the FIFO empty, a beat in the first cycle after each release).
   * - D4
     - A block with no signal divides by zero and never frees its buffer.
     - serious
     - No-signal floor, saturated division, defined zero- and one-order paths, buffer released through the result queue.
     - Bench run ``test=errors`` (all zeros, noise only 3% over, full scale with ``v`` = 0xFFFF, one-order block, each followed
       by a normal block).
   * - D5
     - The drawn floorplan did not fit its outline.
     - serious
     - Positions derived from the outline by the floorplan script, west strip sized from its content.
     - Floorplan check in CI (macros inside the core with their halos).
   * - D6
     - Standard-cell rails cannot reach the grid without touching reserved Metal5 tracks.
     - serious
     - Via stacks step in Metal4 to the middle of the nearest free band; Metal5 only as a macro grid.
     - ``check_power_grid`` in the flow, the rule check on the database.
   * - D7
     - A configuration write held the parser for about 170 cycles, stalling the stream.
     - serious
     - Four-packet configuration queue, ordered by block count.
     - Bench run ``test=workload`` (writes between blocks, ``stall_cycles`` = 0, blocks before and after a write checked).
   * - D8
     - A four-level window clamped to QPSK counts each level twice and 16-QAM at 10 dB loses to QPSK.
     - minor
     - QPSK uses window entries 0 and 1 only.
     - Model self-test, bench run ``test=classify``.
   * - D9
     - Pass A symbols in the lane pipeline would be scored with pass B's parameters.
     - minor
     - A pass bit per word, both orders' parameters and two accumulators per lane.
     - Model match on every two-order block in every bench run.
   * - D10
     - The sixth-order term cannot fit two pipeline stages.
     - minor
     - Four stages, per-symbol terms truncated to 31 bits.
     - Placed timing at the slow corner.
   * - D11
     - No place is within 500 um of every SRAM's pins.
     - minor
     - Capture flops at the pins, a full cycle to the crossbar.
     - Placed and routed timing at the slow corner.
   * - D12
     - The single-port macros have no ``B_DLY``.
     - minor
     - ``A_DLY`` tied high only.
     - Elaboration (``signoff run --only design``).
   * - D13
     - A 2% amplitude error swaps 1024- and 4096-QAM at 35 dB.
     - minor
     - The interface states the amplitude per order and a ±0.5% tolerance.
     - Bench run ``test=classify`` (1024-QAM at 35 dB at scale 1.005 and 0.995).
   * - D14
     - An asynchronous reset inside the table's setup window writes an undefined row.
     - minor
     - Synchronous reset assertion, table flops without reset, enables cleared synchronously.
     - Bench run ``test=reset_table`` (core reset during a table write, rows read back by status reads).
   * - D15
     - With three lanes the last slot reads row 256 wrapped to 0.
     - minor
     - Per-lane valid in the last slot, 342 slots a pass.
     - Model match at the chosen lane count.
   * - D16
     - Functional ports had no delays in ``shift`` and scan ports none in ``func``.
     - minor
     - Every port constrained in both modes.
     - ``signoff run --early`` in CI, full run's constrained check.
   * - D17
     - Reset outcomes were not stated for a packet being sent, a queued write and a tuser beat inside a block.
     - minor
     - Stated in the interface (Resets, Errors).
     - Bench runs ``test=resets`` and ``test=errors``.
   * - D18
     - The default pin layer put the clock root on Metal3.
     - minor
     - Clock pins on Metal5.
     - Rule check, floorplan check.
   * - D19
     - The stock fill puts Metal5 shapes over reserved tracks.
     - minor
     - No fill at this level.
     - Rule check on the final database and GDS.
   * - D20
     - The locked cell count is a ceiling at twice the estimate.
     - minor
     - The estimate is held by the count at first synthesis and by the lane count.
     - Cell count record in ``runs/``.
   * - D21
     - After ``eq_rst_n`` alone the model counted a framing error for a header still waiting in the FIFO for a free buffer, and
       applied a complete write held in the parser by a full configuration queue. The interface and the RTL drop both, uncounted.
     - minor
     - The model keeps the input FIFO, the packet held in the parser and the configuration and result queues behind a held
       result port. The interface counts a partial block of which 16 or more beats after the header were accepted before
       ``eq_rst_n`` fell, and leaves one with fewer open.
     - Bench run ``test=reset_eq`` (minimum-length equalizer resets with a header in the FIFO, a write held in the parser, a
       block in progress and a write in the first cycle after release, each followed by status reads), model self-test.
   * - R1
     - Either reset changed live logic of the other domain between its edges (FIFO word switching under the parser,
       ``s_axis_tready`` falling mid-cycle).
     - serious
     - Reset assertion synchronized into each domain, FIFO reset in two steps.
     - Bench run ``test=reset_sweep`` (minimum-length resets, alone and together, swept over the clock phases).
   * - R2
     - A core reset during a table write could write another row.
     - serious
     - As D14.
     - As D14.
   * - R3
     - Decisions of no-signal blocks could be lost when the result port stalls.
     - serious
     - Buffer released only when the decision has entered the result queue; scoring starts only with a free result entry.
     - Bench run ``test=ordering`` (result port held low with no-signal blocks).
   * - R4
     - A double-width clock wire beside a reserved track leaves that track unusable though empty.
     - minor
     - Reserved tracks blocked as minimum-width wires with their neighbours' spacing.
     - Rule check on the routed database.
   * - R5
     - The variance's unit and the bin limits were undefined.
     - serious
     - Unit of 32 LSB\ :sup:`2`, half-octave bins (interface, Noise bin).
     - Model self-test (``v`` = 777 gives bin 19), every bench block.
   * - R6
     - A second status read had no defined outcome while the first waited.
     - minor
     - Reads wait in the configuration queue, and every read gets one reply, in order.
     - Bench run ``test=ordering`` (two reads back to back with the result port stalled).

   * - C1
     - An SRAM tap fed from a gated net (a lane's gate output arrives inside the tap's window) would clock that SRAM only while
       the lanes work, and a block written while they are idle would be lost without any timing report showing it.
     - serious
     - Tap candidates are only nets whose trace to the clock port passes no gate (the flow's candidate filter).
     - ``clock_branches.txt`` gives every SRAM clock pin with the branch it hangs below, which must be ``core_clk``; bench runs
       on the routed netlist (gatesim) write blocks after idle gaps.
   * - C2
     - A tap added after balancing can make a ninth load, loads its net with up to 300 um of stub, turns a leaf net into a trunk
       net, and is picked from arrivals taken before the stub exists.
     - moderate
     - Candidates carry at most seven loads, the trunk rule is applied after the taps, and the lead is reported after repair.
     - ``clock_branches.txt`` (largest clock fanout, SRAM lead); the sign-off electrical and clocks checks; rule 1 on routed wires.
   * - C3
     - A size-1 clock gate driving its subtree root net directly, with up to eight loads over a 600 um row, may exceed the slew
       limit and the 0.25 ns gate delay assumed.
     - moderate
     - None in the plan yet; the tree builder puts the root buffer of each subtree near the gate. Slew at every gate output is
       judged by sign-off.
     - Sign-off electrical check (slew at every pin) and clocks check (clock pins at typical).
   * - C4
     - SRAM inputs clocked 0.5 ns early and gate enables sampled at the gate have less than a cycle over long wires.
     - moderate
     - The SRAM address, data and enables come from flops at the SRAM wrapper, and the read capture flops move to the pins.
     - Sign-off setup at the slow corner, which times every SRAM input and gate enable.
   * - C5
     - The 15% idle limit is not derived; the trunk, the ungated SRAM clock pins and the gates' own clock pins keep running.
     - moderate
     - Measured on the routed database in the idle and busy windows of the workload run.
     - ``make idle-power`` (``check_idle_power.py``) and ``make power-reports``.
   * - C6
     - Chains stitched by location cross branches with up to 0.3 ns of skew over a few micrometres, so shift hold can fail.
     - moderate
     - The flow repairs hold with ``scan_en`` free, and sign-off times ``shift`` at the fast corner.
     - Sign-off hold in ``shift``; the flow's shift reports after each stage; ``scan_shift.py`` on the routed netlist.
   * - C7
     - The edits after the tree (register moves, net splits, leaf moves) in the wrong order give eleven loads on a net or an
       extra level.
     - minor
     - The order is split, taps, register moves (only onto leaf nets with a free load), leaf moves; the report is written last.
     - ``clock_branches.txt`` from the tree stage (largest clock fanout); sign-off electrical (fanout 8 on clocks).
   * - C8
     - The reset release flag is a crossing that neither bound seemed to cover.
     - minor
     - It is the read side's release flag (``u_ingress.read_live``), synchronized and bounded with the pointers.
     - Sign-off crossings (every crossing listed and of its scheme) and constrained (no unconstrained crossing).
   * - P1
     - Trunks routed among the signal nets leave Metal4 and Metal5 wherever two of their pins share or neighbour a routing
       cell, and a trunk pin beside a rail via stack has no way up to Metal4 at double spacing (route-8: 337 of 495 trunks;
       trunk-2, with an ECO call for the failing trunks: 70).
     - serious
     - Trunk cells move clear of the stacks after the tree; the trunks are routed first and alone, with Metal1 to Metal3
       blocked over the die except separated windows at their pins, and held while the signal nets route.
     - Trunk session counts (trunk-3, route-9); ``check_rules.tcl`` on the base and the final database of route-10 and
       route-11 (release 1.1): 0 of 495.
   * - P2
     - A block of 83 mW at 137 MHz carried no decoupling capacitance, on a stated Metal1 spacing fault of decap cells that no
       run had shown.
     - moderate
     - Every kit cell abutted to both decap cells passed the kit's DRC deck; decaps are placed before detailed routing in at
       most half of every row gap, outside halos, blockages and rule 2 sites.
     - Run decap-1 (pairs and windows); sign-off drc and lvs on route-10 and route-11.
   * - P3
     - Timing repair at global routing clones registers next to their loads and leaves them on the original's leaf net; one
       lane register 860 um from its leaf buffer broke the clock slew limit at the typical corner (route-10: 154.24 ps
       against 150).
     - serious
     - The ECO stage moves every register more than 100 um from its leaf buffer to the nearest leaf net of the same branch
       with a free load and a nearer buffer, before its repairs.
     - Sign-off clocks on eco-8 and route-11 (release 1.1): 133.3 ps, 0 of 7,919 pins over.
   * - P4
     - A diode that stands for an SRAM output's diffusion beside a gate is legalized far from it where the registers in front
       of a pin edge stand packed, and the router's way to it takes the SRAM pin over its capacitance limit (route-13:
       ``u_cfg.u_table.u_macro/A_DOUT[27]`` at 147 fF against 64 fF at the slow corner), which no repair can size.
     - serious
     - On every net that an SRAM pin drives over a limit, the ECO stage moves each diode more than 20 um from its gate to
       the free place nearest the gate (``flow/eco_diodes.tcl``; plan, Closure on the routed database).
     - Sign-off ``electrical`` on route-13's final database fails on two pins; on its base the ECO step moves the four far
       diodes of such nets to 8 to 11 um of their gates, and sign-off ``electrical`` passes on the database that the
       step made (route-14, first pass, 19 of 19 items). The far diodes on nets within their limits stay (237 of 408
       beyond 30 um), listed as a weakness.
   * - P5
     - A respin's I/O placer places the signal pins for the new netlist, so the hand-off LEF's pins move although the chip
       was laid out to release 1.2's (route-13: 128 of 198 pin shapes moved).
     - serious
     - Every signal pin but the clocks is placed where release 1.2's LEF has it before global placement
       (``flow/pre_global_place.tcl``, ``flow/io_pins.tcl``).
     - ``scripts/check_pins.tcl`` in CI on the placed database and in ``make own-checks``; it fails on the I/O placer's own pins
       (``make pins-test``) and on route-13's placed database (128 pins). ``make lef-pins`` on the hand-off LEF failed on
       route-13 (256 differences) and must pass on release 1.3's.

   * - S1
     - An event on the very edge at which a status packet samples the counters is lost or reported twice when the counters
       restart on that edge.
     - serious
     - On the sampling edge each counter takes the event of that edge as its first count, so the event goes to the next
       packet only (specification, event counters).
     - Bench run ``test=status_counters``: a sweep puts framing and configuration errors before, on and after the sampling
       edge. It fails on release 1.1's RTL (run status-bench-1). Since release 1.3 the bench holds each packet to its own
       window, in which an error on the edge goes to exactly one of two packets, so a double count and a lost error
       cannot cancel (status-bench-2, ``make mutant-cancel``).
   * - S2
     - A status read when no event and no other register opens the counters' clock gate leaves the counters unrestarted.
     - serious
     - The gate's enable includes the sampling edge, in the RTL and in the ECO's netlist change.
     - Bench run ``test=status_counters`` (a read, events, a read, then a read with nothing between); ``equiv`` against the
       resynthesized patched RTL and ``rtl`` against the patched source on the ECO's database (eco-status-3, route-12).
   * - S3
     - A 16-bit counter that wraps between two reads cannot tell a burst from a quiet link.
     - moderate
     - Each counter holds 0xFFFF until the next status packet or a core reset.
     - Bench run ``test=counter_wrap`` (more than 65,535 framing and configuration errors between reads, then a read after a
       few more); the no-signal counter's saturation needs 65,536 blocks and runs outside CI (``make status-bench-long``, passed in run
       status-bench-1).
   * - S4
     - The ECO adds loads to the reset and sampling-edge nets, whose buffers in release 1.1 already drive the fanout limit of
       eight.
     - minor
     - Each counter gets its own reset and sampling-edge buffers, and its reset buffer takes over one D gate from the net it
       taps, so that net keeps eight loads; the ECO script stops on any electrical miss that it adds.
     - The ECO stage's log (0 misses added) and sign-off ``electrical`` on the ECO's database (eco-status-3, route-12).
   * - SP1
     - A repair step removes a spare whose output drives nothing, sizes it, or buffers its tie net, or a change leaves a spare
       input on a live net, so that a later metal-only change finds a different cell or none.
     - serious
     - Spare gates, tie cells and tie nets are ``dont_touch``. The spare flops are not, since that stops the clock tree
       builder, and no repair step touches a flop that has no timing path.
     - ``check_spares.tcl`` on the placed database in CI and on the final database (``make spares``), with the faults
       ``removed``, ``rewired`` and ``dont-touch`` of ``tests/damage_spares.tcl`` each failing it (``make spares-test``, CI).
   * - SP2
     - One tie cell holding a cluster's 24 inputs breaks the fanout limit of eight, and repair then buffers the tie net.
     - moderate
     - Three tie cells a cluster, eight inputs each.
     - ``check_spares.tcl``, which fails on the fault ``tie-fanout`` (nine loads, ``make spares-test``).
   * - SP3
     - A spare flop reaches the clock tree or a scan chain: the tree builder balances an idle sink, or a chain takes a flop
       that a later change rewires, so that shift breaks.
     - serious
     - The flops are made after the scan stitching, and their clock, scan enable, scan input, data and reset are tied.
       The floorplan check counts them apart from the chained flops.
     - ``check_spares.tcl`` with the faults ``flop-clock`` and ``flop-chain``; ``check_floorplan.tcl`` (every other scan flop
       chained) and the scan shift on the final netlist.
   * - SP4
     - A spare breaks rule 2 or 3: the flop (five signal pins) without its padding, or a tie net routed on a reserved Metal5
       track.
     - serious
     - The padding is set by master, so spare flops are padded like every flop, and tie nets route under the same track
       obstructions as every signal net.
     - ``check_rules.tcl`` on the final database; the inputs ``spare-padding`` and ``spare-track`` of
       ``tests/damage_rules.tcl`` each fail it on the routed database.
   * - SP5
     - A grid point inside a macro's halo or a pin-edge blockage loses its cluster, or legalization drags a cluster away,
       leaving an area out of reach of a spare of some kind.
     - moderate
     - Such a point takes the nearest free span of two rows, and the spread is measured per kind on the placed and the
       final database against the plan's radius of 150 um.
     - ``check_spares.py`` in CI and on the final database; with the central cluster left out of the reading it fails
       (``make spares-test``).

Each threshold write must reach only its own order. The bench run ``test=thresholds`` writes one order's threshold at its default
and the other five to zero, then sends a block whose second-nearest order is that one, for every order.

Retention of the true order (D2)
================================

The reference model measures how often pruning keeps the transmitted order, with the default table and thresholds, over 1,000
seeded blocks per point (``python3 model/retention.py --seed 1 --blocks 1000``). Whenever the true order was retained, scoring
picked it, so the decision is correct exactly as often as the true order is retained.

.. list-table::
   :header-rows: 1

   * - Order
     - SNR (dB)
     - Nearest by pruning (%)
     - Retained, and decided (%)
   * - QPSK
     - 8 / 45
     - 100.0 / 100.0
     - 100.0 / 100.0
   * - 16-QAM
     - 16 / 45
     - 98.9 / 99.0
     - 99.7 / 99.9
   * - 64-QAM
     - 22 / 45
     - 69.1 / 68.9
     - 74.7 / 73.7
   * - 256-QAM
     - 28 / 45
     - 24.2 / 25.3
     - 56.4 / 55.1
   * - 1024-QAM
     - 34 / 45
     - 6.7 / 5.0
     - 75.7 / 73.2
   * - 4096-QAM
     - 40 / 45
     - 51.3 / 50.2
     - 56.7 / 56.0

This is a property of the method at 2,048 symbols and not a fault of the implementation. The testbench therefore never checks the
transmitted order, only the bit-exact model's decision.
