AMARYLLIS-ARB interface
=======================

The block takes four lanes of sequenced packets on its west side and sends one
merged stream to the message decoder on its east side. Software reaches its
configuration, commands and counters through a request and acknowledge register
port on the north side. This document gives everything that is seen at those
ports and registers. How the block is built is in the Specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 14 51

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 850 MHz, north edge middle
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``laneN_clk``
     - in
     - 1
     -
     - forwarded clock of lane N, 390.625 MHz, west edge
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - lane N reset, active low
   * - ``laneN_valid``
     - in
     - 1
     - ``laneN_clk``
     - a beat is present
   * - ``laneN_data``
     - in
     - 64
     - ``laneN_clk``
     - beat data
   * - ``laneN_ctrl``
     - in
     - 8
     - ``laneN_clk``
     - beat control, see Lanes
   * - ``dec_valid``
     - out
     - 1
     - ``core_clk``
     - an output word is present
   * - ``dec_data``
     - out
     - 128
     - ``core_clk``
     - segment 0 in bits 63:0, segment 1 in bits 127:64
   * - ``dec_sop``
     - out
     - 2
     - ``core_clk``
     - per segment, first beat of a packet
   * - ``dec_eop``
     - out
     - 2
     - ``core_clk``
     - per segment, last beat of a packet
   * - ``dec_empty``
     - out
     - 6
     - ``core_clk``
     - per segment (bits 2:0 and 5:3), unused bytes of a last beat
   * - ``dec_error``
     - out
     - 2
     - ``core_clk``
     - per segment, the packet was truncated
   * - ``dec_lane``
     - out
     - 4
     - ``core_clk``
     - per segment (bits 1:0 and 3:2), source lane of the packet
   * - ``dec_ready``
     - in
     - 1
     - ``core_clk``
     - the decoder takes the word
   * - ``mgmt_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``mgmt_req``
     - in
     - 1
     - ``mgmt_clk``
     - access request
   * - ``mgmt_we``
     - in
     - 1
     - ``mgmt_clk``
     - write when 1
   * - ``mgmt_addr``
     - in
     - 12
     - ``mgmt_clk``
     - word address
   * - ``mgmt_wdata``
     - in
     - 32
     - ``mgmt_clk``
     - write data
   * - ``mgmt_ack``
     - out
     - 1
     - ``mgmt_clk``
     - access done
   * - ``mgmt_rdata``
     - out
     - 32
     - ``mgmt_clk``
     - read data, valid while ``mgmt_ack`` is high
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     -
     - 1 selects ``scan_clk`` for every domain
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs

Port timing
~~~~~~~~~~~

All figures hold at SS, 0.63 V, 100 C with OCV, and hold also closes at FF. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Ports
     - Mode
     - Budget
   * - ``laneN_valid``, ``laneN_data``, ``laneN_ctrl``
     - ``func``
     - change no earlier than 0.30 ns and settle by 1.28 ns after the rising edge of
       ``laneN_clk`` at the pins, captured on the next rising edge
   * - ``dec_*`` outputs
     - ``func``
     - output delay 470 ps from the core clock at the pins
   * - ``dec_ready``
     - ``func``
     - input delay 590 ps
   * - ``mgmt_*``
     - ``func``
     - input and output delay 4.5 ns
   * - all ports
     - ``shift``
     - input and output delay 4.5 ns against ``scan_clk``

``dec_ready`` drives only the enables of the skid buffer, so no output depends on
it in the same cycle. ``scan_out`` carries no functional data in ``func``.

Lanes
-----

A beat is taken on a rising edge of ``laneN_clk`` when ``laneN_valid`` is 1. The
lanes have no backpressure. Bytes are numbered from the bottom, so byte ``k`` is
``data[8k+7:8k]``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Ctrl bits
     - Name
     - Meaning
   * - 0
     - start
     - first beat of a packet (the header)
   * - 1
     - end
     - last beat of a packet
   * - 4:2
     - empty
     - on the end beat, unused bytes at the top: bytes 7 down to ``8-empty``
       (``data[63:64-8*empty]``) carry nothing
   * - 7:5
     - frame
     - on the start beat, the receive block's frame counter

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Header bits
     - Field
     - Meaning
   * - 31:0
     - ``seq``
     - sequence number of the first message
   * - 47:32
     - ``n``
     - message count, the packet carries ``[seq, seq+n)``
   * - 55:48
     - channel
     - valid below ``CHANNELS``
   * - 63:56
     -
     - not used

