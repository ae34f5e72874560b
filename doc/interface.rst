=========================
Fretwork-AMC interface
=========================

The classifier ``amc`` takes equalized symbols in blocks of 2,048 on an AXI4-Stream slave clocked by ``eq_clk``, and returns one
decision packet per accepted block on a 64-bit AXI4-Stream master clocked by ``core_clk``. Configuration packets on the same input
stream write the constellation table and the pruning thresholds and request status packets. This document gives what is seen at
the ports, exactly enough to build a checking model from. All arithmetic is in integers, and the reference model in ``model/``
follows it bit for bit.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``eq_clk``
     - in
     - 1
     -
     - equalizer clock, up to 112 MHz
   * - ``eq_rst_n``
     - in
     - 1
     - async
     - equalizer-side reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``eq_clk``
     - symbol, header or configuration beat
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - 1
     - ``eq_clk``
     - beat valid, last beat of a packet, configuration beat
   * - ``s_axis_tready``
     - out
     - 1
     - ``eq_clk``
     - beat accepted when high together with ``s_axis_tvalid``
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 137 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - decision or status beat
   * - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
     - out
     - 1
     - ``core_clk``
     - beat valid, last beat, status packet
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     - downstream ready
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     -
     - scan chains, chain 0 on ``eq_clk``, chains 1 to 11 on ``core_clk``

Both streams follow AXI4-Stream: a beat transfers on a rising clock edge at which valid and ready are both high. The block never
lowers ``m_axis_tvalid`` or changes ``m_axis_tdata`` while a beat waits for ``m_axis_tready``, except by a core reset. Within a
packet ``m_axis_tvalid`` stays high from the first beat to the last, and the next packet can start on the edge at which the last
beat transfers, with no idle cycle between them.

``eq_clk`` and ``core_clk`` are asynchronous to each other. ``eq_clk`` may run at any frequency up to 112 MHz.
``s_axis_tready`` comes from a flop and does not depend on ``s_axis_tvalid``. It falls when the input FIFO of 16 beats is full,
and rises again once a freed entry has been seen through the read pointer's synchronizer, within four ``eq_clk`` cycles of the
``core_clk`` edge at which the core takes a beat.

In functional use ``scan_en`` and ``scan_mode`` are held low. ``scan_mode`` high opens every clock gate and bypasses the reset
synchronizers, so each reset input acts directly on the next edge of each clock. ``scan_en`` high shifts the chains. The chains
are stitched into the netlist after placement, so in the RTL ``scan_in`` is unused and ``scan_out`` is tied low.

Input stream
============

Symbol packets
--------------

A block is one packet of 2,049 beats with ``s_axis_tuser`` low on every beat and ``s_axis_tlast`` on the last.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - header
     - ``[15:0]``
     - noise variance ``v``, unsigned, in units of 32 LSB\ :sup:`2`
   * - header
     - ``[23:16]``
     - block tag, returned in the decision
   * - symbol 0 to 2047
     - ``[11:0]``
     - in-phase component ``I``, two's complement
   * - symbol 0 to 2047
     - ``[27:16]``
     - quadrature component ``Q``, two's complement

Other bits are ignored. ``v`` is the complex noise variance E\|n\|\ :sup:`2` divided by 32, so the full scale of 65,535 stands for
2,097,120 LSB\ :sup:`2`, the nominal signal power (0 dB). The equalizer saturates larger values to 65,535.

Symbol amplitude
----------------

Every order is delivered at the same average power, 2\ :sup:`21` LSB\ :sup:`2` (1,024 LSB RMS per component). The outer level of
each component is then:

.. list-table::
   :header-rows: 1

   * - Order code
     - Constellation
     - Levels per component ``L``
     - Level spacing (LSB)
     - Outer level (LSB)
   * - 0
     - QPSK
     - 2
     - 2048.0
     - 1024.0
   * - 1
     - 16-QAM
     - 4
     - 915.89
     - 1373.8
   * - 2
     - 64-QAM
     - 8
     - 446.91
     - 1564.2
   * - 3
     - 256-QAM
     - 16
     - 222.14
     - 1666.0
   * - 4
     - 1024-QAM
     - 32
     - 110.905
     - 1719.0
   * - 5
     - 4096-QAM
     - 64
     - 55.432
     - 1746.1

