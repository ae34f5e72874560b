=================================
Fretwork-AMC integration notes
=================================

``amc`` is delivered as one flat hard block on IHP SG13G2. It takes the equalizer's symbol stream on its west edge and
sends decisions from its east edge, runs on two asynchronous clocks, and takes a single 1.20 V supply on TopMetal1. The
behaviour at the ports is given in the Fretwork-AMC interface specification and is not repeated here.

Figures taken from the routed database are those of run route-11 (release 1.1, built at commit f6a2f2a) and its sign-off
run signoff-11, except in the sections on release 1.3 (run route-16, built at commit c15877f) and release 1.2 (run route-12,
built at commit b453459), in the Clocks table and the scan chains, which are route-16's, and where a table or sentence
names route-1 (the pin map, the straps and the pins' antenna state, which were not read again). Pin and strap
positions must be
taken from ``amc.lef`` of the hand-off, never from this note. Figures that rest on the typical-only power analysis, and so on
the kit's typical SRAM model, are marked as estimates.

Release 1.3
===========

Release 1.3 is a new build from the RTL (run route-16, commit c15877f, SIGNOFF PASS with 28 checks). Its function is release
1.2's, now in the RTL, and the block carries spare cells for a later metal-only change. Its views replace release 1.2's. What
changes for the chip:

- ``amc.lef``: the outline and all 136 pins, with their shapes and layers, are equal to release 1.2's: ``make lef-pins``
  (``tests/cases/amc_lef_pins.txt`` holds release 1.2's pins and outline) read 198 pin shapes with 0 differences on
  route-16's LEF, and the pin check read 134 of 134 signal pins at their places on the final database. The flow places every
  signal pin but the clocks where release 1.2's LEF has it.
- Timing: setup +0.032 ns and hold +0.030 ns at sign-off; the ``core_clk`` registers are clocked 2.111 to 2.578 ns after the
  pin (see Clocks), and the port registers spread by at most 0.242 ns in ``func``. The Liberty abstracts are rebuilt from the
  new database.
- ``amc_spares.txt`` lists every spare cell and tie cell: instance, cell, lower-left corner and centre in um, orientation,
  and whether the cell is free. It is written from the final database by ``scripts/spare_list.tcl`` (``make spare-list``).
  The list is meant for the next metal-only change: pick the free spare of the kind needed nearest the logic to be changed,
  take its inputs off its tie net and route the change on the metal layers alone. Every row site lies within 150 um of a
  spare of each kind. The spare gates, tie cells and tie nets are ``dont_touch`` in the database.
- A spare flop (sg13g2_sdfrbpq_1) is held in reset with its clock, data and scan pins tied low. A change that uses one
  moves its clock pin onto a leaf net of the wanted register's branch that drives fewer than eight loads, and its reset
  onto a reset buffer of the domain with a free load. Its scan pins stay tied, so the new bit is not scanned.
- The netlists ``amc.v`` and ``amc_pg.v`` hold the spares and their ties (91 clusters, 1,001 spare cells, 273 tie cells).
  The timing views are rebuilt from the new database.

Release 1.2
===========

Release 1.2 changes one function that the chip's software sees: the framing error, configuration error and no-signal
counters of the status packet count the events since the previous status packet and saturate at 0xFFFF, where release 1.1
counted from the core reset and wrapped at 2^16. A log that reads status at any rate can therefore tell a burst of errors from
a quiet link. The decision counter, the packet format and the ports are unchanged (the specification's section on event
counters).

The change is an ECO on release 1.1's final database. Ports, pins, pin order, outline, placement and the clock tree are held
(the sign-off ``frozen`` check), 92 cells are added in place of fillers, and about 300 nets are routed again. For the chip:

- ``amc.lef``: the outline and all 136 pins, with their shapes, layers and antenna values, are equal to release 1.1's
  (compared on the views of route-12); the whole LEF file is byte for byte equal to release 1.1's.
- The timing views are rebuilt. ``m_axis_tready`` now also reaches the enable of the configuration unit's clock gate and the
  three counters through the status packet's take, so its setup arc in the slow Liberty abstract grows from 1.248 and 1.232
  ns (rise, fall) to 1.414 and 1.345 ns, and its hold arc falls from 0.394 and 0.318 ns to 0.369 and 0.290 ns. Its budget
  (3.65 ns of the 7.3 ns period) is unchanged and met. The counters become port registers of ``core_clk``, whose skew at
  the ports is 0.245 ns in ``func`` at the slow corner (0.241 ns in release 1.1).
- The netlists ``amc.v`` and ``amc_pg.v`` carry the new cells. Scan chains, their order and lengths are unchanged.

Release 1.2's views come from run route-12 (``make signoff`` from a clean checkout of b453459); they equal those of the
development run eco-status-3 apart from their dates. The sections below keep release 1.1's figures: the ECO holds the
outline, pins, placement and clock tree, and route-12's timing, power and idle figures equal route-11's to the digits given
(setup +0.028 ns, hold +0.032 ns, 83.09 mW busy, 9.14 mW idle); its register skew is 0.387 ns (0.385 ns in route-11).

Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (block boundary)
     - 2,447.04 x 1,236.06 um, origin at the lower left corner
   * - Core
     - 2,426.88 x 1,213.38 um, inset 10.08 um on the west and east edges and 11.34 um on the south and north edges
   * - Rows
     - 3.78 um high on a 0.48 um site
   * - Macros
     - nine SRAMs inside the core, none at the boundary
   * - Top layers used by the block
     - signals up to Metal5, supplies on TopMetal1, nothing on TopMetal2

All signal pins sit on the west and east edges. The north and south edges carry no pins. Signal pins are Metal3 rectangles of
0.72 x 0.20 um at the die edge. Both clock pins are on Metal5, 2.0 x 0.40 um (the width of a double-width wire), each on the
middle track of a free Metal5 band, so that the clock root keeps the double-width rule from the pin onwards.

.. list-table:: Pin map of route-1
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (y, um)
   * - west
     - Metal5
     - ``eq_clk``
     - 616.98
   * - west
     - Metal3
     - ``s_axis_tdata[31:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tready``
     - 186.06 to 307.86
   * - west
     - Metal3
     - ``eq_rst_n``, ``scan_out[0]``
     - 177.66, 217.98
   * - west
     - Metal3
     - ``scan_mode``, ``scan_in[0]``, ``scan_en``
     - 1,063.02 to 1,084.86
   * - east
     - Metal5
     - ``core_clk``
     - 855.54
   * - east
     - Metal3
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tready``
     - 628.74 to 693.42
   * - east
     - Metal3
     - ``core_rst_n``, ``scan_in[11:1]``
     - 694.26 to 703.50
   * - east
     - Metal3
     - ``scan_out[11:1]``
     - 627.90 to 678.30

The floorplan confines the west pins to y = 150.62 to 1,085.36 um, between the south and north SRAM rows, and the east pins
to y = 627.74 to 1,085.36 um, above the table SRAM. The pin placer orders the pins inside those windows, so the order within a
group changes from one build to the next.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Insertion delay to the registers, slow corner (route-16)
     - Reaches
   * - ``eq_clk``
     - 8.928 ns (112 MHz)
     - west edge, Metal5
     - 1.253 to 1.344 ns (mean 1.231 ns extracted)
     - stream input, FIFO write side, scan chain 0
   * - ``core_clk``
     - 7.30 ns (137 MHz)
     - east edge, Metal5
     - 2.111 to 2.578 ns (mean 2.128 ns extracted)
     - everything else, including the result port and scan chains 1 to 11

The ranges are the registers' clock arrivals on the final database with the sign-off extraction (``make clock-final``,
``clock_branches.txt`` of the hand-off); the means are the sign-off command's mean register arrival (route-16), which is
also 1.36 and 0.79 ns at the typical corner and 0.92 and 0.53 ns at the fast corner. The clocks are asynchronous to each other,
and the chip must not assume any phase relation between them. The only crossing inside the block is the ingress FIFO (Gray
pointers through two-flop synchronizers, the FIFO words read as held data), bounded at 7.3 ns. No chip path may run between
logic on one clock and a block port of the other.

The block's constraints carry 0.22 ns of setup and 0.05 ns of hold uncertainty and 5% early and late derates. Jitter and
chip-level skew beyond that belong to the chip's own budget. Each clock pin is timed as driven by an ``sg13g2_buf_2``, so the
chip's clock must reach the pin with a slew no worse than that cell gives. Inside the block each clock pin feeds two
``sg13g2_buf_16``. In ``shift`` both clocks run at 40 ns.

Resets
======

Both resets are asynchronous and active low, and each must be held low for at least 16 cycles of both clocks while both
clocks run. Each domain samples them through its own two-flop synchronizer, so a reset acts within three edges of the
domain's clock. The reset pins are bounded at 7.3 ns inside the block and have no clock relation, so the chip's reset
network needs no timing against either clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - What it does alone
   * - ``eq_rst_n``
     - west, Metal3
     - Stops and clears the input FIFO and the parser. ``s_axis_tready`` falls, and the FIFO contents, a partial block, a
       partial configuration packet and a complete configuration packet that waits in the parser because the queue is full are
       lost. Full block buffers are still classified, queued configuration is still applied,
       and the counters and thresholds are kept.
   * - ``core_rst_n``
     - east, Metal3
     - Clears the whole core, the FIFO included. Blocks in flight, queued decisions and configuration are lost, counters clear
       and the thresholds return to their defaults. The constellation table keeps its contents. A packet on the result port
       is cut without ``m_axis_tlast``.

With both asserted the outcome is that of ``core_rst_n``. ``s_axis_tready`` rises only once both sides of the FIFO are out of
reset. Because the table has no reset value, the chip's start-up sequence must write table rows 0 to 209 once after power-up.
Thresholds other than the default must be written again after every core reset. A configuration packet sent shortly before an
``eq_rst_n`` may be lost, so it must be sent again after that reset.

Modes, test pins and scan
=========================

The block has two modes. In ``func`` both ``scan_mode`` and ``scan_en`` are held low. In ``shift`` both are high and both clocks
run at 40 ns (25 MHz). ``scan_mode`` opens every clock gate through its test enable and bypasses the reset synchronizers, so in
test the reset pins act directly on the next clock edge. The shift simulation holds both resets high, and the chip should do the
same while it shifts.

.. list-table:: Scan chains of route-16
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0
     - ``eq_clk``
     - 574
     - ``scan_in[0]``, ``scan_out[0]``, west edge
   * - 1 to 11
     - ``core_clk``
     - 667 to 668 each
     - ``scan_in[1..11]``, ``scan_out[1..11]``, east edge

Every flop of the block but the 91 spare flops is a scan flop (7,921 in route-16). The chains are stitched by location after placement, so their lengths
move a little with every build. No chain mixes clocks or ends on a synchronizer's first stage, and each holds at most 700 flops.
``scan_en`` and ``scan_mode`` reach both domains. Sign-off holds them constant in both modes, so their delay to the registers is
not timed.

Note the following for test integration:

- Only the shift is constrained. Capture with ``scan_mode`` high and ``scan_en`` low has no constraints and no ATPG patterns
  exist.
- ``scan_out`` carries the last flop of each chain in functional mode. In route-4 every chain ends on a flop with an
  active-low synchronous reset on an ungated clock, and every ``scan_out`` is known from the fourth edge of its clock after a
  reset starts (four-state check on the routed netlists). Its value carries no function, so the chip should still ignore
  ``scan_out`` in functional mode.

Port budgets
============

The budgets count from the mean clock arrival at the block's registers, not from the clock pin. The chip must therefore clock
its partner registers at the block's insertion delay (see Clocks) or take the difference out of its share. The outside share is
what the chip may use for its launch, wires and capture. The block keeps the rest of the period, less its uncertainty.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Outside share, max / min
     - Block share
     - Assumed at the pin
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser`` (in)
     - ``eq_clk``
     - 3.6 ns / 0.0 ns
     - 5.33 ns
     - driven by ``sg13g2_buf_2``
   * - ``s_axis_tready`` (out)
     - ``eq_clk``
     - 3.6 ns / 0.0 ns
     - 5.33 ns
     - 10 fF load
   * - ``m_axis_tready`` (in)
     - ``core_clk``
     - 3.65 ns / 0.0 ns
     - 3.65 ns
     - driven by ``sg13g2_buf_4``
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` (out)
     - ``core_clk``
     - 3.65 ns / 0.0 ns
     - 3.65 ns
     - 25 fF load
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``eq_clk``
     - 4.464 ns / 0.0 ns
     - 4.464 ns
     - ``sg13g2_buf_2``, 10 fF
   * - ``scan_in[1..11]``, ``scan_out[1..11]``
     - ``core_clk``
     - 3.65 ns / 0.0 ns
     - 3.65 ns
     - ``sg13g2_buf_2``, 10 fF
   * - ``eq_rst_n``, ``core_rst_n``
     - none
     - no clock relation
     - 7.3 ns to the synchronizers
     - ``sg13g2_buf_2``

In ``shift`` every stream, result and scan port has half the 40 ns period (20 ns) outside and 20 ns inside.

West side. The equalizer abuts the west edge, so its wires are short. Its stream outputs must reach the pins at most 3.6 ns
after the block's mean ``eq_clk`` arrival and must not change before that arrival, and each must be driven at least as
strongly as an ``sg13g2_buf_2``. ``s_axis_tready`` is valid at its pin within 5.33 ns of the mean arrival and does not change
before it, so the equalizer's wire and setup must fit in 3.6 ns. The equalizer's load on ``s_axis_tready`` must stay under
10 fF.

East side. The capture block sits across a channel, so the channel wire and any repeaters in it come out of the outside share.
The result outputs are valid at the pins within 3.65 ns of the mean ``core_clk`` arrival, and the wire, repeaters and the
capture register's setup must fit in the other 3.65 ns. Each output is sized for 25 fF, so a channel wire heavier than that
needs a repeater next to the pin. ``m_axis_tready`` must reach its pin within 3.65 ns of the mean arrival, driven at the pin at
least as strongly as an ``sg13g2_buf_4``. Because ``core_clk`` reaches the block's registers after its pin by
the insertion delay that Clocks gives, the capture block's clock must be balanced to that delay, or the difference is lost from
the 3.65 ns.

Supplies
========

The block has one supply, VDD at 1.20 V, and ground, VSS. The SRAM array supply is joined to VDD inside the block. Its supply
pins are the vertical TopMetal1 straps, which run the full core height (y = 11.12 to 1,225.35 um in route-1).

.. list-table:: Supply straps of route-1
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centres (x, um)
   * - VDD
     - 32
     - 3.0 um
     - 61.48 + 75.6 k, k = 0 to 31
   * - VSS
     - 32
     - 3.0 um
     - 23.68 + 75.6 k, k = 0 to 31

The chip must connect every strap, normally through TopVia2 from a horizontal TopMetal2 grid. The block's own static analysis fed
every TopMetal1 strap as a source, so a strap left unconnected invalidates the block's figures below.

IR drop. The block's limit is 3% of the supply on each rail, counted from its TopMetal1 pins to the cells. It uses 0.14%
(1.69 mV) worst case (signoff-11, estimate, typical corner only). The chip's drop from its supply to the straps and along them adds
to this, and the chip's own limit must cover the sum.

Current. The busy window of the workload draws 83.09 mW (signoff-11, estimate), about 69 mA per rail at 1.20 V, or about
2.2 mA a strap if the 32 straps share it evenly. The technology LEF allows 15 mA per um of TopMetal1 width, which is 45 mA
for a 3.0 um strap. Inside the block the worst current density is 23.2% of the LEF limit on Metal1 and 3.6% on Via1 to Via3
(``check_current.py`` on signoff-11, estimate). TopMetal1 itself carried no current in that analysis, because its straps were
the feed points, so the chip's analysis must cover the straps and the vias onto them. Only static current was analysed. With
the stream idle and both clocks running, the standard cells draw 9.14 mW (route-11, estimate), 11.2% of their busy power.

Routing over the block
======================

- TopMetal2 is free for the chip over the whole block.
- On Metal5 every fourth horizontal track is reserved for the chip, power and pins included. Tracks are at 0.42 um pitch from
  the die origin, and track ``k`` with ``k mod 4 = 3`` is reserved, which gives 736 tracks at y = 1.26 + 1.68 m um
  (m = 0 to 735). Each is kept clear as if it held a minimum-width wire (0.20 um), so the chip may route one minimum-width
  Metal5 wire on each, across the full width. A wider wire would break the spacing to the block's own shapes.
- TopMetal1 carries the supply straps. Metal1 to Metal4 and the other Metal5 tracks are the block's.

The rule check on route-11 found no Metal5 shape on or beside a reserved track, with wires, vias and all 124,643 router
patches read, and the hand-off LEF keeps all 736 bands open.

Decoupling capacitance
======================

The rows carry decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) in the gaps left by placement, and filler cells
elsewhere. They are placed before detailed routing, outside the SRAM halos and the pin-edge blockages and never in the free
site beside a cell with five or more signal pins, and every gap keeps at least half its free sites for later repairs. In the
release build that is 18,430 cells and 580 pF between VDD and VSS:

.. list-table:: Decap by quarter of the core
   :header-rows: 1

   * - Southwest
     - Southeast
     - Northwest
     - Northeast
   * - 147.5 pF
     - 149.9 pF
     - 136.9 pF
     - 145.7 pF

Of the 234 tiles of 100 x 100 um that hold rows, the median carries 2.1 pF and the largest 14.4 pF. The 22 tiles without decap
lie along the SRAM pin edges, where the blockage takes half the rows and placement has packed the rest. A cell's capacitance is
the kit's netlist simulated at 1.20 V and the typical corner (17.9 and 35.5 fF), since the kit's Liberty gives none. The
intrinsic capacitance of the logic cells is not included, and no dynamic drop analysis was run, so whether 580 pF is enough
against the switched charge of the busy window (about 0.4 nC a cycle at 83 mW) has not been shown. The decap cells hold
transistors, so ``amc_pg.v`` keeps them for the chip's LVS, while ``amc.v`` leaves them out. No kit cell breaks a rule beside
a decap cell (run decap-1).

Metal fill and density
======================

The block is delivered without metal fill. Its rows hold decap cells where placement left room and filler cells elsewhere (see
Decoupling capacitance). The kit's DRC deck finds the GDS clean (signoff-11), but the density rules were not run at block level
and the block's layer densities have not been measured.

The chip must add fill over the block's area on Metal1 to Metal5, TopMetal1 and TopMetal2, to meet the density rules of the
SG13G2 Layout Rules (sections 5.16 to 5.18 for Metal1 to Metal5, including the 800 x 800 um window rules, section 5.22 for
TopMetal1 and section 5.25 for TopMetal2). Fill must keep clear of every reserved Metal5 track that the chip routes. The
block's timing was closed without fill, so the chip must extract and time the block again with its fill in place.

Antennas at the pins
====================

Inside the block, the router's check and the sign-off antenna check pass (signoff-11). Those checks see only the block's own
wires. A chip wire that ends on an input pin adds its area to the gate behind that pin, which is small:

.. list-table:: What the pins present in route-1
   :header-rows: 1

   * - Pins
     - Connected inside to
     - Diode on the net inside
   * - stream inputs, ``m_axis_tready``, ``eq_rst_n``
     - the input of one ``sg13g2_buf_1`` (gate 0.18 um²)
     - on ``s_axis_tuser`` and 6 of the 32 ``s_axis_tdata`` bits
   * - ``core_rst_n``, ``scan_en``
     - the input of one ``sg13g2_buf_8`` (gate 0.73 um²)
     - none
   * - ``eq_clk``, ``core_clk``
     - the inputs of two ``sg13g2_buf_16`` (gate 1.45 um² each)
     - none
   * - ``scan_in[0..11]``
     - the scan input of one scan flop (gate 0.23 um²)
     - on 7 of the 12
   * - ``scan_mode``
     - an unbuffered net to the test enables of 82 clock gates and two logic gates
     - 698 diodes
   * - every output
     - the output of one ``sg13g2_buf_1`` (diffusion 0.71 um²)
     - not needed

Outputs are discharged by their driver's diffusion and need nothing from the chip. For every input the chip must run its own
antenna check with the pin areas of ``amc.lef``, and add a diode next to the pin or a jump to a higher layer wherever its wire
breaks the ratio. The diodes listed above come from the block's repair and will not be the same in the rebuilt database.

Hand-off views
==============

``make handoff`` writes the views of the final database to ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``amc.gds``
     - layout with the SRAMs merged, without metal fill
   * - ``amc.lef``
     - abstract: outline, pins, obstructions, with the reserved Metal5 tracks left open
   * - ``amc_slow.lib``, ``amc_typ.lib``, ``amc_fast.lib``
     - timing models at 1.08 V 125 °C, 1.20 V 25 °C and 1.32 V −40 °C
   * - ``amc.v``
     - netlist with the scan chains, for gate-level simulation and chip timing
   * - ``amc_pg.v``
     - netlist with the supply connections, for chip LVS
   * - ``amc_slow.spef``, ``amc_typ.spef``, ``amc_fast.spef``
     - parasitics at the three corners
   * - ``amc_func.sdc``, ``amc_shift.sdc``
     - the block's constraints for both modes

The kit has SRAM views at 1.32 V only for −55 °C, so the fast corner pairs those with the −40 °C cell library. The block's
constraints in the repository take the mean clock arrival from a helper of the sign-off tool, so the hand-off copies must carry
that arrival as plain numbers to be read outside this flow. The views of route-11
were built and read back (``make handoff-check``) with 0 failures: the LEF keeps every reserved Metal5 band open and its 136
pins match the database, ``amc_pg.v`` holds the 18,430 decap cells besides the 86,348 cells of ``amc.v``, and the arc values
of each Liberty abstract (slow, typical, fast) agree with the block's own timing within the check's tolerance (20 ps or 5%).
Each Liberty abstract is written in a session that loads only its own corner.

Open items
==========

Release 1.3 (run route-16, commit c15877f, built from a clean clone) is signed off: SIGNOFF PASS on ``amc`` with 28 checks,
setup +0.032 ns and hold +0.030 ns, every slew, capacitance and fanout limit met, the three rules clean (0 of 489 trunks off
Metal4 and Metal5). Release 1.2 (run route-12, commit b453459, built in one piece from a clean checkout) is signed off: SIGNOFF
PASS on the ECO's configuration ``amc_status`` (route-12), and the release bars on the same database (release-3). Release 1.1 (run
route-11, commit f6a2f2a) was signed off at ``amc`` (signoff-11, release-2). In both, setup and hold are met in both modes
at every corner (+0.028 ns and +0.032 ns), every slew, capacitance and fanout limit is met, the worst register clock pin has
133.3 ps of slew at the typical corner against 150, LVS, DRC (without density), antenna and routing pass, and parasitics are
complete. All three manufacturability rules are clean, rule 1 among them (0 of 495 trunks off Metal4 and Metal5). Open, and listed in
``signoff/pending``:

- Clock skew between ``core_clk`` registers is 0.467 ns on release 1.3's final database with the sign-off extraction
  (0.387 ns on release 1.2's, 0.385 ns on release 1.1's, 0.280 ns at the tree stage) against the plan's 0.3 ns. Port registers, which set the chip's
  budgets, spread by at most 0.242 ns in ``func`` and 0.289 ns in ``shift`` on route-16 (0.26 ns in signoff-11 and route-12).

Release 1.0 (route-8, commit 43b5a00) had rule 1 failing on 337 trunks and 0.543 ns of register skew.

Not yet run or measured:

- Power, IR drop and current density at the slow and fast corners, and any dynamic analysis. The power figures are typical
  only.
- Layer densities of the block, and timing with the chip's fill.
- Capture-mode constraints and ATPG.