A packet is 1 to 192 beats, from a start beat to an end beat. A one-beat packet
has both bits on one beat. Its header fields are taken whatever ``empty`` says, and
``empty`` is passed on to ``dec_empty`` as on any end beat. The header beat is part
of the packet and is delivered with it. Sequence arithmetic is modulo 2^32. The
lanes are taken at full rate only for packets of four beats or more.

Events counted per lane:

* **Frame counter.** On each start beat after the first since a reset of the lane
  or the core, ``(frame - previous - 1) mod 8`` is added to ``CNT_FRAMES_LOST[L]``.
  A start beat dropped for overflow is not checked, so the next start beat taken
  counts its frame as lost.
* **Overflow.** A beat that finds the lane FIFO full is dropped, and so is every
  later beat until a start beat that finds room. Each such run adds one to
  ``CNT_OVERFLOW[L]``. The packet that lost beats is then cut by the next start
  beat.
* **Abort.** A packet is cut by a lane reset, by a start beat inside it, by a 193rd
  beat (the packet keeps 192 beats and the rest up to its end beat is discarded),
  by a stall (the lane sends no beat for ``TIMEOUT`` core cycles in mid-packet)
  or by falling behind while the output waits for it (below). After a stall or a
  fall behind, the rest of the packet is discarded, up to its end beat or the
  next start beat, whichever comes first. Each cut
  packet adds one to ``CNT_ABORT[L]``, whatever its verdict.
* **Orphan.** A beat outside any packet (no start beat before it) is dropped and
  adds one to ``CNT_ORPHAN[L]``.

A stall is timed from the rising edge of ``laneN_clk`` that takes a beat of the
packet to the edge that takes its next beat. A gap of ``TIMEOUT`` + 4 core cycles
or more cuts the packet, a gap of ``TIMEOUT`` + 1 or less never does, and in
between the outcome depends on the phase of the clocks. When the tracker or the
store holds the lane back, the beat before the gap is taken late, which only
shortens the gap. With the block otherwise idle and ``dec_ready`` high, the last
segment of a packet that cuts through and is cut by a stall leaves ``TIMEOUT`` +
11 to ``TIMEOUT`` + 14 core cycles after the edge that took its last beat, and a
closing beat (section Output) ``TIMEOUT`` + 12 to ``TIMEOUT`` + 15. These times
count to the ``core_clk`` edge at which the decoder takes the word, which is one
edge after the edge that puts it on the pins. A stored packet is read only once
it is cut, so it leaves later.

A lane clock that stops, as when its link fails, is seen as a stall. The packet in
progress is cut after ``TIMEOUT``, or sooner by the rules below while the
output waits on the lane, without the beat taken at the last edge before
the stop, even when that beat is its end beat. The beat waits in the capture flops
and enters the FIFO at the first edge once the clock runs again. There it is
discarded with the rest of the cut packet, unless it is a start beat, which starts
a new packet.

The output can wait for a lane. A packet that cuts through, or an early packet
or chained packet whose turn comes before its end beat has come, is read out
while its lane still sends it, and packets leave whole (section Output). An
in-order packet cuts through when all of these hold as its header is judged:

* its channel has nothing queued,
* no other packet is being written, waits to leave or is leaving, and no
  channel waits for an end beat (below),
* ``FREE_BLOCKS`` reads at least 237 before the packet's own blocks are
  reserved.

Early packets that wait for their filler can therefore hold up to 19 blocks,
and the packet still cuts through and meets the latency figure (Specification,
section Latency and throughput). Otherwise the packet is stored and leaves
after its end beat. An early or chained packet is
read while its lane sends it only while ``FREE_BLOCKS`` reads at least 213 with
its own blocks reserved. Otherwise its channel waits for its end beat, and the
output serves the other channels meanwhile. A channel for each lane can wait
this way at once. When such a packet's turn comes while its lane's previous
packet is still being written, the block first waits for that packet's end,
which follows its end beat within a few core cycles. While the output waits
on lane L, the lane must keep up with one line (two beats) every 4.5 core
cycles. The count starts when the block
begins to read the packet, or when the lane's previous packet ends if that is
later, and the lane may fall up to 32 core cycles behind. A lane that falls
further behind has its current packet cut as by a stall, whatever ``TIMEOUT``
holds, 0 included. Two lane cycles are 4.35 core cycles, so a lane that sends its
beats back to back is never cut for its pace, and a lane that keeps the pace is
never cut for buffer space.