The amplitude tolerance is ±0.5%. A 2% error already moves 35 dB blocks of 1024-QAM to 4096-QAM even
where pruning keeps 1024-QAM, because the level scale comes only from the table. Even at nominal amplitude the transmitted order of 64- to 4096-QAM is not
always kept (see Pruning).

Configuration packets
---------------------

A configuration packet has ``s_axis_tuser`` high on every beat. It starts with a command beat. Writes carry one data beat, which
has ``s_axis_tlast``; a status read is the command beat alone, with ``s_axis_tlast``.

.. list-table::
   :header-rows: 1

   * - Opcode ``[31:28]``
     - Command
     - Address ``[7:0]``
     - Data beat
   * - 1
     - table write
     - table row 0 to 255
     - the 32-bit row
   * - 2
     - threshold write
     - order code 0 to 5
     - the 32-bit threshold
   * - 3
     - status read
     - table row 0 to 255 to read back
     - none

Bits ``[27:8]`` of the command beat are ignored. A packet is malformed, dropped whole and counted in the configuration error
counter when its opcode is not 1, 2 or 3, a threshold address exceeds 5, a write ends on its command beat, a packet does not end
on the beat where it should, or a beat inside it has ``s_axis_tuser`` low. The beats of a malformed packet are discarded up to and
including the next beat with ``s_axis_tlast``, whatever their ``s_axis_tuser``. A block that follows a malformed packet without
``s_axis_tlast`` is therefore discarded with it, up to its last symbol, and no framing error is counted for it. A malformed packet
has no effect on the table, the thresholds or the queue.

Configuration packets are sent only between blocks. A beat with ``s_axis_tuser`` high inside a block drops that block (see
Errors) and is taken as the command beat of a configuration packet.

Table and thresholds
====================

The constellation table has 256 rows of 32 bits and keeps its contents through a core reset. It has no reset value.

.. list-table::
   :header-rows: 1

   * - Rows
     - Bits
     - Content
   * - ``order*32 + bin`` (0 to 191)
     - ``[15:0]``
     - level scale ``u``, unsigned: 2\ :sup:`20` divided by the level spacing in LSB
   * - ``order*32 + bin`` (0 to 191)
     - ``[31:16]``
     - likelihood gain ``g``, unsigned Q8.8: squared level spacing over the complex noise variance
   * - ``192 + 3*order``
     - ``[15:0]``
     - reference C40 of the order, signed Q4.12
   * - ``193 + 3*order``
     - ``[15:0]``
     - reference C42, signed Q4.12
   * - ``194 + 3*order``
     - ``[15:0]``
     - reference C63, signed Q4.12

Rows 210 to 255 and the upper bits of rows 192 to 209 are stored and read back but not used. Pruning reads rows 192 to 209 for
every block with signal, and scoring reads row ``order*32 + bin`` of each retained order. A block with no signal reads no row.
A row that has not been written since power-up reads back an undefined value, so every row that a block reads must have been
written before that block.

There are six threshold registers, ``thr[0]`` to ``thr[5]``, unsigned 32 bits, one per order code. A core reset sets them all to
``0xFFFFFFFF``.

Noise bin
---------

The bin is the half-octave of ``v``. For ``v`` = 0 the bin is 0. Otherwise, with ``e`` the position of the highest set bit of ``v``
(0 to 15) and ``h`` the bit below it (0 when ``e`` = 0), the bin is ``2e + h``. Bins therefore run from 0 to 31 with no saturation.
For example ``v`` = 777 has ``e`` = 9 and ``h`` = 1, which gives bin 19.

Ordering of configuration
-------------------------

- Configuration packets enter a queue of four in stream order. Only a packet that completes while four wait holds the input
  stream, until one has left.
- A table or threshold write applies to every block whose header follows it on the stream and to no block before it. It leaves
  the queue once every earlier accepted block has made all its table reads and threshold comparisons.
- Pruning of a block, with or without signal, starts only once every write ahead of its header has been applied.
- A status read reads its table row as soon as it reaches the head of the queue, so it sees every write ahead of it and none
  behind it. It leaves the queue when its status packet starts (see Ordering of results). Every valid status read gets exactly
  one status packet, in stream order. A second read waits in the queue behind the first.
- The queue is served in order. A status read behind a write waits until that write has been applied, and a status read that
  waits for the result port holds every packet behind it, writes included.
