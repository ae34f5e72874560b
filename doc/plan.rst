==========================
Fretwork-AMC design plan
==========================

Fretwork-AMC classifies the modulation order of a live backhaul link. It takes equalized symbols in blocks of 2,048, forms
fourth- and sixth-order cumulants to keep the two most likely square QAM orders, scores the block's likelihood under each of
them and reports the winner. The block is one flat level, ``amc``, closed on IHP SG13G2 at 137 MHz with about 65,000 logic cells and
nine SRAMs. The port-level behaviour is specified in the interface document; this plan gives the structure behind it.

Units and data flow
===================

Symbols cross from ``eq_clk`` into ``core_clk`` in the ingress FIFO. In the core the parser writes each symbol into the filling
block buffer and, in the same cycle, hands it to the moment unit. When a block completes, its moment sums move to pruning and
its buffer joins the scoring queue, while the other buffer starts filling. Pruning picks the orders, the scoring lanes read the
buffer once per retained order, and the decision unit sends the result.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
     - Main content
   * - ``amc_ingress_cdc``
     - ``eq_clk``, ``core_clk``
     - AXI4-Stream slave, asynchronous FIFO, reset sequencing of both domains
     - 16 x 34 storage flops, Gray pointers, synchronizers
   * - ``amc_parser``
     - ``core_clk``
     - splits the stream into header, symbols and configuration packets, checks framing
     - small state machine
   * - ``amc_buffer``
     - ``core_clk``
     - ping and pong banks, write packing, bank order, read scheduling, lane crossbar
     - 8 SRAM wrappers, 384 read capture flops
   * - ``amc_moments``
     - ``core_clk``
     - the six per-symbol terms and their exact sums, hand-over register
     - 7 multipliers, 11 pipeline stages
   * - ``amc_prune``
     - ``core_clk``
     - no-signal test, normalized C40, C42 and C63, distances to the six references, retained orders
     - one shared multiplier, sequenced divider, job register
   * - ``amc_score_ctrl``
     - ``core_clk``
     - runs pass A and pass B, fetches scale and gain, sums the lanes, picks the winner
     - counters, lane sum
   * - ``amc_lane`` x ``LANES``
     - ``core_clk``
     - per symbol and component the nearest levels, metrics, log-sum, symbol score, two accumulators
     - 18 multipliers a lane
   * - ``amc_config``
     - ``core_clk``
     - configuration queue, thresholds, table port, counters, status packets
     - table SRAM wrapper
   * - ``amc_decision``
     - ``core_clk``
     - two-entry result queue, decision and status packets on the result port
     - output registers

``LANES`` sets the size. Two lanes are planned and two or three are accepted. Every lane reads one 48-bit word (two symbols) every
second cycle, so each lane scores one symbol a cycle and a pass takes ``2 * ceil(1024 / LANES)`` cycles.

Size
====

The specification estimates the block at about 31,000 cells. Synthesis of the full RTL with ``LANES`` = 2, nothing cut and
nothing padded, gives 64,764 logic cells (run synth-7), and three lanes give 82,669. We therefore plan for about 65,000 logic
cells with two lanes and keep the specification's figure as its estimate. The size check holds
the placed design's logic cells to within 15% of that figure, and the sign-off's size bar holds logic cells and inverters to
1.5 times the locked 62,000.

The arithmetic is given once, in the interface document, as integer formulas with their rounding. Each per-symbol term of the
moment unit fits 31 bits, so the sums stay under 43 bits. Pruning normalizes with fixed shifts that hold the nominal signal
power (2\ :sup:`21` LSB\ :sup:`2`) to about 15 bits, because the interface fixes the symbol amplitude of every order to within
±0.5%. Its operands need at most a 35 x 18 bit product and three saturated divisions.

Memories
========

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
   * - ``u_buf.ping[0..3].u_sram``, ``u_buf.pong[0..3].u_sram``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - block buffers, two symbols a word
   * - ``u_cfg.u_table``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - constellation table and references

A block is 1,024 words. Word ``w`` of a bank lives in SRAM ``w mod 4``, row ``w div 4``. In one two-cycle slot the lanes read
words ``s*LANES`` to ``s*LANES + LANES - 1``, which lie in different SRAMs for any ``LANES`` up to 4, so no SRAM is read twice in
a slot. With three lanes the last slot holds one word and the other two lanes see it as invalid (1,024 = 3 x 341 + 1). Writes
are full words, so the bit mask is tied high, as is ``A_DLY``. The BIST port is tied inactive.

An SRAM's clock-to-output is 5.3 ns at the slow corner against the 7.3 ns period. Every read data bit therefore goes straight
into a capture flop placed at the macro pins, and the bank multiplexer and crossbar sit one stage later. The capture flops are up
to 1.5 mm from the lanes, which takes a full cycle with repeaters. The SRAM clock pins are clocked about 0.5 ns ahead of their
capture flops, which gives the read path its margin and eases the input hold of the slow corner.

The table's address, data and enables come from flops without reset, and the enables are cleared synchronously, so a core reset
never writes a stray row.

Block timing
============

At 112 MHz a header and its 2,048 symbols take 2,049 equalizer cycles, which is 2,506 core cycles. The decision latency counts
from the first ``core_clk`` edge after the handshake of a block's last symbol to the edge at which the first beat of its decision
is valid. The budget, with two lanes and two retained orders:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - FIFO crossing of the last beat
     - 6
   * - moment pipeline drain and hand-over
     - 14
   * - pruning, including 18 table reads
     - 150
   * - scale and gain fetch for both orders
     - 6
   * - pass A, then pass B with no gap
     - 1,024 + 1,024
   * - lane pipeline drain (15 stages) and lane sum
     - 20
   * - decision and first result beat
     - 6
   * - total, against 2,400
     - 2,250