Verdicts
--------

Each header gets one verdict from the window of its channel (``base`` and the set
of messages seen in ``[base, base+224)``). The rules are tried in this order, with
``offset = seq - base`` modulo 2^32, negative when bit 31 is set:

.. list-table::
   :header-rows: 1
   :widths: 7 39 20 34

   * - Rule
     - Condition
     - Counter
     - Effect
   * - 1
     - channel >= ``CHANNELS``
     - ``CNT_BAD_CHANNEL``
     - dropped
   * - 2
     - ``n == 0`` (heartbeat)
     - ``CNT_HEARTBEAT``
     - dropped
   * - 3
     - ``n > 224``
     - ``CNT_TOO_LONG``
     - dropped
   * - 4
     - channel not synchronized, lane 2 or 3
     - ``CNT_UNSYNCED``
     - dropped
   * - 5
     - channel not synchronized, lane 0 or 1, space for an in-order packet
     - ``CNT_INORDER``
     - accepted, synchronizes: ``base = seq + n``, nothing else seen
   * - 6
     - as 5 without space
     - ``CNT_INORDER_FULL``
     - dropped, the channel stays unsynchronized
   * - 7
     - ``offset + n <= 0`` (wholly below ``base``)
     - ``CNT_DUPLICATE``
     - dropped
   * - 8
     - ``offset < 0 < offset + n``
     - ``CNT_PARTIAL``
     - dropped
   * - 9
     - ``offset + n > 224``
     - ``CNT_BEYOND``
     - dropped
   * - 10
     - every message seen
     - ``CNT_DUPLICATE``
     - dropped
   * - 11
     - some messages seen
     - ``CNT_PARTIAL``
     - dropped
   * - 12
     - ``offset == 0``, space for an in-order packet
     - ``CNT_INORDER``
     - accepted, ``base`` moves past the packet and every seen message after it
   * - 13
     - ``offset == 0`` without space
     - ``CNT_INORDER_FULL``
     - dropped
   * - 14
     - ``offset > 0``, space for an early packet
     - ``CNT_EARLY``
     - accepted, its messages become seen
   * - 15
     - ``offset > 0`` without space
     - ``CNT_EARLY_FULL``
     - dropped

The sum ``offset + n`` in rules 7 to 9 does not wrap, so a packet with a positive
offset near 2^31 is beyond the window (rule 9), not a duplicate.

A dropped packet changes no window, so a later copy can still fill its messages.
Space for an in-order packet means at least 24 unreserved free blocks
(``FREE_BLOCKS``). Every accepted packet reserves 24 blocks until its end beat has
been read and the previous packet of its lane has ended, and from then on the
blocks it fills, plus one until its last line is written. Space for an early packet needs, in addition, that the blocks held
or reserved by early packets stay within 48 after this one and that fewer than 64
early packets wait. The early limit keeps 208 blocks for in-order packets and gap
fillers, which four full lanes of 192-beat packets need while the output keeps up
(Specification, section Blocks). A channel's ring and chains take any number of
in-order packets while blocks last.

Headers of all lanes and the register port's channel requests are handled one at
a time, round-robin between the requests that wait. Each verdict sees the effect
of every verdict before it.

A packet cut short after it was accepted leaves truncated (section Output) if it
was in order or if ``base`` had already passed it. Otherwise it is discarded, its
messages become unseen again and another copy can fill them.

Lossless operation holds while each channel's packets stay within the window,
while the early table and the buffer have room and while packets have four beats
or more. A packet dropped for space or window is counted and not recovered by the
block. A replay of it can fill the gap later, or software can skip it.

Output
------