- The table has one port. Requests that meet on it are served one a cycle in a fixed order (the head of the configuration queue,
  then the scale and gain fetch of scoring, then the reference reads of pruning), and the rules above make the outcome
  independent of that order.

Classification
==============

Moments
-------

For each symbol (``I``, ``Q``) of an accepted block, with ``>>`` a right shift that rounds toward minus infinity:

.. code-block:: text

   p   = I*I + Q*Q                       unsigned, up to 2^23
   a   = I*I - Q*Q
   b   = 2*I*Q
   x4  = (a*a - b*b) >> 16
   q4  = (p*p) >> 16
   q6  = (q4*p) >> 24

The sums over the 2,048 symbols are exact. The means are ``M21 = S(p) >> 11``, ``M20r = S(a) >> 11``, ``M20i = S(b) >> 11``,
``M40 = S(x4) >> 11``, ``M42 = S(q4) >> 11`` and ``M63 = S(q6) >> 11``.

No-signal test
--------------

``C21 = M21 - 32*v``. The block has no signal when ``16*C21 <= 32*v`` or ``C21 < 16384``. The second bound is the resolution of the
normalization below and lies 21 dB under the nominal signal power.

Cumulants
---------

For a block with signal, ``|x|`` being the magnitude:

.. code-block:: text

   A   = M21 >> 6
   C   = C21 >> 6
   R   = |M20r >> 6|
   J   = |M20i >> 6|
   N40 = M40 - 3*(((R*R) - (J*J)) >> 4)
   N42 = M42 - (((R*R) + (J*J)) >> 4) - 2*((A*A) >> 4)
   D4  = (C*C) >> 4
   N63 = M63 - 9*((M42*A) >> 18) + 12*(((A*A)*A) >> 22)
   D6  = ((C*C)*C) >> 22

Each normalized cumulant is ``X(N, D) = s * min(floor(|N| * 4096 / D), 32767)`` with ``s`` the sign of ``N``, a signed Q4.12 value:
``C40n = X(N40, D4)``, ``C42n = X(N42, D4)`` and ``C63n = X(N63, D6)``.

Pruning
-------

For each order ``k`` from 0 to 5 the distance is

.. code-block:: text

   d[k] = (C40n - r40[k])^2 + (C42n - r42[k])^2 + (C63n - r63[k])^2

with the references read from the table as signed 16-bit values. Order A is the ``k`` of the smallest ``d``, and order B the ``k``
of the smallest ``d`` among the others. Ties go to the lower order code. Order B is retained when ``min(d[B], 2^32 - 1) <= thr[B]``.

With 2,048 symbols pruning keeps the transmitted order of 64- to 4096-QAM in only about 55 to 75% of blocks (design review,
Retention of the true order), and the block is then reported as another order. QPSK and 16-QAM are kept in at least 99.7% of
blocks.

Scoring
-------

Each retained order is scored over all 2,048 symbols with the table row of that order and the block's noise bin, which gives
``u`` and ``g``. Each component ``y`` (``I`` or ``Q``) of a symbol is scored alone, with ``L`` the order's levels per component:

.. code-block:: text

   t     = (y*u) >> 12                         position in level spacings, 8 fraction bits
   base  = ((t - 128) >> 8) - 1
   base  = -1                                  if L = 2
   base  = min(max(base, -L/2), L/2 - 4)       if L >= 4
   e[j]  = t - (256*(base + j) + 128)          for j = 0 to 3
   e[j]  = min(max(e[j], -4095), 4095)
   m[j]  = min((g * ((e[j]*e[j]) >> 8)) >> 8, 2^20 - 1)

The log-sum uses ``ms(a, b) = min(a, b) - F[min(|a - b| >> 6, 15)]`` with the correction table

.. code-block:: text

   F = 162 134 110 89 72 58 46 37 29 23 18 14 11 9 7 0

which is ``ln(1 + exp(-x))`` in units of 1/256, taken at the middle of each quarter-nat step, except the last entry, which covers
3.75 nats and more and is 0. The component's value is
``lam = ms(ms(m[0], m[1]), ms(m[2], m[3]))`` for ``L >= 4`` and ``lam = ms(m[0], m[1])`` for QPSK, whose entries 2 and 3 are not
used. The symbol's score is ``-(lam_I + lam_Q) - lnM[order]`` with