The workload run of the testbench measures 2,213 cycles. Three lanes take 342 slots (684 cycles) a pass and about 1,570 cycles in
total. If the lanes are still busy when pruning ends, the
result waits in the job register. The buffer being scored is released after its last read, about 2,213 cycles after block end,
which is about 290 cycles before the next-but-one block needs it. The stream is therefore never held back by scoring. It is held
by longer runs of configuration packets: with at most four between two blocks it is not (interface, Latency and throughput).

Back-pressure is carried by holding, never by dropping. Each step keeps its result until the next one takes it: the moment
accumulator until the hand-over register is free, the hand-over register until pruning starts, the job register until scoring
starts, and scoring starts only when the result queue has a free entry. A buffer is released only once its block's result has
entered the result queue, and this holds for a block with no signal too. A new block starts only when a buffer and the moment
accumulator are free, otherwise the parser holds the header in the FIFO and ``s_axis_tready`` falls once the FIFO is full.

Configuration ordering
======================

Each queued configuration packet carries the number of blocks accepted before it. A write is applied once that many blocks have
made all their table reads (the scale and gain fetch of scoring, or the end of pruning for a block with no signal), and pruning of
a block does not start while a write ahead of it waits. Both counts advance in block order because every stage is in order. A
dropped block is never counted, and configuration packets only come between blocks, so the count at a packet is final.

Clocks, resets and modes
========================

``core_clk`` runs at 7.30 ns and ``eq_clk`` at 8.928 ns, asynchronous to each other. Only the FIFO crosses between them: Gray
pointers through two-flop synchronizers, and the FIFO words read as held data once the synchronized write pointer shows them.
Both crossings are bounded by ``set_max_delay 7.3 -ignore_clock_latency`` with the hold check removed.

No flop is reset asynchronously. Each domain samples the reset inputs through its own synchronizer chain, which asserts and
releases on that domain's clock, so a live domain only ever sees changes at its own edges.

- The FIFO is reset as one unit by either input. Each side first stops (``s_axis_tready`` low from a flop on the write side, no
  more pops and a parser reset on the read side). Several cycles later, once the other side has surely stopped, the pointers and
  their synchronizers clear. A live side therefore never sees the other side's pointer jump.
- On release the read side leaves reset first, and ``s_axis_tready`` rises only after the write side has seen this through a
  synchronizer.
- ``eq_rst_n`` alone resets the FIFO and the parser. Full buffers are still classified, and queued configuration is still applied.
- ``core_rst_n`` alone resets the whole core, which also resets the FIFO. The table keeps its contents.
- The minimum reset length is 16 cycles of both clocks, which covers the synchronizer chains, the two-step FIFO reset and the
  release handshake.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 40 ns (25 MHz), ``scan_mode`` is 1 and ``scan_en`` is 1.
``scan_mode`` forces every clock gate open through its test enable and bypasses the reset synchronizers. Chains never mix
clocks, never end on a synchronizer's first stage and hold at most 700 flops. The first synthesis of the full RTL gives 574
flops on ``eq_clk`` and 7,259 on ``core_clk`` (runs/place-6), more than the 4,500 that eight core chains were planned for. Chain
0 is the ``eq_clk`` domain and the core domain takes chains 1 to 11 (about 660 flops each), so the port list carries twelve
chains. Chains are stitched by location after placement.

Clock gating
============

Idle power must stay under 15% of the power under a sustained workload, so nearly every flop sits behind a gate that closes when
the stream is idle. There is one ``sg13g2_slgcp_1`` per unit and per lane, per FIFO entry, and per SRAM's capture flops. The
gates stay open only while their unit has work. Ungated flops (FIFO pointers, synchronizers, gate enables and state machines) are
held to a few percent of the total. In the clock tree each gate is driven from the trunk, so a closed gate stops its whole
subtree.

Clock tree
==========

Each clock gets one tree, built by the flow's tree builder for the layers that rule 1 gives its trunks. The builder sizes its
buffer spacing with the wire of Metal4 and Metal5 at double width (half the platform's layer resistance, 0.33 ohm/um and
0.13 fF/um), and places a buffer every 500 um along the trunk. The first build set a buffer every 100 um with the platform's
clock estimate (2.5 ohm/um), which took 3.5 to 4.0 ns of insertion delay at the slow corner. The tree has these parts:

- The trunk starts at the ``core_clk`` pin on the east edge, on Metal5, and spreads over the core as an H-tree. Every net from
  the root down to the last buffer above the registers is a trunk net and takes the double-width rule on Metal4 and Metal5.
- Every clock gate is a sink of the trunk. The placer puts each gate at the centre of its own registers, since its output net
  is much the larger. Each gate drives a subtree of its own, so a closed gate stops its whole subtree.
- At most eight loads hang on any clock net (the kit's fanout limit). Where a branch net of a short subtree ends up with more,
  its loads are split by location into groups of eight, each behind a buffer at its centre.
- A register that the builder leaves on a trunk net moves to the nearest leaf net of the same branch, and each leaf buffer moves
  to the median of its registers, so that legalization cannot leave a leaf buffer far from its registers.
- The SRAM clock pins are taken out of the tree before it is built. Each SRAM then gets a tap buffer at its clock pin, fed from
  the ungated ``core_clk`` tree net with at most seven loads within 300 um whose arrival is nearest to 0.5 ns plus one buffer ahead of the mean arrival at the
  flops that capture its read data. The search widens while no net comes within 0.15 ns of that time. The read path from the
  SRAM clock (5.3 ns at the slow corner) gains that time, while the SRAM's address and data inputs have several nanoseconds of
  slack to give.

The flow writes each clock's register arrivals, skew and worst clock slew, the largest clock fanout, and each branch (a clock
port or a gate, down to the sinks that it reaches through buffers) with its sinks, levels, insertion delay and skew to
``clock_branches.txt``.