One word is transferred on each rising edge of ``core_clk`` with ``dec_valid`` and
``dec_ready`` both high. While ``dec_valid`` is high and ``dec_ready`` low the word
must not change. ``dec_valid`` does not wait for ``dec_ready``.

A word has two segments of one beat each:

.. list-table::
   :header-rows: 1
   :widths: 16 28 18 38

   * - Segment
     - ``dec_data``
     - Flags bit
     - ``dec_empty``, ``dec_lane``
   * - 0
     - 63:0
     - 0
     - 2:0, 1:0
   * - 1
     - 127:64
     - 1
     - 5:3, 3:2

* Segment 0 always carries a beat.
* Segment 1 carries a beat exactly when ``!dec_eop[0] || dec_sop[1]``. When it
  carries none, its data and its other flags mean nothing.
* Beats leave in packet order and every packet is contiguous. A packet may start in
  either segment, so a word can end one packet in segment 0 and start the next in
  segment 1.
* A packet that leaves while its lane still sends it holds the output until its
  end beat or its cut. Its lane must keep up with the pace given in section
  Lanes, so it holds the output no longer than the same packet sent at lane rate,
  plus about 45 core cycles.
* ``dec_empty`` and ``dec_error`` mean something only on a segment with
  ``dec_eop``. ``dec_lane`` gives the lane whose copy of the packet left, on every
  segment of it.

Packets of one channel leave strictly in sequence order, each message at most
once. A packet can be followed by a later one of the same channel with a gap only
where the gap was skipped by a SKIP command. Between channels, among heads whose
packets are complete, the head accepted first goes first, except in two cases:

* Packets are selected for the output before they leave. The packets already
  selected when a head becomes complete leave before it, whatever their age. These
  are at most 16 packets on their way to the output and one more head held for the
  next selection. Each selected head also brings the packets of its channel that
  leave right behind it (the early packets that its arrival completed and the
  packets chained behind a full ring). When one of these is still being sent
  by its lane and its channel waits for its end beat (section Lanes), heads of
  other channels are selected until then.
* A younger head of another channel can be selected first within 8 core cycles
  after a head becomes complete. For a head that was already complete when the
  packet ahead of it in its own channel was selected, the window lasts up to 13
  core cycles after that selection, and longer while the block fetches the next
  heads of other channels at the same time (Specification, section Order between
  channels).

That order is exact while the heads were accepted within 2047 packets of each
other.

A truncated packet leaves with the beats that the block took in before the cut,
and its last segment has ``dec_eop`` and ``dec_error`` set and ``dec_empty`` 0. If
its last beat had already left when the truncation became known, one extra beat
closes it: zero data, ``dec_eop``, ``dec_error`` and ``dec_empty`` 7. A truncated
packet always has at least its header beat.

Register port
-------------

The port is a four-phase handshake on ``mgmt_clk``:

1. The master raises ``mgmt_req`` with ``mgmt_we``, ``mgmt_addr`` and
   ``mgmt_wdata`` stable.
2. The block performs the access and raises ``mgmt_ack``, with ``mgmt_rdata``
   valid for a read.
3. The master drops ``mgmt_req``.
4. The block drops ``mgmt_ack``. Only then may the next request start.

The inputs must stay stable from the rise of ``mgmt_req`` until ``mgmt_ack`` is
seen. The block never acknowledges while the core or the management side is in
reset, and the core takes an access only once its store is ready. An access takes
a few cycles of each clock, and a channel access or command waits in addition for
its turn at the window tracker. A write returns ``mgmt_rdata`` 0.

Registers are 32 bits at word addresses. Reads of unlisted addresses return 0 and
writes to them or to read-only registers are ignored. Bits that a register does not
list read 0 and ignore writes (for example ``TIMEOUT[31:20]``). Every counter is
32 bits, wraps, clears on a core reset and never loses an increment to a read. A
counter shows an event two core cycles after the unit reports it, so a read that
the core carries out within two cycles of the event may return the old value.