.. code-block:: text

   lnM = 355 710 1065 1420 1774 2129

the natural logarithm of M in units of 1/256. The block score of an order is the exact sum of its 2,048 symbol scores, a signed
value of 36 bits. All scores are in nats times 256.

Decision
--------

With one order retained, it wins. With two, the higher block score wins, and a tie goes to the lower order code. A block with no
signal gets no scoring pass, and its decision carries the no-signal flag and zeros in every field but the tag and the bin.

Result stream
=============

Decision packet
---------------

Three beats, ``m_axis_tuser`` low, ``m_axis_tlast`` on beat 2.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - ``[7:0]``
     - block tag
   * - 0
     - ``[10:8]``
     - winning order code
   * - 0
     - ``[14:12]``
     - order A
   * - 0
     - ``[18:16]``
     - order B (0 when not retained)
   * - 0
     - ``[20]``
     - order B retained
   * - 0
     - ``[21]``
     - no signal
   * - 0
     - ``[28:24]``
     - noise bin
   * - 0
     - ``[63:32]``
     - ``min(d[A], 2^32 - 1)``
   * - 1
     - ``[31:0]``
     - score of order A, ``>> 4`` and saturated to signed 32 bits
   * - 1
     - ``[63:32]``
     - score of order B, likewise (0 when not retained)
   * - 2
     - ``[15:0]``, ``[31:16]``, ``[47:32]``
     - ``C40n``, ``C42n``, ``C63n``

Unlisted bits are 0.

Status packet
-------------

Two beats, ``m_axis_tuser`` high on both, ``m_axis_tlast`` on beat 1.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - ``[31:0]``
     - decisions queued for the result port since the core reset, no-signal blocks included
   * - 0
     - ``[47:32]``
     - framing error counter
   * - 0
     - ``[63:48]``
     - configuration error counter
   * - 1
     - ``[31:0]``
     - table row at the read's address
   * - 1
     - ``[47:32]``
     - no-signal block counter
   * - 1
     - ``[50:48]``
     - configuration packets still queued behind this read (0 to 3)

The counters of beat 0 and bits ``[50:32]`` of beat 1 are sampled on the edge at which beat 0 becomes valid (the sampling
edge), and the table row when the read reached the head of the configuration queue. The decision counter counts a decision when
it enters the two-entry result queue, counts from the core reset and wraps at 2^32. A status packet starts only while that queue
is empty, so its decision count equals the number of decision packets sent before it since the core reset. Bits ``[50:48]``
count packets in the configuration queue only, and a packet that waits on the input stream because the queue is full is not
counted.

Event counters
~~~~~~~~~~~~~~

The framing error, configuration error and no-signal counters count the events since the previous status packet, or since the
core reset for the first packet after it. Each saturates at 0xFFFF. On the sampling edge each of the three restarts: it takes 1
if an event is counted on that edge, else 0. An event is therefore reported in exactly one status packet.

.. list-table::
   :header-rows: 1

   * - Event or condition
     - Reported in
   * - event counted on an edge before the sampling edge, after the previous one
     - this packet
   * - event counted on the sampling edge
     - the next packet, as its count's first event
   * - event counted on the edge after the sampling edge
     - the next packet
   * - 65,535 or more events since the previous packet
     - this packet, as 0xFFFF; the next packet counts from the sampling edge
   * - status read with no event since the previous packet
     - 0 in this packet; the counters restart all the same
   * - core reset
     - all three counters cleared; the next packet counts from the reset
   * - ``eq_rst_n`` alone
     - counters keep their values; a partial block is counted as a framing error as Resets states

A framing or configuration error is counted on the ``core_clk`` edge after the parser has seen it, and can meet the sampling edge.
An error on a beat ahead of a status read is reported in that read's packet or an earlier one. When a beat inside a block both
drops the block and starts a malformed configuration packet, its configuration error is counted one ``core_clk`` edge after its
framing error.
A no-signal block is counted one cycle after its decision enters the result queue, and no status packet starts within three cycles
of that, so a no-signal count never meets the sampling edge. Its count in a packet equals the number of no-signal decisions sent
since the previous status packet. Back-to-back status reads each get a packet of their own, and each restarts the counters. A
read that waits behind a held result port is sampled when its beat 0 becomes valid, not when it reached the head of the queue.