- The builder balances gated against free branches only coarsely (route-2 to route-5: 0.70 to 0.87 ns between the earliest
  and the latest register). From the port down, every buffer whose registers all come more than 0.3 ns before the latest
  register takes the smallest size (``sg13g2_buf_16`` down to ``buf_2``) that keeps them no later than the latest and the slew
  at its loads within 0.2 ns at the slow corner; a leaf buffer that is still early then gets up to three delay cells in front
  of it (``flow/clock_skew.tcl``). Resizing adds no net, so it adds no trunk to rule 1, and each smaller buffer loads the net
  above it less.

The edits after the tree run in this order: net splits, register moves (only onto a leaf net with a free load), leaf moves,
skew balancing, SRAM taps (timed to the capture flops as balanced), then the trunk rule, timing repair and the trunk cells'
clearance from the rail via stacks (see Rule 1). The report is written last. The balancing works on placement parasitics and is
not done again on the routed trunks: with the trunks held, no trunk buffer can be resized or moved without routing its trunk
again, and the skew left after routing lies within the leaf nets of the larger branches (route-8), which route with the signal
nets.

The timing repair after the tree repairs setup by sizing, pin swaps and buffer removal only, and hold after it, as the repair
after placement does. With buffering allowed it strung 45 rebuffer cells (5.5 ns) on one lane net of run spares-2, which left
the tree stage at -1.19 ns and global routing's repair stuck at -0.84 ns. Without it that run's tree stage read -0.455 ns.

Timing repair at global routing clones registers next to their loads and leaves each clone on its original's leaf net, so a
register can end far from its leaf buffer (route-10: 860 um, 154 ps of clock slew at the typical corner). Before its repairs the
ECO stage therefore moves every register more than 100 um from its leaf buffer to the nearest leaf net of the same branch with
a free load and a nearer buffer, and routes both nets again (``flow/eco.tcl``). Leaf nets that clock an SRAM keep their loads.
In route-11 (release 1.1) it moved 133 registers and took the register skew from 0.423 to 0.385 ns.

The targets follow from the floorplan. The farthest register lies about 2.4 mm along the core and 0.6 mm across it from the
``core_clk`` pin, which is six trunk stages of 500 um. A ``sg13g2_buf_16`` stage with that wire takes about 0.12 ns at the slow
corner, so the trunk takes about 0.7 ns. A gate adds about 0.25 ns, and below it one level (a capture group of 48 flops) to four
levels (a lane's 1,195 flops), about 0.5 ns at most. The builder balances the shallow branches to the deep ones with delay
buffers, so every register sees about the deepest path, 1.5 ns, plus the clock input and the root's drive. We hold the insertion
delay at the slow corner under 2.5 ns. Skew between registers of one clock is held under 0.3 ns (4% of the period), slew at every
register clock pin within 150 ps at the typical corner, where sign-off judges it, and the SRAM clocks lead their capture flops by
0.5 ns, within 0.15 ns. Idle power stays under 15% of the power under a sustained workload, measured on the routed database.

Floorplan
=========

The outline is a 2:1 rectangle at 52% starting utilization, counting standard cells and macros over the core area. The macros
take 616,288 um\ :sup:`2` (eight of 596.48 x 118.78 um and one of 416.64 x 118.78 um). The synthesized cell area sets the rest,
and the outline is fixed at RTL freeze. The floorplan script computes

.. code-block:: text

   core area   = (synthesized cell area + macro area) / 0.52
   core height = sqrt(core area / 2), core width = 2 * core height

and rounds both to the site and row grid. The die adds a margin of 10.08 um east and west and 11.34 um (three rows) north and south. With the
synthesized cell area of run place-4 this gives a core of 2,426.88 x 1,213.38 um (2.94 mm\ :sup:`2`) and a die of
2,447.04 x 1,236.06 um. Placement, repair and padding raise the utilization to about 59%.

In that outline the SRAM rows start 120 um from the west core edge, after the ingress strip, and take 3 x 596.48 um with two gaps
of 40 um. That leaves 437 um of the core width east of them for pruning, the decision unit and the table. Each channel between a
pin row and the center pair is 353 um high, which holds the capture flops of its SRAMs, the write path and part of the lanes.

.. code-block:: text

   +------------------------------------------------------------------+
   | ingr | ping0  R0         | ping1  R0         | ping2  R0        |
   | FIFO |-------pins--------|-------pins--------|-------pins-------|
   | parse|   ping channel                                           |
   s_axis |-------pins--------|  moments   crossbar + lanes   prune  | m_axis
   eq_clk | ping3  MX         |                              decision| core_clk
   |      | pong3  R0         |                         table  MX    |
   |      |-------pins--------|                                      |
   |      |   pong channel                                           |
   |      |-------pins--------|-------pins--------|-------pins-------|
   |      | pong0  MX         | pong1  MX         | pong2  MX        |
   +------------------------------------------------------------------+

The buffer SRAMs sit along the north and south core edges with their pins facing the center, three a row. The fourth SRAM of each
bank sits back to back with its twin at the west end of the center band, pins facing its own bank's row, so each bank writes and
reads across one channel. The ingress is a west strip of about 120 um, sized from its flops at 50% density. The channel height
is derived from the core height by the floorplan script, never typed in. The crossbar and lanes take the middle of the center
band. Pruning, decision and the table sit at the east end, next to the result pins and the ``core_clk`` pin. Soft blockages keep
the placer to 60% density at the pin rows. Every macro keeps a 10 um halo on all four sides, and rows are cut to it, so no rail
and none of its via stacks stand in front of a pin edge. Both clock pins are on Metal5, so the clock root obeys rule 1 from the pin.

The signal pins are part of the hand-off and stay where release 1.2 has them. Up to release 1.2 the flow's I/O placer chose
them for the netlist at hand, within the edge ranges that ``flow/floorplan.tcl`` sets; for release 1.3's netlist it placed 128
of the 198 pin shapes elsewhere (run route-13, found by ``make lef-pins``). From release 1.3 the I/O placer still runs, and
``flow/pre_global_place.tcl`` then moves every signal pin but the clocks to its shape in release 1.2's LEF before global
placement, from ``flow/io_pins.tcl``, which ``scripts/io_pins.py`` writes from the LEF's pin summary
(``tests/cases/amc_lef_pins.txt``). The I/O placer cannot be left out that way: it stops on a design whose pins are all
placed. ``scripts/check_pins.tcl`` compares a database's signal pins with the summary, in CI on the placed database and in
``make own-checks`` on the final one, and it fails on the I/O placer's own pins of the step before (``make pins-test``).

Power grid
==========

Standard-cell rails are Metal1. TopMetal1 carries vertical straps at about 75 um pitch, which are the block's supply pins. Metal5
straps form a macro grid over the SRAMs, crossing their vertical Metal4 supply pins, and join TopMetal1. TopMetal2 is left empty.
Each rail climbs to TopMetal1 through a via stack at every TopMetal1 strap. A row is 3.78 um, which is nine Metal5 tracks, so most
rails lie under or beside a reserved track, and there the stack steps in Metal4 to the middle of the nearest free band. The
project's grid script draws those stacks. The static drop limit is 3% of the supply on each rail, with currents held to the
technology LEF's DC limits. The block is delivered without metal fill, which the chip adds around the reserved tracks, so the
density rules are not run at this level.

Decap cells take part of the row gaps, placed before detailed routing by ``flow/decap.tcl``: blocks of at most 21 sites, each
followed by at least as many free sites, outside the macro halos, the pin-edge blockages and the free site beside every padded
cell. Every gap keeps at least half its sites and every 20 um of row that had a free run of eight sites keeps one, for the
ECO stage's buffers. That gives about 18,400 cells and 580 pF (17.9 and 35.5 fF a cell, from the kit's netlist at 1.20 V).
Each decap is locked, so the ECO stage's filler removal keeps it.