.. list-table::
   :header-rows: 1
   :widths: 12 24 8 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x414D4131
     - block identifier
   * - 0x001
     - ``CONFIG``
     - RO
     - 0x40200430
     - [7:0] ``CHANNELS`` (48), [15:8] lanes (4), [23:16] ring slots (32),
       [31:24] early table entries (64)
   * - 0x002
     - ``TIMEOUT``
     - RW
     - 4096
     - [19:0] lane stall timeout in core cycles. At 0 the stall timeout cuts
       no packet, though the lane pace still can (section Lanes), and stalls
       are still counted (modulo 2^20)
   * - 0x003
     - ``COMMAND``
     - WO
     -
     - write [7:0] channel and [8] skip, reads 0
   * - 0x004
     - ``COMMAND_VALUE``
     - RW
     - 0
     - new ``base`` for a SKIP on an empty window
   * - 0x005
     - ``COMMAND_STATUS``
     - RO
     - 0
     - [0] busy (reads 0, see Commands), [1] last SKIP refused, [2] last SKIP
       done
   * - 0x006
     - ``LOSS_CHANNEL``
     - RO
     - 0
     - [7:0] channel of the last truncated packet, [31] valid
   * - 0x007
     - ``LOSS_SEQ``
     - RO
     - 0
     - ``seq`` of the last truncated packet
   * - 0x008
     - ``FREE_BLOCKS``
     - RO
     - 256
     - [8:0] free blocks that no packet has reserved
   * - 0x010
     - ``CNT_INORDER``
     - RO
     - 0
     - packets accepted in order, synchronizing ones included
   * - 0x011
     - ``CNT_EARLY``
     - RO
     - 0
     - packets accepted early
   * - 0x012
     - ``CNT_DUPLICATE``
     - RO
     - 0
     - verdict rules 7 and 10
   * - 0x013
     - ``CNT_PARTIAL``
     - RO
     - 0
     - verdict rules 8 and 11
   * - 0x014
     - ``CNT_HEARTBEAT``
     - RO
     - 0
     - verdict rule 2
   * - 0x015
     - ``CNT_TOO_LONG``
     - RO
     - 0
     - verdict rule 3
   * - 0x016
     - ``CNT_BEYOND``
     - RO
     - 0
     - verdict rule 9
   * - 0x017
     - ``CNT_EARLY_FULL``
     - RO
     - 0
     - verdict rule 15
   * - 0x018
     - ``CNT_INORDER_FULL``
     - RO
     - 0
     - verdict rules 6 and 13
   * - 0x019
     - ``CNT_BAD_CHANNEL``
     - RO
     - 0
     - verdict rule 1
   * - 0x01A
     - ``CNT_UNSYNCED``
     - RO
     - 0
     - verdict rule 4
   * - 0x01B
     - ``CNT_OUTPUT``
     - RO
     - 0
     - packets delivered, counted as their last beat enters the output register,
       truncated ones included
   * - 0x01C
     - ``CNT_LOST_MSGS``
     - RO
     - 0
     - sum of ``n`` over truncated packets
   * - 0x01D
     - ``CNT_SKIPPED_MSGS``
     - RO
     - 0
     - messages passed over by SKIP commands
   * - 0x020 + L
     - ``CNT_FRAMES_LOST[L]``
     - RO
     - 0
     - summed frame counter gaps of lane L
   * - 0x024 + L
     - ``CNT_OVERFLOW[L]``
     - RO
     - 0
     - FIFO overflow runs of lane L
   * - 0x028 + L
     - ``CNT_ABORT[L]``
     - RO
     - 0
     - packets of lane L cut short
   * - 0x02C + L
     - ``CNT_ORPHAN[L]``
     - RO
     - 0
     - beats of lane L outside any packet
   * - 0x100 + ch
     - ``CH_BASE[ch]``
     - RO
     - 0
     - ``base`` of channel ``ch``, 0 while it is not synchronized
   * - 0x200 + ch
     - ``CH_STATE[ch]``
     - RO
     - 0
     - [0] channel synchronized

``CH_BASE`` and ``CH_STATE`` are read through the window tracker, so they return
the state after every header that the tracker took before the read. Channels at
or above ``CHANNELS`` read 0 there.

Commands
~~~~~~~~

A write to ``COMMAND`` with bit 8 set is a SKIP on the channel in bits 7:0. A write
with bit 8 clear changes nothing. The write is acknowledged after the tracker has
acted, so ``COMMAND_STATUS`` shows its outcome at the next access and reads busy
as 0.