In releases 1.0 and 1.1 the three event counters counted from the core reset, wrapped at 2^16 and were not restarted by a status
packet. The decision counter, the packet format and the timing of the sampling edge are unchanged from release 1.1.

Ordering of results
-------------------

- Decisions leave in block order, one per accepted block.
- A status read is answered as soon as it reaches the head of the configuration queue, the result queue is empty and no packet
  is in progress on the port. With the result queue empty and no packet in progress, beat 0 becomes valid on the fifth
  ``core_clk`` edge after the read reaches the head of the queue, within ten ``core_clk`` cycles of its handshake when nothing
  is ahead of it. It may overtake the decision of a block that came before it. Decision and status packets never
  interleave, and when both could start in one cycle the decision goes first.
- While ``m_axis_tready`` is low, decisions wait in a two-entry result queue. A decision leaves the queue when its last beat is
  loaded onto the port. A block's scoring starts only while the queue has a free entry, so once it is full the next block waits
  with its pruning result, the block buffers stay full and ``s_axis_tready`` falls when the input FIFO fills. Nothing is lost,
  and the stream resumes when ``m_axis_tready`` rises.

Errors
======

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``s_axis_tlast`` before the 2,048th symbol, or on the header
     - block dropped at that beat, framing error counted
   * - no ``s_axis_tlast`` on the 2,048th symbol
     - block dropped, beats discarded up to the next ``s_axis_tlast`` or up to a beat with ``s_axis_tuser`` high, which starts a
       configuration packet, framing error counted once
   * - ``s_axis_tuser`` high inside a block
     - block dropped, framing error counted, the beat starts a configuration packet
   * - malformed configuration packet
     - packet dropped, configuration error counted
   * - block with no signal
     - decision with the no-signal flag, no-signal counter incremented
   * - ``m_axis_tready`` held low
     - back-pressure as above

A dropped block produces no decision and its buffer is released at once.

Latency and throughput
======================

The decision latency counts from the first ``core_clk`` edge after the handshake of a block's last symbol to the edge at which the
first beat of its decision is valid, with ``m_axis_tready`` high. With two retained orders and no earlier block still in scoring,
it is at most 2,400 core cycles. At 112 MHz a continuous stream of blocks, with at most four configuration packets between two
blocks, is accepted without ``s_axis_tready`` falling. Longer runs of configuration packets and dropped blocks can hold it low.

Resets
======

Both resets are asynchronous inputs, active low, and must each be held low for at least 16 cycles of both clocks with both clocks
running. Each domain samples them through its own synchronizers, so a reset takes effect in a domain within three edges of that
domain's clock, never between edges. Until then both ports keep working. A beat accepted on the input stream in that time is
either taken by the core before its side stops or lost with the FIFO. After either reset the parser starts at a packet boundary,
so a sender that resumes inside a packet has its remaining beats parsed as if a new packet started there.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``eq_rst_n`` alone
     - ``s_axis_tready`` falls. The input FIFO with every beat in it, a partial block, a partial configuration packet and a complete
       configuration packet that waits in the parser because the queue is full are dropped. A partial block of which 16 or more
       beats after the header were accepted before ``eq_rst_n`` fell is counted as a framing error. One with fewer may or may
       not be counted. No configuration error is counted. Full block buffers are still classified, queued configuration
       packets are still applied, and the counters and thresholds keep their values.
   * - ``core_rst_n`` alone
     - All core state clears, including the block buffers' contents, the block in pruning or scoring, the result queue, the
       configuration queue with its status reads, and the counters. The thresholds return to their defaults. The table keeps its
       contents. A table write that has left the configuration queue completes whole, and one still in the FIFO, the parser or the
       queue is lost, so a write sent just before the reset may or may not be applied, and no row is written in part or at
       another address. ``s_axis_tready`` falls, the FIFO empties and the block in flight is lost. A packet being sent on the
       result port is cut without ``m_axis_tlast``.
   * - both
     - as ``core_rst_n``

``s_axis_tready`` rises only after both sides of the FIFO are out of reset. It rises within five ``core_clk`` cycles followed by
four ``eq_clk`` cycles of the later release. No port accepts a transfer while the logic behind it is
in reset, and a beat offered in the first cycle after ``s_axis_tready`` rises is taken normally.