Manufacturability rules
=======================

The block keeps three manufacturability rules of its own on top of the kit's design rules. ``flow/rules.tcl`` applies them in
every flow session that places or routes, and it takes every value from the installed kit when it runs, so no width, pitch or
cell list is typed in. ``scripts/check_rules.tcl`` reads the rules back from a database after placement (``make place``) and
after routing (``make rules-routed``).

.. list-table::
   :header-rows: 1

   * - Rule
     - Set-up
     - Values from the kit
     - What it tightens
   * - 1, clock trunks
     - non-default rule ``amc_clock`` on every trunk net, clock layers Metal4 to Metal5
     - Metal4 and Metal5 minimum width 0.20 um and spacing 0.21 um, doubled to 0.40 um and 0.42 um
     - lower resistance per length and less coupling than a minimum wire, and no trunk on the lower layers
   * - 2, padding
     - one site of padding on each side of every master with five or more signal pins
     - site width 0.48 um, signal pins counted from the library views
     - a free site on both sides of each of the 9,347 padded cells
   * - 3, reserved Metal5 tracks
     - a minimum-width obstruction across the die on every track ``k`` with ``k mod 4 = 3``
     - Metal5 pitch 0.42 um, width 0.20 um, die height
     - 736 of the 2,944 Metal5 tracks are left to the chip

Rule 1: clock trunks
--------------------

Once the clock tree is built, a trunk net is a clock net that drives anything other than register and SRAM clock pins. An antenna
diode or a dummy load of the tree builder (a cell whose outputs drive nothing) on a leaf net does not make it a trunk. ``amc_clock`` doubles the minimum width and spacing of Metal4 and Metal5 and keeps
the minimum values on the other routing layers, so that the rule is complete for the pin stubs. The tree builder estimates the
trunk wires at half the layer resistance to match.

A trunk on Metal5 takes a whole free band. On the middle track of the band its edge is 0.54 um from a reserved track, but only
0.12 um from a minimum wire on the next track.

The check judges rule 1 only when the database contains a clock tree:

- Every trunk must carry ``amc_clock``.
- Global-route guides show whether the global router kept the trunk on Metal4 and Metal5. The check lists the guides of each trunk
  by layer. A guide on another layer is pin access when it spans at most one routing cell each way (7.2 um, and 13.44 um in the
  east column, which takes the rest of the die) and touches a pin of the net. Any other such guide fails while the trunk has no
  wires. Once it has wires, those decide and the guide is only counted, since the trunks route through windows that block the
  lower layers whatever the guides say.
- Wires show whether the detailed router kept it there. Every shape of the trunk on another layer (wire segment, via enclosure or
  patch) must lie within 1 um of a pin of the net. The check reports how far each trunk reaches past its pins.

On the first routed database (run route-1) 517 trunks had guides off Metal4 and Metal5, and 483 had no Metal4 or Metal5 guide
at all. Each of them also drove a register clock pin or a dummy load of the tree builder, and the global router takes a net with
a register clock pin for a leaf and routes it on the signal layers, although it carries ``amc_clock``. The clock tree stage now
moves every register off the trunk nets, and dummy loads no longer count (see Clock tree). On the global route of run route-2,
all but 19 of 479 trunks have guides only on Metal4 and Metal5 beyond their pins.