* On a channel with seen messages, ``base`` moves to the first seen message, the
  messages passed over are added to ``CNT_SKIPPED_MSGS``, and ``base`` then moves
  on over every seen message that follows. The packets behind the gap leave after
  every packet accepted before the SKIP, in sequence.
* On a channel with nothing seen, synchronized or not, ``base`` becomes
  ``COMMAND_VALUE`` and the channel is synchronized. Nothing is counted as skipped.
  ``COMMAND_VALUE`` should be the start of a packet and, on a synchronized channel,
  at or above its ``base``, or messages can be cut or leave twice.
* The SKIP is refused (status bit 1) when the channel does not exist or when its
  ring has fewer than two free slots, that is, when it holds 31 or more entries.
  Nothing changes then. Otherwise status bit 2 is set. Both bits keep their value
  until the next SKIP.
* The ring holds the channel's in-order packets and markers until the release side
  has passed them, with the packets that leave right behind them, on towards the
  output. The packets already on their way there (up to 16, section Output) and
  packets chained behind a full ring are not in it. A marker leaves the ring as
  soon as the release side reaches it, because nothing leaves for it. With
  ``dec_ready`` held low, a SKIP is therefore refused from 47 queued in-order
  packets of one or two beats, 42 of three or four beats, 40 of eight beats and 38
  of 24 beats.

Loss record
~~~~~~~~~~~

When the store takes the end of a truncated packet, ``n`` is added to
``CNT_LOST_MSGS`` and ``LOSS_CHANNEL`` and ``LOSS_SEQ`` take its channel and
``seq``, with the valid bit set. This can come before or after the packet
leaves. Its messages are lost even if another copy arrives later.

Resets
------

The resets, their minimum lengths and what each does alone are in the
Specification, section Resets. At the ports:

* Every reset is asserted asynchronously. A domain leaves reset on the third or
  fourth rising edge of its clock after its input rises.
* During a core reset ``dec_valid`` is low, no lane takes beats and the register
  port does not acknowledge. A packet in progress at the output stops without
  ``dec_eop``.
* After a core reset the block initializes its store, which is ready on the
  eighth or ninth rising edge of ``core_clk`` after ``core_rst_n`` rises. A lane
  takes beats from the fourth rising edge of ``laneN_clk`` after that and ignores
  beats before the third. An access overlaps the core reset when ``mgmt_ack`` has
  not risen by the time ``core_rst_n`` falls. It is carried out once the store
  is ready and acknowledged then, and ``mgmt_rdata`` may change before that
  acknowledge.
* A lane takes beats from the fourth rising edge of ``laneN_clk`` after
  ``laneN_rst_n`` rises and ignores beats before the third. Beats of a packet
  whose start beat was ignored count as orphans.
* A lane reset cuts every packet of the lane whose end the store has not taken.
  The store takes an end after the FIFO crossing and, for a short packet under
  load, after the packet's verdict, so a packet whose end beat passed the pins
  shortly before the reset may leave whole or cut. Either outcome is correct.
* The reset drops every beat still in the lane FIFO, and a packet in progress is
  cut after the last beat that had crossed it. A packet cut by a start beat or a
  193rd beat shortly before the reset can therefore leave with fewer beats than the
  lane had taken before that cut. A packet whose start beat is still in the FIFO is
  dropped without a count in ``CNT_ABORT``, and any of its beats that the lane
  takes after the reset count as orphans.
* The lane's reader sees a lane reset on the third or fourth rising edge of
  ``core_clk`` after ``laneN_rst_n`` falls, and reads the lane's FIFO again from
  the third rising edge after the FIFO's read side leaves reset (release 1.5;
  release 1.4's reader took both at the first edge). The beats that the lane takes meanwhile wait in the FIFO, so the
  rule above on when a lane takes beats is unchanged. The cut of a packet in
  progress comes those cycles later, and a packet near the reset may leave whole
  or cut, as above.
* ``mgmt_req`` must be low during a management reset. The port takes a request
  from the fourth rising edge of ``mgmt_clk`` after ``mgmt_rst_n`` rises. An
  access that the core has already started when the management reset comes is
  finished there without an acknowledge, so a write can still take effect.
  ``mgmt_rdata`` reads 0 from a management reset until the next acknowledge,
  unless a core reset withdraws an acknowledge first.