Routed among the signal nets, the detailed router left Metal4 and Metal5 on most trunks (route-6: 343 of 495, route-8:
337). Every pin's guide holds Metal1 to Metal3 in the pin's routing cell, and where two pins of a trunk share a cell or lie in
neighbouring ones the router joined them there on Metal2 or Metal3 (run trunk-1). The router has no layer bound of its own for
clock nets. Release 1.0 kept that routing. An ECO routing call for the failing trunks through pin windows took them to 70
(run trunk-2), and what was left were trunk pins beside a rail via stack and detours off the guides. The flow therefore routes
the trunks before anything else, at the cause:

- After the tree, and again after global routing's repairs, every cell that drives or receives a trunk net is moved along its
  row until its trunk pins, widened by 1 um across the row and 2 um along it, touch no Metal2 to Metal4 shape of a rail via
  stack. The cell is held while the rest is legalized, in up to three rounds (``flow/trunk_place.tcl``). A stack's Metal4 pad
  is 2.4 um wide, and a trunk's Metal4 at double width and spacing needs about 0.6 um from it, so a pin beside a stack had no
  way up.
- Before detailed routing the trunks are routed alone, in a session of their own (``flow/trunk_route.tcl`` with
  ``flow/eco_route.tcl``). Every other net is held there without shapes, and Metal1 to Metal3 are blocked over the whole die
  except a window 0.95 um around each trunk pin. Where two windows would meet, both are cut back to 0.1 um each side of the
  middle of the gap, and never into a pin, so two pins close together are joined by a short Metal4 jog and not on a lower
  layer. A trunk that a violation names, or that still reaches more than 1 um past its pins, is routed again with only its own
  windows open and the other trunks held, up to three attempts. A trunk still in a violation after the last attempt would be
  left to the signal routing.
- The trunks are then held as fixed shapes while the signal nets route around them, and become ordinary wires again with their
  guides once detailed routing ends (``flow/trunk_restore.tcl``).

The ECO stage keeps its own trunk call for any trunk that its changes take off Metal4 and Metal5 (``ECO_TRUNKS``, on by
default, first pass only). It routes such trunks again with windows in their pins' routing cells and one cell around, and
works through the router's violations as follows (run eco-7):

- a violation that names a net that is not held routes that net again, without windows;
- one that names only trunks of the call (against the supply, the reserved tracks' blockage or another trunk) routes those
  trunks again through their windows, alone, since the windows' blockage would cut signal nets off from their pins;
- the signal nets that wait meanwhile join the next attempt that routes signal nets, or the call's leftover list, which the
  next call routes first;
- a violation against the windows' blockage itself exists only in the routing session and is not counted;
- a trunk that the call's last attempt leaves in a violation is no longer held, and later calls route it without windows.

Rule 2: padding
---------------

The set-up counts the pins of every core master in the loaded libraries, clock pins included and supplies left out, and pads each
master with five or more signal pins by one site on each side. ``rules.tcl`` is sourced in every session that legalizes: global
placement, resizing, detailed placement, the clock tree stage, global routing and detailed routing.

Cells that a tool inserts after detailed placement are put next to their pins by that tool. The antenna repair after detailed
routing places its diodes against padded cells even with the padding set, which left four such pairs in run route-1. The global
routing stage legalizes the whole placement after its repairs and kept the padding there. ``flow/padding.tcl`` runs after global
routing. It finds every pair of cells closer than one site where one is padded, and if there is any, it legalizes the placement
again with the padding, and the global routes of moved cells are redone incrementally. After detailed routing the same script
would have to route again and repair antennas once more, which took over 90 minutes on a copy of the routed database, so it is
not attached there yet, and the diodes of the post-route antenna repair can still abut padded cells (three pairs in run route-2).

The check takes every placed core cell with signal pins, row by row, and fails on each neighbour less than one site from a padded
cell. Fillers and decaps have no signal pins and may fill the gap. Before detailed placement the cells are off their rows and the
rule is not judged.

Rule 3: reserved Metal5 tracks
------------------------------

Track ``k`` of Metal5 lies at ``y = k * 0.42 um`` from the die origin. Each reserved track is blocked across the die by an
obstruction of minimum width, so the router keeps every neighbour at the spacing that its own width or rule needs, and the supply
grid is drawn around the same tracks. A minimum wire still fits on the tracks on either side, 0.22 um from the reserved one
against the kit's 0.21 um.

The check fails when a reserved track has no obstruction, and it then measures every Metal5 shape against the reserved tracks:
supply wires and vias, block pins, routed wires, vias and router patches. Each shape must keep from a minimum-width wire on the
track the spacing that the kit's table gives for its width and parallel run, or the spacing of its net's non-default rule where
that is larger. A standard cell or macro master with Metal5 geometry fails the check, since that geometry is not measured.

Reading routed shapes
---------------------

Wire segments and vias are read with the database's wire path iterator, each segment at the width of its own path's rule and each
via as one shape on each of its metal layers. The iterator skips the detailed router's patches, and no binding of the wire decoder
returns their offsets. The check therefore writes a DEF from the loaded database and reads every ``RECT`` of its regular wiring,
which is given relative to the point before it. Two counts guard the reading. Every line with a ``RECT`` must parse, and on every
net the vias and the patches of each layer must match the counts of the wire decoder. Any difference fails the check, because the
shapes can then not be trusted. On the first routed database this gives 125,479 patches on all layers, 363 of them on Metal5, and
every count agrees.

Bad inputs
----------

Each bad input below is a copy of a database changed by ``tests/damage_rules.tcl``, which reads ``AMC_DAMAGE_IN``, applies the
change named by ``AMC_DAMAGE`` (the input names of the table) and writes ``AMC_DAMAGE_OUT``. The trunk changes act on the net
named by ``AMC_DAMAGE_NET``. The routed inputs start from the first routed database (run route-1), where rule 3 passes and rule 1
fails on 986 trunks. The other two start from its global-route database, where rule 2 passes and 517 trunks have guides off Metal4
and Metal5. Each was run through ``check_rules.tcl``, and every one failed on the change.

.. list-table::
   :header-rows: 1

   * - Input
     - Change
     - Result of the check
   * - ``track-patch``
     - a 0.40 x 0.20 um Metal5 patch added to net ``_000125_``, centred on the reserved track at 241.50 um
     - rule 3 fails on that patch, 1 shape too close
   * - ``track-via``
     - a Via4 added at the same point
     - rule 3 fails on its Metal5 enclosure
   * - ``track-wire``
     - a 10 um Metal5 wire added on the same track
     - rule 3 fails on that wire
   * - ``trunk-wire``
     - the 45 um Metal5 segment of trunk ``clknet_0_u_buf.pong[2].u_sram.din_clk`` repeated on Metal3
     - rule 1 fails on the trunk, 37.73 um past its pins, 987 trunks
   * - ``trunk-guide``
     - the largest Metal5 guide of the same trunk moved to Metal3
     - rule 1 fails on one guide of the trunk, 518 trunks
   * - ``diode``
     - antenna diode ``ANTENNA_950`` moved against the padded flop ``u_ingress.slot[2].word[9]``
     - rule 2 fails on that pair
   * - patch reader
     - a copy of the check whose ``RECT`` pattern never matches, on the unchanged routed database
     - fails on 125,479 unparsed lines and on 55,283 nets whose patch counts differ

Given a database that does not exist, the check ends with an error and ``openroad`` exits with status 1.

Closure on the routed database
==============================

The flow repairs timing on its own parasitics, which read up to 0.3 ns more optimistic than the sign-off extraction at one
endpoint in ten (run gap-1). The last repairs are therefore made on the routed database with the sign-off extraction loaded, by
the ECO stage (``flow/eco.tcl``, ``make eco``), and the sign-off reads the ECO stage's database (flow variant ``eco``).

One pass reads a routed database with its constraints and the sign-off extraction at the slow and fast corners. Nets that the
repairs make or change are estimated from their placement, and every other net keeps its extraction. Until route-5 the pass
set no source of estimates, so the repairs timed each net they made with wire load models, which the kit's libraries do not
have, that is with no wire (EST-0027): route-5's second pass left a buf_1 fanout buffer on 0.37 pF. The estimate's wire
capacitance is raised by a quarter, since on that net, as routed, the placement estimate gave 0.276 pF of wire and the
sign-off extraction 0.345 pF. The pass then:

1. removes the fillers, puts a buf_8 beside the driver of every extracted slew or capacitance miss, repairs slew,
   capacitance and fanout (``scan_mode`` released from case analysis, as the flow does), then setup with 0.1 ns of margin,
   puts a buf_8 beside every output over 1 ns of slew on a path that still misses setup, and repairs hold with 0.03 ns. The
   buffers beside drivers are there because the repair times a net that it splits against the net's whole extracted load and
   cannot size a cell that has no larger size (route-4: a nand4_1 driving 0.19 pF stayed at -1.0 ns);
2. legalizes with every cell held that kept its master, so only new and resized cells move, and removes the wires of exactly
   the nets whose pins changed or moved; the incremental global route gives them guides, and the detailed router routes them
   in a session of its own (below);
3. runs rounds until nothing is left: antenna repair (stopped once a round fixes nothing), rule 2 (a cell closer than one site to
   a padded cell moves, the padded cell is held), and an open check. The router counts no open, so each round writes the
   database and extracts it in a session of its own (``flow/eco_opens.tcl``); a net whose wires extraction cannot order from a
   pin, or whose pins the resistors of the written SPEF do not join (``flow/spef_opens.py``), loses its wires and is routed
   anew. The SPEF reading was added after route-4, whose open trunk passed the ordering test; on route-4's ECO database it
   finds that net, and on the base database none. Extraction reorders the wires in the database, which the router then misreads
   (DRT-1010), hence the separate session;
4. fails on any signal net without wires and any padding miss or open left after four rounds, warns of any violation that the
   router left after them (sign-off's routing and drc checks judge it), and writes its database, from which the flow writes the final
   views and the GDS.

The stage runs up to four passes. Nets that a pass changes keep their old extracted load until they are extracted again, and
their new wires are not seen at all, so each pass repairs with the extraction of the routed database that the one before wrote.
Two passes were the rule until route-15, whose second pass estimated +0.102 ns and whose final database then read -0.464 ns
(13 endpoints) and a new fanout buffer output at 323.6 fF, against 300 fF, at sign-off. The third and fourth passes therefore
first read their input with its extraction: where setup is met with 0.03 ns and hold with 0.005 ns (the pass read setup 22 ps
better than sign-off on route-15's first pass), no output misses a slew or capacitance limit and the router left no violation,
the pass changes nothing and hands its input on (``reports/eco_check.txt`` of each pass); otherwise it repairs as above. The
fourth pass is left out when the third found its input clean. A fourth pass that repairs is not read again by the stage: the
sign-off judges it. On route-16 the third pass repaired the second's result (-0.464 ns, read alike by the pass and by
sign-off) and left one new sg13g2_buf_1 fanout buffer at its 300 fF limit, which the fourth repaired; sign-off then read no
slew, capacitance or timing miss.

Sign-off's legality check (``check_placement``) reads every placement blockage that is not soft as hard, the partial blockages
in front of the SRAM pin edges among them, and fails a cell that overlaps one as not placed in rows. After the last pass a step
of its own (``flow/eco_legal.tcl``) legalizes each core cell that overlaps such a blockage with every other cell held, routes
the nets on its pins again in the routing session, and checks that the blockages are clear, that every signal net has wires
and that no net is open. On route-16 it found one cell, a diode that the far-diode step below had put 0.74 um into the band
in front of the north SRAM row, which sign-off's placement check had failed (its only failure).

The setup repair of step 1 can string new buffers one behind another on a side branch, which legalization then spreads apart.
On release 1.3's netlist the first pass put 74 of its 88 buffers in such chains, one of them 32 long, and estimated +0.08 ns,
but the routed result read -0.96 ns (run eco-9). Every new rebuffer cell that drives a new rebuffer cell alone is therefore
removed with it, and setup is repaired again by sizing, pin swaps and buffer removal alone (+0.04 ns estimated on the same
database).

Every gate that an SRAM output drives has a diode beside it (``flow/route.tcl``), which stands for the SRAM's driver diffusion
that the abstract leaves out. The diodes are legalized before global routing, and in front of an SRAM's pin edge the registers
stand packed with their padding: route-13's base database placed 237 of its 408 such diodes more than 30 um from their gate,
and the router reached two of the table SRAM's by detours that left ``A_DOUT[27]`` and ``A_DOUT[29]`` at 147 and 109 fF
against their limit of 64 fF (sign-off's electrical check). An SRAM output cannot be sized or buffered by the repair, so on
each net that an SRAM pin drives over a slew or capacitance limit, the ECO stage moves a diode that stands more than 20 um
from the nearest gate of its net to the free place nearest that gate, within 60 um (``flow/eco_diodes.tcl``). Fillers are out
at that point, a decap that the diode covers is removed, a place keeps one site to a padded neighbour, and the partial
blockages in front of the pin edges count as free, since no free site was left within 60 um of the table registers above
them. On route-13's base the four diodes of such nets move from 33 to 110 um to 8 to 11 um of their gates. The other far
diodes stay where the base flow put them. The legality check reads those partial blockages as hard, so a diode that the step
puts into one is moved out again by the legal-place step above (route-16: one diode, to 59 um of its gate); the step's own
reading of the blockages is left as it is in release 1.3.

The detailed router moves whatever it touches: given a routed database, it also reroutes neighbours and clock trunks, whatever
their wire type, and it reads the trunks' tapered pin stubs back at the rule's full width (on route-3's unchanged database its
first pass found 99 spacing violations on trunk nets alone, and the rerouting left 55 clock nets open). Until route-4 the ECO
stage took ``amc_clock`` off the trunks while it routed; route-4 and eco-2 then each had one trunk left open, route-4 had 21
rule 3 shapes on one rerouted trunk, and eco-3 had 24 spacing violations around one. The ECO stage now routes in a session of
its own (``flow/eco_route.tcl``, called from ``flow/eco_wiring.tcl``):

- the ECO session writes its database as DEF with the global routes, and names the nets without wires, the cells that are new or
  have moved since the last routing, and the boxes of the violations that the last routing left;
- the routing session reads the DEF and turns every other net into a special net whose segments, vias and patches become fixed
  shapes, so that the router sees the exact wiring, keeps its spacing to it and cannot change it. A held net is routed again
  instead where its Metal1 or Metal2 wiring crosses a new or moved cell (it may cover the cell's pins) or passes within 2 um of a
  violation left by the last routing;
- the session routes the rest on their guides and writes their wiring as the wire decoder reads it; the ECO session writes it
  into its own nets with the wire encoder and checks each copied wire's opcode count and data sum against the routed one;
- where violations are left, the nets that they name lose their wires and the routing runs again, five times at the most, and
  the next attempt is the last once one leaves no fewer violations than the best before it. Attempts before the last stop
  after six router iterations (past the sixth the router cleared few violations on the net set of run eco-4, at up to four
  minutes an iteration); the last runs the flow's twenty and also frees every held net that passes within 1 um of a violation
  left on Metal1 to Metal3. Freeing such nets on every attempt did not help on eco-4: within 2 um on every layer, 437 nets
  grew to 575 and left 43 violations, against 7 when only the named nets were freed.

The router leaves a few Metal2 spacing violations that no attempt clears (eco-4: 9 after five attempts, at the same spots
from one attempt to the next). The router checks only around the nets that it routes, so a violation that a call leaves
between two nets that no later call routes is never seen again: route-5's one Metal2 spacing at sign-off was one of six that
the first pass's repair routing left. The nets that the violations left by a call name are therefore routed again at the
start of the next call, the rounds of step 3 go on while violations are left, and the last call's nets are written to
``route_leftover.txt``, from which the next pass starts. What is left after that, the stage warns of, and sign-off's routing
and drc checks judge it.

The trunks thus keep their wires and their rule through the ECO stage, and a net that is routed anew is routed under its own rule.

Status counters (release 1.2)
=============================

Release 1.2 changed the three event counters of the status packet (framing error, configuration error, no-signal) so that each
counts the events since the previous status packet and saturates at 0xFFFF (the specification's section on event counters).
It was made as an ECO on release 1.1's final database: 92 cells, placed among the fillers and routed with every other net held.
Commit b453459 holds that patch, the ECO script, its sign-off configuration with the ``[frozen]`` table and the derivation of
its targets. From release 1.3 on the change is part of the RTL (``rtl/amc_config.sv``), and the block is built from it in the
base flow.

Spare cells
===========

The block carries spare cells so that a later change can be made in the metal layers alone. They are placed in clusters on a
grid over the standard-cell area by ``flow/spares.tcl``, which runs after global placement (from ``flow/global_place.tcl``,
after the scan stitching) so that the placer does not pull them towards their tie cells. Detailed placement then legalizes them
with the rest of the netlist.

Mix
---

The mix follows the cells that the synthesized netlist uses most and the fixes that a metal-only change is expected to need
here: a gate on a register's D input, an inverted select or enable, and an extra register bit.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - Use in the synthesized netlist
     - Expected fix
   * - ``nand2``
     - sg13g2_nand2_1
     - 2
     - 12,742, the most used gate
     - qualify a D input or an enable; two make an AND
   * - ``nor2``
     - sg13g2_nor2_1
     - 2
     - 5,754
     - clear a D input; an OR with the inverter
   * - ``inv``
     - sg13g2_inv_1
     - 2
     - 6,816
     - inverted select, enable or reset
   * - ``ao21``
     - sg13g2_a21o_1
     - 1
     - 660 (a21oi_1: 4,699)
     - a load or hold term on a D input (``D & enable | set``)
   * - ``mux2``
     - sg13g2_mux2_1
     - 1
     - 194
     - a new select in front of a register
   * - ``xor2``
     - sg13g2_xor2_1
     - 1
     - 4,334 (xnor2_1: 5,823)
     - a polarity fix or a parity bit
   * - ``buf``
     - sg13g2_buf_2
     - 1
     - buffers of every size
     - drive the longer leg of a fix
   * - ``flop``
     - sg13g2_sdfrbpq_1
     - 1
     - 7,919, every register
     - an extra register bit

Every input is tied low through sg13g2_tielo cells, eight inputs to a tie cell at most (the fanout limit), so a cluster's 24
inputs take three tie cells. Outputs are left open. Tied low, every spare gate has a defined output and the flop is held in
reset with its clock low, so the spares do not switch and cost only leakage. Cells are named
``spare_<cluster>_<kind>_<index>``, the ties ``spare_<cluster>_tie_<index>`` and the tie nets
``spare_<cluster>_tie_<index>_net``, so that every script can tell them apart. A tie net must not share its tie cell's name,
since the extraction's node names (net:index) then read as pins of the cell (run spares-2: STA-1652 on every tie net).

The spare gates, the tie cells and the tie nets are ``dont_touch``, so that no repair step buffers, sizes, rewires or removes
them. The flops are not, since a ``dont_touch`` flop stops the clock tree builder. The flop's clock, scan enable, scan input,
data and reset are tied, so it is no sink of the tree and is in no chain. The scan stitching runs before the spares are made.
A later change clocks a spare flop as the ECO stage moves a far register: its clock pin leaves the tie net for the nearest leaf
net of the wanted register's branch that drives fewer than eight loads, and only that leaf net is routed again. Its reset comes
from the nearest reset buffer of the domain with a free load, and its scan pins stay tied, so the new bit is not scanned.

Grid and radius
---------------

A fix is affordable when the detour to a spare and back costs less delay than a typical path can spare. At a radius of 150 um
the route to the spare is at most 212 um long in Manhattan distance, so the detour is at most 424 um. With the flow's signal
wire estimate (2.07 ohm and 0.173 fF per um) that is 73 fF and 0.88 kohm, or 32 ps of wire delay. Driving it, a nand2_1 at the
slow corner (0.174 ns input slew) takes about 0.47 ns against 0.22 ns into a short net, and the spare buf_2 about 0.34 ns. A
fix through one gate and the buffer thus adds about half a nanosecond, which paths with that much setup slack at 7.30 ns can
absorb. A fix on a path with less slack needs a nearer cluster, and the radius is not made smaller, since the cell count would
grow with its square.

The grid has 13 columns and 7 rows of clusters over the core (2,426.88 x 1,213.38 um), 186.7 x 173.3 um apart, so a row site
midway between four grid points is 127 um from each. A grid point inside a macro's halo, or inside the partial blockages in
front of the SRAM pin edges, moves to the nearest span of two abutting rows that is clear of them and of the clusters already
placed. A cluster takes two rows about 32 um wide: the flop, the buffer and the inverters in the lower row, the other gates and
the tie cells in the upper one. Every spare cell is padded by one site for legalization, and the flop, which has five or more
signal pins, also carries rule 2's padding.

The 91 clusters hold 1,001 spare cells and 273 tie cells (1,274 cells, 1.5% of the logic cells without the ties). The spare
area is 16,350 um2, which the decap cells lose where the spares take their gaps.

Checks
------

``scripts/check_spares.tcl`` reads the database and fails when a cluster of the grid lacks a cell of the mix, when any spare
input is on a net other than a spare tie net, when a tie cell drives more than eight inputs or drives anything but spares, when
a spare gate, tie cell or tie net is not ``dont_touch``, or when a spare has no supply. A spare whose output drives a net is
counted as in use, and none are expected. ``scripts/check_spares.py`` then measures, for each kind, the largest distance from
any standard-cell row site (the centre line of each row) to the nearest free spare of that kind and fails above 150 um. The
distance is exact: along a row it follows the lower envelope of the spares' distance functions, whose largest value lies at a
row end or where the nearest spare changes. CI runs both on the placed database, and ``make own-checks`` on the final one.

The faults of ``tests/damage_spares.tcl`` are each put into a database in the check's own session, and every one must fail
the check (``make spares-test``, in CI): a cluster removed, a spare input moved onto a live net as a repair step could leave
it, a tie cell with nine loads, a spare flop's clock on ``core_clk``, a spare flop's scan input on a chain, and a spare gate
without ``dont_touch``. The spread also fails with the central cluster left out of the reading.

Rules 2 and 3 treat the spares like any cell: ``scripts/check_rules.tcl`` pads and measures them with the rest, and two inputs
of ``tests/damage_rules.tcl`` put a diode inside a spare flop's padding and a Metal5 patch of a spare tie net on a reserved
track.