In ``shift`` the reset synchronizers hold every domain out of reset.

Scan mode
---------

While ``scan_mode`` is high, every domain runs on ``scan_clk`` and the reset
synchronizers hold every domain out of reset, whatever the reset pins say. The
flops behind the outputs are scan flops, so ``dec_valid``, ``dec_data`` and the
other ``dec_*`` outputs, ``mgmt_ack``, ``mgmt_rdata`` and ``scan_out`` carry scan
data with no functional meaning. With ``scan_en`` high they change on every
``scan_clk`` edge as the chains shift. No functional rule of this document holds
in that window:

* ``dec_valid`` may rise, and words may change while ``dec_ready`` is low.
* ``mgmt_ack`` may rise without a request, and ``mgmt_rdata`` may take any value,
  including after a management reset.
* The lanes have no backpressure, so no input rule changes. Beats on the lanes
  are shifted over, not taken.

The chip must hold the decoder and the register master off the ports for the
whole window. When ``scan_mode`` falls, the state is whatever the chains left,
so every domain must be reset before functional use. The rules of section
Resets, ``mgmt_rdata`` reading 0 until the next acknowledge among them, hold
from the release of those resets. ``scan_en`` must be low whenever
``scan_mode`` is low, because it opens every clock gate.

The testbench judges no output while ``scan_mode`` is high and restarts every
port check with the settle count of a reset once it falls. The RTL's assertions
are off while ``scan_mode`` is high and until the core is reset after it. One case is the
exception: in the resets run the bench enters scan mode from a known state and
keeps ``scan_en`` low, so the block captures on ``scan_clk`` as it would in
``func``, and checks that packets still cross every lane with the reset pins
low. That checks the capture paths of the design and is not a port rule.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - copies of one packet on two lanes at once
     - At most one is accepted and the others are duplicates. Which lane wins is
       free, and ``dec_lane`` shows it.
   * - headers of one channel on several lanes
     - Order at the tracker is free. Each header's verdict follows from the window
       left by the one before it.
   * - SKIP and a header of the same channel
     - Order is free. If the SKIP goes first, a filler for the skipped gap becomes a
       duplicate or partial and is dropped. If the header goes first, the SKIP acts
       on the window that it left.
   * - ``CH_BASE`` or ``CH_STATE`` read and a header of the same channel
     - Order is free, and the read shows the window before or after the header.
   * - counter read and its increment in one cycle
     - The read returns either value, and the increment is kept.
   * - two truncations close together
     - ``LOSS_CHANNEL`` and ``LOSS_SEQ`` hold the later one. Two reads may straddle
       an update, so software reads ``LOSS_SEQ`` again to confirm.
   * - abort of an early packet and the filler of its gap
     - Order is free. If the filler goes first, the early packet leaves truncated
       and its messages are counted lost. Otherwise it is discarded, ``base`` stops
       at its start, and another copy can fill it.
   * - abort while the header's verdict is outstanding
     - The abort takes effect when the verdict arrives, as for an accepted,
       early or dropped packet.
   * - unmark of a cut early packet and a later header of the same lane
     - The unmark reaches the tracker first, because a lane sends no further
       header while its cut early packet waits for the unmark. A later copy of the
       cut packet is therefore judged on the window that the unmark left.
   * - discards of cut early packets on two lanes close together
     - Both are discarded, and neither lane's next packet waits for the other
       lane's blocks to be freed. The blocks return to ``FREE_BLOCKS`` as they
       are freed, those of the earlier end first.
   * - write to ``TIMEOUT`` during a lane stall
     - Order is free. The stall is counted from its start whatever ``TIMEOUT``
       holds, also while it is 0. The packet is cut in the first stall cycle whose
       count has reached the value in force, so a new value below the cycles
       already counted cuts it at once.
   * - heads of two channels ready at once
     - The head accepted first leaves first, outside the two cases of section
       Output. Stamps are never equal.
   * - ``dec_ready`` held low
     - Nothing is lost while the buffer has room. In-order packets then wait in
       their rings and chains, and new packets are refused for space and counted.
   * - output word and ``dec_ready`` in one cycle
     - The word is taken on that edge, and the next word, if any, may follow on the
       next edge.
