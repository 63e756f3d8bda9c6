AMARYLLIS-ARB specification
===========================

AMARYLLIS-ARB merges the four sequenced market-data feeds that reach the gateway
chip from the quad 25G receive block: the A line, the B line, the retransmission
feed and the snapshot feed. It keeps the first copy of every message, puts each
channel's packets back in sequence order and hands one merged stream to the
message decoder. The block is one flat module, ``amaryllis_arb``, in ASAP7 at
850 MHz, with seven SRAM macros. The receive block sits on its west side and the
decoder on its east side.

The sizing parameter is the channel count ``CHANNELS``, which is 48. The range
allowed was 48 to 64, and the first synthesis chose the low end (section Size).
Throughput does not depend on it. Everything seen at the ports and registers,
including the verdict rules and their counters, is in the Interface document.
This document covers how the block is built.

Packets and sequence rules
--------------------------

A packet is 1 to 192 beats of 64 bits. Its first beat (the header) names the
channel, the 32-bit sequence number of its first message and its message count
``n``, so it carries messages ``[seq, seq+n)``. The A and B lines carry the same
packets. The replay feeds (retransmission and snapshot) resend whole original
packets with the same sequence and count, so every copy of a packet has the same
boundaries. We treat the four lanes alike, except that only the A and B lines can
synchronize a channel, and we record the source lane of every packet.

Each channel has a window word: ``base``, the next message expected, and a
224-bit map of the messages already seen in ``[base, base+224)``. Bit 0 of the map
is ``base`` itself and is always clear.

* A packet with ``seq == base`` is in order. It sets its bits and ``base`` moves
  over them and over every further message already seen (find-first-missing), so
  one header can release a whole run of early packets.
* A packet inside the window that overlaps no seen message is early. It is
  buffered and its bits are set.
* A packet wholly below ``base`` or wholly on seen bits is a duplicate and is
  dropped. Partial overlaps, heartbeats (``n = 0``), counts above 224, early
  packets that end beyond ``base+224`` and unknown channels are dropped and
  counted by kind. A well-formed packet has ``n <= 224``, because 192 beats cannot
  hold more messages.
* A dropped packet marks nothing, so a later copy can still fill its messages.
* An in-order or early packet is refused for space (and counted) when the buffer
  reserve of the section Buffer, slots and release order does not allow it.

After a core reset every channel is unsynchronized. Its first well-formed packet
from the A or B line (lanes 0 and 1) synchronizes it: ``base`` becomes
``seq + n``, the map is cleared and the packet leaves in order. Replay packets on
an unsynchronized channel are dropped. Messages below the synchronizing packet
are never delivered. Software can also synchronize a channel, or move it past a
gap that nobody will fill, with the SKIP command (Interface, section Commands).
A SKIP on a window with seen messages moves ``base`` to the first seen message,
counts the messages passed over as skipped and then runs find-first-missing. On
an empty window it sets ``base`` to ``COMMAND_VALUE``, counts nothing as skipped
and marks the channel synchronized.

Output order per channel is strictly by sequence, each message at most once.
Order between channels is by oldest head arrival, outside the short windows of
section Order between channels. The block is lossless while
every channel's packets fit the window, the early table and the buffer, and while
the lanes send packets of four beats or more (section Latency and throughput).

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Clock
     - Function
   * - lane receiver (x4)
     - laneN
     - 73 capture flops at the pins, the write side of a 16 x 72-bit asynchronous
       FIFO with a clock gate per entry, Gray write pointer
   * - lane reader (x4)
     - core
     - FIFO read side, beat register, header requests, frame counter check,
       128-bit lines of accepted packets, aborts and the stall timeout
   * - window tracker
     - core
     - one request every two cycles from the four readers and the register block,
       read-modify-write of the window RAM with forwarding, verdicts
   * - free list
     - core
     - free block map, allocation queue, block reservations, the free-list RAM
       and its port
   * - buffer writer
     - core
     - one line write per bank and cycle into four 256 x 128 banks, block links,
       packet records, two in-flight records per lane
   * - slot manager
     - core
     - per-channel descriptor rings with a head cache, chain table, early table
       and its search, arrival stamps, prefetch of the next ring entries of one
       channel
   * - release heap
     - core
     - ordered list of channels whose head packet can leave, by stamp
   * - release engine
     - core
     - selection of the next ring head, sequencer over ring entries, their runs
       and chains, packet record fetch
   * - release reader and output packer
     - core
     - up to four line reads per cycle from one block into a pool of seven lines,
       two 64-bit output segments, skid buffer
   * - register port
     - mgmt and core
     - four-phase handshake across the clocks, configuration, commands, counters

Intake works per lane at beat granularity, so four full lanes are taken in at any
packet length of four beats or more. Only the headers share a unit, the window
tracker, and the lines of a dropped packet do not reach the buffer. A reader takes
each beat from its FIFO into a beat register, and registers a header's request in
the next cycle, so a header reaches the tracker two cycles after the FIFO offers
it. The reader may request the next header while the lines of its previous packet
are still going to the store. It keeps one request outstanding, and it sends a
new header only while fewer than two of its accepted packets are unfinished in
the store. A packet whose end is waiting in the reader-to-store handshake counts
as unfinished, because the store keeps two in-flight records per lane and pairs a
lane's lines and ends with them, oldest first (section Protocol models,
finding 3).

Every kept packet is written to the reorder buffer. A packet accepted in order on
a channel with nothing queued leaves by cut-through when the heap is empty, the
release side is idle with no run parked, no lane is writing or holding another
accepted packet and at least ``CUT_SPACE`` (237) blocks are unreserved. Its
lines are read behind its writer, and a line still waiting in the store's lane
input register is copied from there straight into the output packer. A long
packet holds the output at lane speed until its end, and ``CUT_SPACE`` is the
room that the other lanes need meanwhile. A lane that falls behind the lane
pace has its packet cut (section Packets read behind their writer).
Otherwise the channel enters the heap when its head packet is complete, and the
packet leaves at full output rate. A channel whose next ring entry is ready when
the previous one is done keeps the output without going back through the heap,
unless an older head of another channel waits (section Release selection). Under contention the block runs
store-and-forward, and the cut-through path sets the latency figure.

Window tracker
~~~~~~~~~~~~~~

The tracker grants one of five requesters (four readers and the register block)
round-robin and works through four cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - grant, window RAM read
   * - 1
     - RAM word, or the word of the previous request forwarded when it is the
       same channel, synchronized flag, offset ``seq - base``, window checks,
       message mask, overlap test, map OR, find-first-missing over 224 bits;
       registered
   * - 2
     - space checks, ``base`` advance, map shift, verdict; registered
   * - 3
     - verdict broadcast, window RAM write-back, and the new word forwarded to a
       request in its cycle 1

The single-port RAM takes one read and one write per request, so a request may
start on any cycle that is at least two after the previous start and is not a
write-back cycle. Starts two cycles apart do not meet a write-back, so the tracker
sustains one request every two cycles. A request on the same channel that starts
two cycles after the previous one reads a stale word and takes the forwarded one
instead. This is the two-cycle loop from the registered word through
find-first-missing and the base advance.

The store's space signals and ring flags are flops that reflect every verdict
broadcast at least one cycle earlier, so the verdict in cycle 2 always sees the
reservations of the request before it. The verdict goes to all readers, the store
and the registers at once.

A SKIP for a channel at or above ``CHANNELS`` is refused by the register block
before it reaches the tracker, and the tracker would refuse it too. An
unsynchronized channel whose first packet finds no space stays unsynchronized.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 14 18 46

   * - Macro
     - Words x bits
     - Size (um)
     - Use
   * - ``fakeram7_64x256``
     - 64 x 256
     - 33.3 x 46.8
     - window word per channel
   * - ``fakeram_256x128`` (x4)
     - 256 x 128
     - 16.7 x 84.0
     - reorder buffer banks, one line each per block
   * - ``fakeram7_2048x39``
     - 2048 x 39
     - 20.3 x 166.6
     - descriptor ring, address ``{channel, slot}``
   * - ``fakeram7_256x32``
     - 256 x 32
     - 8.4 x 42.0
     - free list: block links and packet records

All four macros are single-port, with a registered read and write-through
disabled. Their timing models are abstract and typical only (218 ps clock to
output, 50 ps setup at every corner), so every SRAM path figure in this document
is an estimate.

Window word (window RAM)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0
     - ``base``
   * - 255:32
     - map, bit ``32+i`` is message ``base+i``, bit 32 always clear

The RAM is not initialized. A flop vector of ``CHANNELS`` bits in the tracker says
which channels are synchronized, and a word is used only when its flag is set.

Free-list word and packet record (free-list RAM)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each block owns one word. Bits 7:0 hold the link to the next block of the packet,
written when the writer opens that block. The free list also writes the link of
the last block of a discard walk when it joins another discard to it (section
Blocks). The word of a packet's head block also holds the packet record,
written once when the writer takes the packet's end:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 7:0
     - ``link``, second block of the packet (the head block itself for a packet
       of one block)
   * - 14:8
     - ``lines``, 128-bit lines written, 1 to 96
   * - 15
     - ``last_two``, the last line holds two beats
   * - 18:16
     - ``empty``, unused bytes of the last beat
   * - 19
     - ``error``, the packet was truncated
   * - 21:20
     - ``lane``, source lane
   * - 27:22
     - ``run``, early table entry of the first run member
   * - 28
     - ``run`` valid
   * - 31:29
     - zero

The record holds no message count, because only run members need one and the
early table keeps it. A packet still being written has no record yet. The release
side then takes the same fields from the writer's in-flight record, or from the end
event in the cycle the writer takes the end.

Descriptor word (descriptor RAM)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 6:0
     - ``run``, valid bit 6 and early table entry 5:0 of the first run member
   * - 14:7
     - ``head_block``
   * - 26:15
     - ``stamp``, arrival stamp
   * - 27
     - ``marker``, entry from a SKIP with no packet
   * - 38:28
     - zero

Tables in flops
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Table
     - Entries
     - Entry
   * - free block map
     - 256
     - one bit a block, with a four-block allocation queue
   * - early table
     - 64
     - ``valid``, channel, ``start[15:0]``, ``head_block[7:0]``, ``count[7:0]``
   * - next-packet table
     - 256
     - ``next_valid``, ``next_head[7:0]``, indexed by head block
   * - ring state
     - per channel
     - head slot, count (0 to 32, including the entry under release), chain tail
       block, refill flag
   * - head cache
     - per channel
     - the ring head's ``marker``, ``head_block`` and ``run``, and the waiting mark
   * - prefetch queue
     - 2
     - descriptor word of a ring entry behind the head of the prefetch channel
   * - in-flight records
     - 2 per lane
     - channel, queue kind, head block, stamp, second block, block being filled,
       blocks and lines written, flags of the newest line, run, ``seq``, ``n``
   * - park entries
     - 1 per lane
     - ``used``, ``ended``, channel, selected early entry, saved chain head and
       its valid bit, parked at a chained packet

Free blocks are not chained through the RAM. A search moves one free block a cycle
from the map into the allocation queue, taken from the half of the map that the
block now entering the queue is not in, so the search never sees a stale bit.
Verdicts take head blocks and the writer takes further blocks from the queue, so
neither taking nor freeing a block costs a RAM access. A single-block packet
costs the RAM one record write and one record read.

Buffer, slots and release order
-------------------------------

Blocks
~~~~~~

A block is one address in all four banks, so it holds four 128-bit lines
(64 bytes), and the buffer has 256 blocks. A packet of ``b`` beats takes
``ceil(b/2)`` lines. Line ``i`` of a packet goes to bank ``(i + head_block) mod 4``
at the address of the packet's ``i/4``-th block, so every bank shares the load.
Each bank takes one line a cycle, chosen round-robin among the lanes whose next
line falls in it, so up to four lines are written per cycle. Only one of them may
open a new block, because the free list hands out one block and the free-list RAM
takes one link a cycle. Writes win over release reads on a bank.

Every accepted packet reserves 24 blocks (a 192-beat packet) at its verdict. Once
the reader holds the last beat of the oldest packet that its lane still writes, at
most three of that packet's lines are on their way to the banks, and they can open
at most one more block. From then on the
packet is counted by its blocks in use plus one, and by its blocks in use once its
last line is written. The writer reports the rest of the reservation to the free
list as known unused (``known_unused``), and it returns for good when the store
takes the end. The tracker accepts an in-order packet only while at least 24 free
blocks are unreserved. It accepts an early packet only if, in addition, the blocks
held or reserved by early packets plus 24 stay within 48 and the early table has a
free entry. A packet is counted at 24 blocks for as long as its length is unknown.
A packet that is marked seen is therefore never cut for lack of space, whatever the
output does.

Early packets therefore hold at most 48 blocks, and 208 remain for in-order
packets and gap fillers. We size this reserve for four full lanes of 192-beat
packets, where the block runs store-and-forward. A lane completes such a packet
every 491.5 ns (418 core cycles), and the output takes four of them in 384 cycles
plus the few cycles between packets. A lane's complete packet has then left before
the same lane completes its next one, and an in-order verdict meets at most:

* one open packet on each of the other three lanes, 24 blocks each (72),
* the last complete packet of each lane waiting for the output (96),
* the spare block of each closed packet still being written (4),
* short packets such as gap fillers waiting among them, a block each.

With 48 early blocks that leaves 36 free blocks. The verdict finds its 24 while up
to 12 blocks of short packets or output lag wait. One closed packet per lane
must be counted by its real size for this to hold. A gap filler that has just
ended would otherwise keep its 24 blocks beside its lane's next header, and the
count would reach 264.

A run released by a filler does not raise the sum, because its blocks stay in
the early share until they are read. While a run leaves, its blocks are freed at
one every four cycles, faster than four lanes complete blocks of 192-beat packets
(one every 4.35 cycles). Shorter in-order packets take more blocks per line, but
then no lane has a 24-block complete packet waiting. A run of 48 blocks takes 192
cycles, during which four lanes of four-beat packets complete at most 88 one-block
packets, and 88 blocks beside four open packets (96) stay well inside the reserve.

The count assumes that the output keeps up: ``dec_ready`` is high, and no packet
holds the output for longer than it takes at one word a cycle. A packet read behind
its writer can hold it longer, up to the hold bound of section Packets read behind
their writer, which also gives the blocks used meanwhile. Every four cycles of
output lag leave one more block of 192-beat packets waiting, and the 12 spare
blocks cover about 48 cycles of lag. A longer stall lets complete packets pile up, and
in-order packets are then refused for space and counted (Interface, section
Verdicts).

A block is freed once its lines have been read and its packet has ended at the
writer. In cut-through the last line can leave before the writer's end arrives,
so the head block of a packet read behind its writer is held until that end
(finding 5). The blocks of a discarded packet are freed by a walker that follows
its links through the free-list RAM, one block a read. The walker's reads come
after every other read of that RAM, so a walk can take many cycles under load.
A discard that ends while the walker is busy is therefore joined to the
walk instead of waiting for it. The free list writes the new packet's head
block into the link of the walk's last block, which the walker has not read
yet, and the walk then ends at the new packet's last block. The RAM is free for
that write, because a discard writes no record in its end cycle. A discard that
ends in the cycle in which the walker frees its last block starts a new walk.
The blocks of a discarded packet count as held, and as early share, until the
walker frees them, so a walk covers at most 48 blocks.

Packets read behind their writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet that cuts through, or a run member that is still being written, is read
while its lane sends it and holds the output until its end. A lane that stalls,
slows down or loses its clock would then hold back every other lane until the
buffer fills, and the stall timeout does not prevent it. Its default of 4096
cycles is far too long, and a lane that keeps each gap under ``TIMEOUT`` is
never timed out at all.

The line reader therefore times the lane it waits on. ``hold_count`` counts core
cycles from the take of the packet and starts again when a packet of that lane
ends at the writer. The lane lags when the count exceeds 4.5 cycles for each
line that the writer has taken of the lane's current packet, plus ``HOLD_SLACK``
(32). The line reader then raises ``hold_cut`` for the lane, and the lane reader
cuts the packet it is in through the stall timeout's path. It takes the flag
only while no earlier packet of the lane still owes its end, because the flag
names a lane and not a packet. The flag is computed from the state after the
cycle's end event, so it is already low in the cycle after that end. The whole
path runs on the core clock, so it also acts on a lane whose clock has stopped.

The pace and the slack are set as follows:

* A lane that sends back to back writes a line every two lane cycles, which is
  4.35 core cycles. Taking 4.5 leaves 3% for the lane and core clocks.
* The slack covers the time from the take to the first line written and the
  bank write arbitration at four full lanes.
* A lane that stops after ``k`` beats is cut at most ``2.25 k + 32`` cycles after
  the take. The cut line and the end reach the output about ten cycles later.

A run member that was partly written before the take is given the lines it
already has, so its lane may stall for up to 4.5 cycles a line before the cut.

A lane that keeps the pace is never cut, whatever the buffer holds. What the
other lanes bring during its hold is covered instead by the last condition for
cut-through in section Units and pipeline, that at least ``CUT_SPACE`` blocks
are unreserved. Early packets that wait for their filler hold blocks that the
other conditions do not see. When they hold more than the 19 blocks that the
count below leaves, a packet accepted in order is stored and leaves after its
end, and the output serves the complete packets of the other channels
meanwhile.

We size the rule for three full lanes of four-beat packets beside the held
packet, which is the worst case because such packets take one block per four
beats:

* A 192-beat packet that keeps the pace holds the output for at most
  96 x 4.5 + 32 = 464 core cycles from its take, which comes about 5 cycles after
  the edge that takes its header.
* Each of the three lanes begins a packet every 8.7 core cycles, so during the
  hold they complete at most 162 one-block packets.
* Each of the three lanes holds one open reservation of 24 blocks (72).
* The held packet frees each block once it has been read, except its head block,
  which is held until its end. At the end of the hold it keeps at most three
  blocks.

That is 3 + 162 + 72 = 237 blocks, which is ``CUT_SPACE``. The other 19 of the
256 blocks are left to early packets that wait for their filler, so that a
gap waiting for the other line or a replay does not make the in-order packets
of other channels store-and-forward. With two early packets holding the
early share (48 blocks), the same packet at lane rate holds the output for
about 418 cycles, in which the three lanes complete 144 one-block packets, so
reading it behind its writer would need about 48 + 3 + 72 + 144 = 267 blocks.
No threshold on ``FREE_BLOCKS`` while the packet is read can make that case
lossless, so the packet is stored instead. With ``dec_ready`` low the buffer
fills at the lanes' rate whether or not a packet cuts through (Interface,
section Where requests meet).

A run member or chained packet can still be being written when the sequencer
reaches it. The same count applies, with its own reservation already taken, so
the sequencer reads it behind its writer only while ``FREE_BLOCKS`` is at least
``CUT_SPACE`` - 24 (213). Otherwise it parks the run in the park entry of the
packet's lane (section Tables in flops), whatever other lanes have parked, goes
back to idle and serves the heads of other channels. The parked channel's ring
entry is not finished, so the channel stays out of the heap and its order
holds. The next end event of that lane marks the entry ended. Whenever the
sequencer is idle it resumes an ended entry, lowest lane first, ahead of any
new head, and the packet is then read from the buffer at full rate. While a run
is parked the release side is not idle, so no packet cuts through. Every lane
can have a run parked at once, and no packet is read behind its writer with
less room than the count above.

One entry a lane is enough, because a parked packet is always the packet that
its lane is writing, and its end is therefore the lane's next end event. Below
213 blocks, a packet that still waits behind its lane's current packet (the
writer's ``waiting`` record) is held instead. The sequencer stays in its state,
pushes no token and parks nothing until the lane's current packet ends and the
held packet becomes current (``hold_run``, ``hold_chain``). The hold lasts a
few cycles, because a lane's next packet is judged only after the end beat of
its current packet has left the lane FIFO, so only the last lines and the end
of that packet remain to be written. A lane's ended entry is taken up at the
next idle cycle. If the sequencer stays busy in runs and chains until it parks
the same lane's next packet, it swaps (``park_swap``): the new packet takes the
entry and the sequencer goes on at once with the ended run. Two assertions
check this in simulation. One fires on a park into an entry that has not ended
("second park on a lane"), the other on a discard on a lane whose entry has not
ended ("parked packet discarded").

The testbench's ``reorder`` run checks the parked run with a 192-beat run member
beside three full lanes of four-beat packets and another early packet holding
blocks, at lane rate and at the pace bound, and with two runs that meet members
still being written at the same time. It also parks a second run while a
chained packet's channel waits. Another early packet holds 24 blocks, and late
in a chained 192-beat packet whose channel waits for its end, a 192-beat early
packet of a third channel and its filler arrive. Three lanes then send
four-beat packets back to back. The early packet is sent back to back in one
trial and at the lane pace in the other. Every packet must leave once and
whole, in channel order, with nothing refused.

The testbench's ``sustained`` run checks the rule with a 192-beat packet beside
three full lanes of four-beat packets, once with the block idle, once with
``dec_ready`` low for 250 core cycles and once with the early share held. In
each trial the packet must leave whole and nothing may be refused.

Ring and chains
~~~~~~~~~~~~~~~

Each channel owns 32 descriptor slots that form one ring of in-order packets.
Release order is ring order. An entry is written to its slot the cycle after its
verdict, unless the ring was empty, in which case it goes straight into the
channel's head cache. The head cache holds each channel's ring head in flops. When
the ring advances, the cache is refilled from the descriptor RAM in a cycle
without a descriptor write, unless the new head came from the prefetch queue of
section Prefetch of the next ring entries. Early packets take no descriptor slot.

A head that enters the cache while its packet is still being written is marked
as waiting (``cache_writing``), and its channel joins the heap when the writer
takes the end of a ring packet with that channel and head block. Only a waiting
head matches an end. The mark clears at that end and at the ring advance. A
released head stays in the cache until its run and chain have been sequenced,
and by then its blocks may be freed and handed to a later packet of the same
channel, so the head block alone does not name the cached packet.

When a channel's ring is full, further in-order packets of that channel are
chained behind the last packet accepted, through the next-packet table, and the
channel's chain tail register moves to the new packet. Only buffer space then
limits a channel. The ring count includes the entry under release, so with 32
slots the last ring entry is not the one under release, and no chain link is
written to a packet that is leaving.

Early table and runs
~~~~~~~~~~~~~~~~~~~~

Early packets wait in the shared 64-entry early table. A run is found by exact
match on channel and the low 16 bits of the start. When an in-order packet or a
marker is queued, the cycle after its verdict, the slot manager searches the table
for an entry of its channel that starts where the packet ends (``seq + n``) or at
the marker's target. A hit is stored with the entry as its run: in the descriptor
or head cache for a ring entry, and in the in-flight record and then the packet
record for a chained packet.

At release, the sequencer takes a ring entry, pushes its packet, then releases
its run. It takes the first member by its table index, removes the entry, and
searches the table for the member's end (start plus count). Each hit is the next
member. On a miss it follows the chain: a chained packet leaves next, then its own
run, and so on to the end of the chain. Then the ring advances.

The search at queueing time gives the same packets as a search at release time,
because the table cannot change at the key in between. At the verdict of a queued
packet ``P``, ``base`` has moved to some ``B`` at or above the end of ``P``.
Messages in ``[end of P, B)`` were seen, so they lie in early packets that are
already in the table, and those stay there until they are released (an abort
leaves them in place and truncates them). If ``B`` is the end of ``P``, no entry
can start there, and any later packet that does is in order and goes to the ring.
The same holds for each member's end. Sixteen bits suffice, because every message
of a channel between the oldest unreleased packet and ``base`` lies in a buffered
packet, and 256 x 224 + 224 < 65,536.

The chain links of the entry under release are final when the entry becomes the
head. A chain grows only behind the last ring entry while the ring is full, and
that entry is not the head. The sequencer reads a packet's link from the
next-packet table once, when that packet starts to leave, and clears it.

Markers
~~~~~~~

A SKIP enqueues a marker in the channel's ring. Its target is the first seen
message after the skipped gap, or ``COMMAND_VALUE`` on an empty window, and its
run is searched at that target. When the marker reaches release, nothing leaves
for the marker itself, and its run follows, so the early packets behind the
skipped gap leave in order. A SKIP is refused while the ring holds 31 or more
entries, so two slots are always free for it. A marker must not be the last
entry of a full ring, because the next in-order packet would chain behind the
last packet, which is ahead of the marker and may already have left (finding 1).
The store sends this condition to the tracker as a ring-full flag per channel.

Stamps and the heap
~~~~~~~~~~~~~~~~~~~

The arrival stamp is the count of accepted packets modulo 4096, taken at the
verdict. Two stamps ``a`` and ``b`` are compared modulo 4096: ``a`` is older
when ``(a - b) mod 4096 >= 2048``. The order is exact while the heads it compares
were accepted within 2047 packets of each other. A stalled output cannot break
this, because no more than 256 packets fit the buffer. Only a head that waits for
its own lane longer than about 2,000 accepted packets (a lane stall close to the
timeout) can lose its place, and then only against other channels.

The heap is an ordered list of up to ``CHANNELS`` entries rather than a tree. In
a pipelined tree the root lags the leaves by a cycle a level, so a channel just
taken would show again at the root. A channel whose ring head becomes releasable
joins a six-entry arrival queue (at most two arrive in a cycle). One arrival a
cycle is compared with every list entry and is placed in the next cycle, behind
the entries that are not younger. The front of the list is popped in the same
cycle if the engine takes it. The slot manager holds back new heads while the
arrival queue has fewer than three free places.

An arrival that finds the queue empty goes straight to the compare stage, and
the front is not popped in a cycle in which the entry being placed would go
ahead of it. The heap also offers the engine the stamp of its oldest visible
head (``order_stamp``): the entry in the place stage if it goes ahead of the
front or the list is empty, and otherwise the front.

Release selection
~~~~~~~~~~~~~~~~~

The engine takes a new ring head into its held register, and from there into
the sequencer, only at two points:

* when the sequencer is idle and the held register is empty, and
* in the cycle in which the sequencer finishes a ring entry, that is, the cycle
  of its ring advance after the packet, its run and its chain have been queued.

At a finish the engine chooses, in this order:

1. Keep the channel. The next ring entry of the channel is taken from the
   prefetch queue (below) if it is there, it is a marker or a complete packet,
   and its stamp is not younger than ``order_stamp`` (or the heap holds no
   visible head). The held register must be free in that cycle.
2. Pop the heap's front.
3. Take a head that became releasable in this cycle while the heap is empty
   (the heap bypass).

If the channel is not kept, it leaves the engine and its next head goes through
the heap as any other channel's head does. Chained packets and run members leave
right behind their ring entry and do not count as selections.

The held register is not loaded while the sequencer works through a run or a
chain, so no head is chosen before the next head of the channel in the
sequencer is known. A finish and the take of a head without run or chain fall
in the same cycle, so one channel can keep the sequencer for one ring entry a
cycle while the prefetch keeps up, and the output, not the sequencer, then sets
the rate.

The heap bypass stays for a channel whose next head was not ready when it was
released: through the heap a busy channel would get only one ring entry every
eight cycles. Two heads at once both go through the heap to keep their order.

Prefetch of the next ring entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot manager keeps a prefetch queue of two descriptor words for one channel,
the prefetch channel. It becomes the channel of every head that the engine takes
from the heap or the bypass. A new channel clears the queue, and the same channel
again leaves it as it is. The queue always holds the ring entries right behind
the channel's ring head, in ring order, so the first is the entry that becomes the
head at the next ring advance.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register
     - Content
   * - ``follow_channel``
     - the prefetch channel, channel 0 after a core reset
   * - ``follow_entry[0:1]``
     - descriptor words (``marker``, ``stamp``, ``head_block``, ``run``)
   * - ``follow_count``
     - words held, 0 to 2
   * - ``follow_landing``
     - a prefetch read was issued last cycle and its word lands now

A prefetch read is issued in a cycle with no descriptor write, while
``follow_count + follow_landing`` is below 2, for the slot
``ring_head + a + 1 + follow_count + follow_landing`` of the prefetch channel,
where ``a`` is 1 while that channel's last ring advance has not yet reached
its ring state and 0 otherwise. The read is made only if
``a + 1 + follow_count + follow_landing`` is below the channel's ring count, so
the slot holds an entry, and that entry was written at least a cycle earlier,
because its own write held the port in the cycle after its verdict. An entry
that goes straight into the head cache is the ring head and is never a prefetch
target. Slots wrap modulo 32. The port serves, in order, the entry write, a head
cache refill and the prefetch read, so a prefetch read uses only a cycle in
which no refill can be made. The landed word is appended to the queue in the
cycle after the read.

The queue is cleared when the prefetch channel changes, at a release with no
word, and at a release with a word that cannot go into the head cache. A clear
wins over everything else in its cycle: the word landing in that cycle is
dropped, and so is the word of a read issued in that cycle. A release with no
word comes only when the ring holds no further entry or while the heap is not
empty (see below), and a read issued then addresses the new ring head, which
the refill reads.

A prefetched entry is ready when it is a marker or when no lane has its packet
in flight: no lane's write progress or waiting line has its head block, except a
lane whose end the writer takes in this cycle. The test is made in the cycle of
the finish, on the queue's first word.

A finish of the prefetch channel is held back (``follow_wait``) while the queue
is empty and either a word lands in that cycle, or the heap is empty (nothing in
its list, its place and compare stages or its arrival queue) and the ring holds
an entry behind the head that is still to be read. The word is then tested once
it has landed instead of being dropped by a release and read back.

* Without the hold for a landing word, a channel that was kept on every cycle
  would drain its queue and fall back to the read back about once in three
  packets.
* Without the hold for a read, a head taken from the heap or the bypass is
  finished in the cycle it is taken, before any word of its successor can land,
  and is released with no word. The successor then comes back by a refill and
  the bypass and is released the same way, at four to five cycles an entry.
  One channel on four full lanes brings a packet every 2.18 cycles, so it would
  never be kept again and its ring and the buffer would fill.

The hold for a read is left out while the heap is not empty, because the channel
is then seldom kept against an older head, and every selection would wait up to
three cycles for a word that goes unused.

At the finish of a ring entry of the prefetch channel, the queue does this:

* **Kept.** The first word goes to the engine's held register and the queue
  moves up one word. The ring advance, registered in the next cycle, then clears
  the head cache entry of the channel and requests no refill, since the new head
  is already in the engine. If the kept entry finishes in that next cycle and is
  released with a word, the fill of the head cache wins over the clear, because
  it carries the newer head.
* **Released with a word.** The first word goes into the head cache in the same
  cycle, and if it is ready it joins the heap as a new head with its stamp. The
  queue moves up one word, and the ring advance requests no refill. This is not
  done in a cycle with another head cache fill (a new entry that becomes the
  head at once, or a refill landing) or while the heap's arrival queue has fewer
  than three free places. The queue is then cleared instead.
* **Released with no word.** The queue is cleared. The ring advance requests a
  refill from the RAM as before.

A finish of a channel that is not the prefetch channel leaves the queue alone,
and its ring advance requests a refill as before. A core reset clears the queue.

Special cases:

* **Run or chain behind the entry.** The finish comes after the last run member
  or chained packet has been queued. The prefetch goes on meanwhile, and the keep
  test is made at the finish against the heap as it stands then.
* **Output stalled** (``dec_ready`` low, also in mid-packet). The token queue
  fills and the sequencer takes no new entry, so no finish happens. The held
  register keeps the head chosen at the last finish before the stall, and that
  head is taken first when the output moves again. The prefetch queue keeps its
  words, and readiness and ``order_stamp`` are tested at the first finish after
  that.
* **Truncated packet.** A packet aborted by a lane reset, a timeout, the hold
  bound, a start beat or a 193rd beat stays a ring entry. It becomes ready when the writer takes
  its end and leaves truncated as in section Aborts. The prefetched word does
  not change, because only the packet's lines and record do.
* **Unmark.** An unmarked packet is an early packet, which has no ring entry,
  so it never reaches the queue. A run member removed from the early table is
  missed by the run lookup at release, as before.
* **Lane reset.** Aborted packets end at the writer and become ready. Nothing
  in the queue is cleared.
* **Core reset.** The queue, the held register and the sequencer clear with
  every other core register.
* **Marker.** A marker is always ready, so it can be kept like a packet. Nothing
  leaves for it, and its run follows it.
* **Ring wrap and a full ring.** Slot numbers wrap modulo 32. A ring slot is not
  written again before the ring head has passed it, so a prefetched word cannot
  go stale. A chain hangs from the last ring entry of a full ring, never from the
  first two behind the head, so the chain link of a kept entry is final when it
  is taken.
* **Cut-through.** A packet that cuts through is a ring entry, so its finish is
  a selection point like any other. Entries queued behind it can be prefetched
  if its channel is the prefetch channel, and its next entry can then be kept.

Order between channels
~~~~~~~~~~~~~~~~~~~~~~

Every selection takes the oldest head among the heads that are visible to it:
the heap's list, its place stage, and at a finish the next head of the channel
that finishes. A head that is releasable but not yet visible can be passed by a
younger head of another channel. This happens only in these cases:

* **Arrival path.** A head becomes visible in the place stage two cycles after
  its arrival event (the head cache fill, the writer's end, or a release with a
  word), plus one cycle for each arrival queued ahead of it, at most six.
  Selections in those cycles do not see it.
* **Read back.** A channel released with no word in its prefetch queue, or whose
  released word could not go into the head cache, joins the heap only when its
  next head has been read back from the RAM. The refill is requested in the
  cycle after the finish, read in the cycle after that at the earliest and lands
  one cycle later, so the head's arrival event is three cycles after the finish.
  The read waits one cycle more for an entry write or for a new entry that goes
  straight into the head cache, one cycle for each pending refill of a
  lower-numbered channel, and while the heap's arrival queue has fewer than
  three free places. Prefetch reads never delay it. Then the arrival path
  follows. Verdicts come at least two cycles apart, so entry writes and direct
  entries hold the read for at most two cycles in a row, and with no other refill
  pending and room in the arrival queue the head is visible at most 13 cycles
  after the finish (3, 2 and the arrival path's 8).
* **Selected ahead.** Selection is made ahead of the output. A head that becomes
  releasable after a ring entry was selected leaves after that entry, its run
  and its chain, whatever their stamps. Between selection and the east port
  there are the held register, two tokens, three places shared by the record
  read and the packet queue, the line reader's next and current packet, and the
  packets whose lines wait in the packer's seven line slots and its output
  word. With the output stalled this path holds 16 packets of one or two beats
  besides the held register, and 7 packets of 24 beats. Behind a stalled output
  this holds for as long as the stall lasts.

Outside these windows order between channels is by oldest head arrival. In
particular, a channel that finishes a ring entry keeps the output for its next
entry only if no visible head is older, and a head in the place stage stops
both the pop and the keep.

Aborts
~~~~~~

A packet is aborted by a lane reset, by the stall timeout (the FIFO stays empty in
mid-packet for ``TIMEOUT`` core cycles), by the hold bound of section Packets read
behind their writer, by a start beat inside it or by a 193rd beat. A lane reset flushes the FIFO and so aborts every packet of that lane whose
end the store has not taken. The outcome depends on the verdict:

* An in-order packet is truncated. It leaves with the lines written, with
  ``dec_error`` on its last segment. Its messages are counted as lost, with the
  channel and sequence in ``LOSS_CHANNEL`` and ``LOSS_SEQ``, when the writer takes
  its end, which is usually before it leaves.
* An early packet goes back to the tracker as an unmark request. If ``base`` has
  not reached it, its bits are cleared and it is discarded, so another copy can
  fill its messages. If ``base`` has passed it, it is truncated as above.
* A packet that was being dropped just stops.
* An abort that comes while the header's verdict is outstanding takes effect when
  the verdict arrives. The reader holds the header line until then, so a truncated
  packet always has at least its first line.

The stall timeout counts the core cycles in which the reader is in mid-packet with
its beat register and the FIFO's read side both empty, and cuts the packet in the
``TIMEOUT`` + 1st such cycle in a row. The 20-bit count runs whatever ``TIMEOUT``
holds. A beat is written to the FIFO one lane cycle after the edge that takes it,
and the pointer synchronizer offers it to the reader from the second core edge
after that write. The reader takes it in that cycle and holds it one more in the
beat register, so the count starts two cycles after the previous beat was offered,
and the packet is cut when the next beat comes ``TIMEOUT`` + 3 cycles or more
after it. The phase moves the gap between two offers by less than a cycle either
way from the gap between their lane edges, so a gap at the pins of up to
``TIMEOUT`` + 2 core cycles never cuts and one of ``TIMEOUT`` + 3 or more always
does. A synchronizer that resolves one edge late moves each offer by a cycle,
which widens both margins to the Interface's ``TIMEOUT`` + 1 and ``TIMEOUT`` + 4.
The error line then takes the cut-through path to the east port. In simulation
the decoder takes the last segment 11.2 to 12.2 cycles after ``TIMEOUT`` from the
edge of the last beat, and a closing beat one cycle later. These times count to
the ``core_clk`` edge at which the decoder takes the word, one edge after the
edge that puts it on the pins, where the latency figure ends. The Interface adds
the late synchronizer's cycle. The testbench's ``aborts`` run dates each output
word by the edge that puts it on the pins and adds one cycle, so it checks the
Interface's bounds at the decoder's edge.

The tracker answers an unmark request on a channel that is not synchronized as
passed. This cannot happen from the ports, because only a core reset clears the
synchronized flag and it also clears the readers.

The store removes an unmarked packet's early entry on the verdict and frees its
blocks on the reader's discard. The entry must go at once, because another copy of
the packet can be accepted before the discard reaches the store (finding 2).
The writer takes a discard's end as it takes any other end, whatever the walker
is doing, and a discard that meets a busy walker is joined to its walk (section
Blocks). The lane's next packet therefore follows at once, and its FIFO does
not fill behind the discard. The testbench's ``aborts`` run checks this beside
two full lanes of four-beat packets. One lane's 192-beat early packet and,
a few lane cycles later, another lane's 48-beat early packet are both cut,
either by the next start beat or by lane resets that rise together, and the
second lane then sends a 64-beat packet and 60 four-beat packets back to back.
Every packet must leave whole and in order, with no overflow counted and
nothing refused.

A truncated packet whose written lines have all left before the abort was known
is closed by one extra beat of zeros with ``dec_eop``, ``dec_error`` and a
``dec_empty`` of 7 (finding 4). This can only happen to a packet that is read
behind its writer, in cut-through or as a run member.

A message whose accepted copy was truncated is counted lost even if another copy
arrives intact later. That copy is a duplicate by then. We chose this over
holding a second copy in standby, because an abort is a maintenance or fault event
and the loss is visible to software.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Clock (SDC name = port)
     - Frequency
     - Domain
   * - ``core_clk``
     - 850 MHz (1.176 ns)
     - everything from the FIFO read sides to the east port
   * - ``lane0_clk`` .. ``lane3_clk``
     - 390.625 MHz (2.56 ns)
     - one lane's capture flops and FIFO write side
   * - ``mgmt_clk``
     - 100 MHz
     - register port handshake
   * - ``scan_clk``
     - 100 MHz
     - every domain in scan shift

The six functional clocks are asynchronous to each other. Every crossing is one
of these:

* a Gray-pointer FIFO (lane data into the core), with two-flop synchronizers on
  both pointers;
* a four-phase request and acknowledge with held data (register port);
* a toggle synchronizer for single events (FIFO overflow);
* a reset synchronizer (resets, and ``store_ready`` into the lane clocks).

No multicycle path is planned inside a clock. Each domain root has a clock
multiplexer (``scan_mode`` selects ``scan_clk``) placed at its clock pin. Clock
gates, multiplexers and synchronizers stand behind their own wrappers
(``arb_clock_gate``, ``arb_clock_mux``, ``arb_sync``, ``arb_reset_sync``). Setup
uncertainty is 3% of each period and hold uncertainty 10 ps. Port budgets are in
the Interface document.

Core activity gate
~~~~~~~~~~~~~~~~~~

With the feeds idle every core unit gate is closed, but the core tree above
those gates still runs at 850 MHz: in run 14 it was 123 cells and 626 uW of the
1,510 uW idle power. The core clock therefore has one more gate, the activity
gate ``u_core_gate`` (an ``arb_clock_gate``), right behind the core clock
multiplexer. Everything of the core hangs below it except a small free branch.

**Free branch.** These core flops see every edge, on ``core_clock`` from the
multiplexer, because they are synchronizers or because they have no gate of their
own and change in cycles in which no unit gate is open:

* per lane, the read side of the FIFO: the write-pointer synchronizers (10
  flops), the read pointer (10), the overflow toggle synchronizer with its edge
  and event flops (4) and the read-side reset synchronizer (2), and from release
  1.5 the reader's flush synchronizer ``u_flush_sync`` (2);
* the core reset synchronizer (2) and the register-request synchronizer (2);
* the free list's space flags and free-block count (11), the output packer's slot
  ring (head, count, landed, pending, 29) and the tracker's three stage valids;
* the wake flops below.

That is 147 flops of the frozen design, the 17 wake flops, from release
1.5 the 8 flops of the four flush synchronizers and from release 1.6 the four
overflow event flops. Nothing else hangs on
``core_clock``: the window RAM gets its own gate (below).

**Gated branch.** The activity gate's output drives the clock pins of every unit
gate of the core (73) and the window RAM's new gate, and nothing else.

**Enable.** A unit gate's enable cannot be ORed into the activity gate in the same
cycle: the activity gate is clocked about 150 to 250 ps before the unit gates,
and the latest unit enables (the buffer banks' RAM gates) have only 46 ps of
slack at their own gates (run 14, slow corner). Each unit therefore gives the
activity gate a ``wake`` built from flops, plus the few free flops that reach
its enables directly:

``core_active = !core_reset_n | wake (each lane reader, tracker, store, register block)``

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Wake flops (free branch, no reset), loaded at every edge with
     - Direct terms
   * - lane reader
     - its six gate enables
     - ``fifo_valid``, ``flush_change``
   * - register block
     - its three gate enables
     - ``request_seen``, each lane's ``overflow_event``
   * - tracker
     - its three stage enables, the window RAM gate's enable, and any change of
       a stage valid at this edge
     -
   * - store
     - one flop for the engine and release reader gates, one for the free list
       (its gates and any change of its space flags), one for the writer's input
       and unit gates and one for each bank's two gates, one for the slot
       manager's gates and one for its descriptor RAM, one for the heap, and one
       for the packer (its gates and any change of its slot ring)
     -

That is 17 wake flops. A wake flop beside each late group keeps the path from
the latest enables to a local flop, and from a wake flop at the leaves to the
activity gate at the root there are about 800 ps. The change terms compare a
free flop's next state with its state. No wake flop samples a synchronizer's
first stage or an asynchronously cleared flop: a synchronizer's last stage
reaches the enables as a direct term (``fifo_valid``, ``request_seen``, the
overflow toggle, and through ``flush_change`` (below) the reader's
synchronized flush ``flush_sync``), and the core reset synchronizer's
assertion enters as ``!core_reset_n``.
``flush_change`` also holds the reader's flush flag, a gated register, which
changes only at an edge that its reader's control gate passed. The wake flops have no reset, so at the
edge at which the core leaves reset they load the reset terms of the enables and
pass the edge after. ``dec_ready`` needs no term: the packer's output and skid
gates can only open while ``u_word_gate`` was open at the edge before, so a word
held at the pins keeps the activity gate open through a stall. ``scan_en`` is the
gate's test enable, as at every other gate.

**Why no register misses an edge.** Let ``E(t)`` be the OR of all unit gate
enables before edge ``t``. A gated register gets edge ``t`` exactly when its unit
gate's latched enable is 1, and that gate now passes the edge only if the activity
gate does; so the block behaves as before if ``E(t) = 1`` implies
``core_active = 1`` before edge ``t``. If ``E(t-1) = 1``, the wake flop of that
unit holds 1 after edge ``t-1``. If ``E(t-1) = 0``, no gated register changed at
edge ``t-1``, so ``E(t)`` can differ from ``E(t-1)`` only through a free flop that
changed at edge ``t-1`` (a change term loaded its wake flop, or it is a direct
term) or through an asynchronous reset (a direct term). The free flops see every
edge as before. The function, cycle by cycle, is therefore that of the frozen
design, and no wake-up cycle enters the latency: the first edge that any unit
needs is passed. While a unit gate's latch sits behind a closed activity gate,
its clock input is low and the latch follows the enable, exactly as it does in
the low phase of a running clock. The activity gate stays open one cycle longer
than the last unit enable, which costs nothing in the idle window.

**Lane held in reset.** A feed that is down holds its ``laneN_rst_n`` low, often
through the whole overnight session, and the lane's ``fifo_flush`` (``lane_flush``
at the reader, ``flush_sync`` behind the reader's synchronizer, section Resets)
stays high all that time. The flush itself needs only a few core
edges. The FIFO read side is reset on the free branch. Of the reader registers
that the flush changes, every one except the frame reference ``frame_seen`` holds
another term of ``control_active`` high until it has settled: ``beat_valid``,
``input_state``, the abort of a packet in progress with its unmark request and
its end to the store, ``abort_event`` and ``stall_count``. The reader therefore
takes the flush into its gates only until a flag has followed it:

::

  flush_seen   <= flush_sync & !frame_seen & !beat_valid     (reader control clock)
  flush_change  = flush_sync ^ flush_seen

``flush_change`` takes the place of the flush in ``control_active`` and as the
reader's direct wake term. ``flush_sync`` stays everywhere else, so a packet in
progress is aborted as in section Aborts, and the tracker and the store see the
same requests and ends as before.

* **Assertion.** ``fifo_flush`` rises asynchronously with the pin. The reader's
  synchronizer, on the free branch, takes it at edges 1 and 2, and then
  ``flush_change`` rises and both the reader's control gate and the activity
  gate pass edge 3. ``frame_seen`` and ``beat_valid`` clear at that edge. The
  flag sets at the first edge at which both are already clear, and
  ``flush_change`` falls. The reader's wake flop keeps the activity gate open
  for one more edge.
* **Held.** With the flag set, the lane adds nothing to ``core_active``. Beats at
  the lane pins are ignored by the FIFO's write side, which is in reset, so they
  wake nothing either.
* **Release.** ``fifo_flush`` falls two to three core cycles after the lane's
  write side leaves reset, and ``flush_sync`` two edges later. ``flush_change``
  rises again, the control gate passes one edge, which clears the flag, and the
  wake flop holds the activity gate open for one edge more. The lane thus wakes the core when its reset ends, and the
  next reset finds the flag clear.

With every other lane, the tracker, the store and the register port idle, the
activity gate passes these edges. Edge 1 is the first rising edge of
``core_clk`` that finds ``fifo_flush`` high, which in the RTL is the first edge
after ``laneN_rst_n`` falls. For the release it is the first edge after
``fifo_flush`` falls.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Case
     - Edges passed
     - Enable low from
   * - Reset asserted, lane between packets, a header taken since its last
       reset
     - 3 to 5
     - after edge 5
   * - Reset asserted, lane between packets, no header since its last reset
     - 3 and 4
     - after edge 4
   * - Reset released
     - 3 and 4
     - after edge 4

Edges 1 and 2 reach only the free branch, where the synchronizer takes the
flush. The rule to verify is: with the lane between packets and every other
unit idle, the enable of ``u_core_gate`` is low after the fifth rising edge of
``core_clk`` that finds ``fifo_flush`` high, and it stays low while the reset is
held. When
several lanes are reset, the count starts at the last of them. A packet in
progress is aborted first, and its abort keeps the gates open through the
reader's own terms and the tracker's and the store's handling of the cut packet,
as any packet does. The gate then closes as it does after any packet.

**Clock of the flag.** The flag is a reader register on the control clock
(``u_control_gate``'s output), not a free flop. Its next state differs from its
state only while ``flush_change`` is 1, because it sets only while ``frame_seen``
is clear and ``frame_seen`` cannot be set while ``flush_sync`` is high. ``flush_change`` is a term of
``u_control_gate``'s enable and a direct term of the activity gate's enable, so
the flag gets every edge that it needs. Sharing the clock of ``frame_seen`` also
means that it sets only at an edge that the reader's registers received. A free
flop would toggle its clock pin through every idle window.

**Reset.** The flag has no reset term. ``fifo_flush`` is high whenever the core
is in reset, because the FIFO read side is reset with the core, so
``flush_sync`` is high from the second edge of a core reset. ``frame_seen`` and
``beat_valid`` clear at the first edge of the core reset, at which the control
gate is open (its enable holds ``!rst_n``). The flag is set from the third edge
on, well inside the 16 cycles of the shortest core reset, and from a random
start as well.

**Scan.** The flag is a scan flop of the core domain, on the core chain that
holds ``frame_seen``, right behind it.

**Asynchronous assertion.** Up to release 1.4 the flag took ``lane_flush``
itself, and so did the reader's other registers, so at the edge at which the
flush arrived the flag could set while ``frame_seen`` missed the flush (design
review, row E1); ``!beat_valid`` was added for that case. The flag now takes
``flush_sync``, which every reader register sees at the same edge, so that case
cannot arise. The ``!beat_valid`` term stays: it keeps the flag clear while a
header held across the flush waits in the beat register, which the header's
pending verdict also does, and ``frame_seen`` cannot be set under the flush,
because only a header request, which takes ``!flush_sync``, sets it.

**Window RAM gate.** The window RAM's clock pin moves from ``core_clock`` to its
own gate, as the other six macros have. The chip enable passes the round-robin
grant and the forwarding compare, too late for a gate, so the gate opens on any
request that may start or a write-back (``|req_valid & !s1_valid | write_now``),
all from flops, and the chip enable stays on the macro's pin. A start that
forwards then clocks the macro with its chip enable low. The gate's enable
joins the tracker's wake.

**Why a gate at the root.** The other way, moving the 73 unit gates up to the
multiplexer and building each gated branch below its gate, would stop the same
network, but it moves each unit enable as far forward as the activity gate's
enable, without the wake flops to carry it, and the late enables above do not
fit. It would also leave the free flops on a tree of their own, as here.

**Tree.** The multiplexer and the activity gate stand at the core clock pin. The
free branch is a small tree of its own, balanced to the registers of the gated
branch within the skew limit; the delay that balances it runs in the idle window,
so it is built of small LVT buffers. Every delay that balances a short gated
branch goes below the activity gate. The trunk below the activity gate is LVT,
and SLVT only where the core insertion needs it: it stops in the idle window, so
only its leakage counts there.

**Budget.** From run 14 (load 7,881 uW, idle 1,510 uW), idle power without the
switching of the tree above the unit gates (616 uW, its 9.8 uW of leakage stays)
and of the unit gates' clock pins (27 uW) is 867 uW, which includes every free
flop's own clock pin. At 15% of load (1,182 uW) the network that still runs in
the idle window (free tree buffers and wires, the activity gate, the wake flops)
may draw 315 uW, and at 14% 237 uW. The design target is 120 uW, which gives
about 12.5%. The clock tree stage judges it first, with the idle power breakdown
on estimated parasitics (``make idle_power_ratio CHECK_STAGE=cts``), which read
19.88% on run 14's tree against 19.15% on its final layout.

**Insertion.** The activity gate adds a stage in series with the trunk, and run
14's latest register was at 337.0 ps of the 350 ps budget. The gate takes the
place of the trunk's root buffer (the flow gives it the strongest clock gate of
the library), and the trunk buffers below it that lie on the way to the latest
registers may still turn SLVT. They stop in the idle window, so only their
leakage counts there.

Resets
------

Each domain has one reset input, asserted asynchronously and released through the
domain's two-flop synchronizer. Flops take a synchronous reset from that
synchronizer, because ASAP7 has no scan flop with an asynchronous reset. A domain
therefore leaves reset on the third or fourth rising edge of its clock after its
input rises. A lane's write side is also held in reset while the core is in reset
and until the store reports ready. The lane FIFO carries each side's reset across
to the other side with its own synchronizers, so a reset of either side alone
leaves both sides empty. The register port's management side sees the core
reset, held until the store is ready, through a reset synchronizer in the
management clock (``u_core_reset_mgmt``).

The minimum lengths cover the chain of synchronizers and handshakes that each
reset must clear, with margin:

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum
     - What it must clear
   * - ``core_rst_n``
     - 16 core cycles (18.8 ns)
     - the core synchronizer and every core pipeline, two to four cycles. After
       the reset ends, the free list fills its allocation queue, and the store
       reports ready five cycles after the core leaves reset. The lane write sides
       and the register block wait for it
   * - ``laneN_rst_n``
     - 8 lane cycles and 16 core cycles (20.5 ns)
     - the write-side synchronizer (2 lane cycles), the read side's synchronizer
       behind it (2 to 3 core cycles) and both pointer synchronizers (2 to 3
       cycles each)
   * - ``mgmt_rst_n``
     - 8 mgmt cycles (80 ns), with ``mgmt_req`` low
     - the mgmt side of the handshake, the request withdrawal seen by the core
       (2 to 3 core cycles) and the core acknowledge returning low (2 to 3 mgmt
       cycles)

A reset of one domain alone does this:

* **Core reset.** Every core flop returns to reset, every channel becomes
  unsynchronized, the counters and ``TIMEOUT``, ``COMMAND_VALUE`` and the loss
  registers return to their reset values, and the output stops where it is, so a
  packet in progress at the east port gets no ``dec_eop``. The lane write sides are
  held in reset until the store is ready, and beats that arrive meanwhile are
  ignored. A register access whose acknowledge has not reached ``mgmt_ack`` is
  withdrawn, carried out again once the store is ready and acknowledged then.
* **Lane reset.** The lane's FIFO is flushed on both sides and its packets are
  aborted as in section Aborts. The other lanes, the tracker and the store go on.
  The frame counter check restarts, so the first start beat after the reset counts
  no lost frames.
* **Management reset.** The handshake returns to idle and ``mgmt_ack`` goes low.
  Core registers and counters are untouched. An access that the core had already
  started completes there, and its acknowledge is dropped.

**Lane flush.** A lane's ``fifo_flush`` is its FIFO's read-side reset. It is
high while the core is in reset, while the lane's write side is in reset, and
for two to three core cycles after the write side leaves it, and it rises
asynchronously with ``laneN_rst_n``. The lane reader takes it through a two-flop
synchronizer on the free core clock (``u_flush_sync``, whose output is
``flush_sync``), so every reader register and clock gate sees it at the same
edge. The events are:

1. ``fifo_flush`` rises. At the first core edge the FIFO's read registers, all
   of which it resets, clear, and the read side is empty from then on. Where
   they split on it, the read side can show a valid beat from a stale pointer
   for one cycle. The raw flush keeps ``beat_valid`` from being set while it is
   high, so no such beat enters the reader. That term reaches one flop and no
   clock gate. At the edge at which the flush rises, the beat read then is kept
   or dropped, as a flush one edge later or earlier would leave it. A kept beat
   is handled at the next edge like any beat before the flush: an end beat
   closes its packet whole, and a header may be requested and is then held
   across the flush. The Interface allows both.
2. ``flush_sync`` rises after the second or third edge, and the reader takes it
   at the next one. With nothing left to read, it aborts a packet in progress,
   keeps a requested header as a cut packet and clears the frame reference, as
   in section Aborts.
3. ``fifo_flush`` falls on a core edge, after the write side has left reset, and
   ``flush_sync`` two edges later. Only then does the reader read the FIFO again,
   and beats that the lane wrote meanwhile wait in it.

The synchronizer adds two core cycles to a lane reset's path into the reader and
nothing to a packet's latency.

Reset crossings
~~~~~~~~~~~~~~~

Every reset is asserted asynchronously, so at the edge where it rises some of
the registers that take it can see it while others see it only at the next
edge, and any of them can go metastable and resolve either way. We list here
every signal whose assertion is asynchronous to the clock of a register that
takes it as data: at D, at an enable or select term, or at a clock gate's
enable. The asynchronous clears of the synchronizer flops are not in the list,
because they act on no edge.

Such a split is harmless when every register and clock gate that the signal
reaches is reset by it and the signal stays asserted for two edges or more. A
register is reset by it when its next state is a constant while the signal is
asserted, whatever the rest of the design holds, and a clock gate when its
enable is. At the second edge every such register then holds its reset value,
whichever edge it took. Registers that no reset sets to a constant (data
registers and macros) hold after a reset whatever they held before, as after
power-up, and the design does not use their content until it has written them
again. Any other register that the signal reaches keeps state that depends on
the split, and that is a fault.

The same holds one register further on. Two registers that the signal resets
can take it at different edges, and for that cycle they hold a combination that
neither edge gives. A register that another source resets keeps what it takes
from that combination after the signal is released. Such a register may
therefore follow at most one register that the signal resets while the signal
is asserted. The lane FIFO's overflow toggle receiver registers its event
(``dst_event``) for this reason. Its two level flops both take the flush, and
their difference would otherwise reach ``overflow_seen`` in the register block,
which only the core reset clears, and count an overflow run that never
happened. Registers without reset and clock gates are not held to this. A
register without reset is not used until it is written again, as above, and a
clock gate holds no state.

A reset synchronizer output stays asserted from its input's fall until the
second edge of its clock after the input rises again, so it is held for two
edges or more, and each reset input has the minimum length of the table
above. The counts below are those that the own check
``reset_crossings`` printed for release 1.6's final netlist of run 34. Where a row names release 1.4, its figures are those of release 1.4's
final netlist, in the run record Reset crossing check.

.. list-table::
   :header-rows: 1
   :widths: 20 16 34 30

   * - Signal (source flop)
     - Asserted by
     - Taken as data by
     - At the first edge
   * - Core reset ``core_reset_n`` (``u_core_reset.stage2``)
     - ``core_rst_n``
     - In ``core_clk``: every core register with a reset, the lane FIFO read
       sides and the first stage of the readers' ``u_flush_sync`` through the lane flush, the
       activity gate and 18 unit clock gates (every enable is 1 while it is
       asserted), and the window RAM's ``ce_in`` and ``addr_in``. 4,583
       registers, gates and macros in all.
     - Split, harmless. Every register with a reset is reset by it. 1,128
       register bits have no reset (the store writer's line registers, the
       release engine's and release reader's working registers, the free-list
       queue contents, ``u_tracker.s1_forward``) and the window RAM may see a
       read. None of them is used after a core reset before it is written.
   * - Management reset ``mgmt_reset_n`` (``u_mgmt_reset.stage2``)
     - ``mgmt_rst_n``
     - In ``mgmt_clk``: the 36 registers of the register port's management
       side. It reaches no core register.
     - Split, harmless. All 36 are reset by it.
   * - Core reset in the management clock ``core_ready_mgmt`` (``u_core_reset_mgmt.stage2``)
     - the core reset or ``store_ready`` low
     - In ``mgmt_clk``: the acknowledge synchronizer ``u_ack_sync`` (2),
       ``access_req`` and the set term of ``mgmt_ack``.
     - ``u_ack_sync`` and ``access_req`` are reset by it, and ``mgmt_ack`` is
       accepted by argument (below).
   * - Lane write-side reset (``g_lane_reset[N].u_write_reset.stage2``)
     - ``laneN_rst_n``, the core reset, or ``store_ready`` low
     - In ``laneN_clk``: the 23 write-side registers of the lane FIFO (write
       pointer in binary and Gray, ``dropping``, ``write_open``, the read
       pointer synchronizers and the overflow level).
     - Split, harmless. All 23 are reset by it. ``write_open`` samples the
       reset alone, and every register it feeds is reset with it, so it only
       delays the end of the reset by one edge.
   * - Core reset in the lane clock (``g_lane[N].u_rx.u_fifo.u_read_reset_lane.stage2``)
     - the core reset
     - The same 23 registers in ``laneN_clk``, through ``write_rst_n``.
     - As the row above.
   * - Lane flush ``fifo_flush``, the reader's ``lane_flush``
       (``g_lane[N].u_rx.u_fifo.u_write_reset_core.stage2``)
     - the write-side reset (so ``laneN_rst_n``, the core reset or
       ``store_ready`` low) or the core reset in the lane clock
     - In ``core_clk``: the 24 read-side registers of the lane FIFO (read
       pointer in binary and Gray, the write pointer synchronizers, the
       overflow toggle receiver with its registered event), the first stage of the reader's ``u_flush_sync`` and the set term
       of the reader's ``beat_valid``.
     - Release 1.5: the FIFO registers are reset by it, ``u_flush_sync`` is a
       two-flop synchronizer, and ``beat_valid`` is
       accepted by argument (below). Release 1.4: a fault. The raw flush
       reached 74 register bits and gates per lane, and 42 of them were not
       reset by it (``packet_live``, ``packet_closed``, ``pending``,
       ``req_valid``, ``next_requested``, ``asm_beats``, ``beat_valid``, the
       enables of the reader's control and low gates and of ``u_core_gate``
       among them). ``input_state`` returns to idle on the flush in every
       branch, so a packet in progress could lose its close. The G7 flag
       ``flush_seen`` had no reset.
   * - First stages (``*.stage1`` of the synchronizers above)
     - the same inputs
     - The D pin of their own second stage only.
     - Reset by it, and the second stage is cleared at the same time.

Two more signals were examined and are not crossings:

* ``store_ready`` (``u_store.u_free_list.store_ready``) is a core flop. In
  the core it goes to each reader's ``fifo_read``, to the register block and
  to the free list's own wake, all in ``core_clk``. It reaches the lane clocks
  only through the asynchronous clear of ``g_lane_reset[N].u_write_reset``,
  and the management clock only through that of ``u_core_reset_mgmt``, the
  same way as the reset pins, so the rows above are what those clocks see.
* The activity gate's enable ``core_active`` is the OR of ``!core_reset_n``
  and the wakes of the readers, the tracker, the store and the register
  block. In release 1.5 every wake term comes from core flops (``wake_seen``,
  ``fifo_valid`` from the FIFO pointers, ``flush_change`` from
  ``flush_sync`` and ``flush_seen``), so ``!core_reset_n`` is its only
  asynchronous term. In release 1.4 the raw flush reached it through
  ``flush_change``.

The reset pins themselves reach only the asynchronous clears of two
synchronizer flops each.

The raw flush in ``beat_valid``
+++++++++++++++++++++++++++++++

In release 1.5 the reader takes the flush through ``u_flush_sync`` on the
free core clock, and uses ``flush_sync`` everywhere
except in one term: ``beat_valid`` is set only on ``fifo_read && !lane_flush``.
The FIFO's read registers take the flush at its first edge, and where they
split on it the read side can show a valid beat from a stale pointer in the
next cycle, before ``flush_sync`` rises. The raw term keeps that beat out of
the beat register. At the first edge ``beat_valid`` either takes a beat that
was read before the flush or drops it with the flush, and both are outcomes
that a flush arriving one edge earlier or later would give. From the second
edge the raw flush is certainly seen, so nothing from the half-reset read side
enters. The term reaches this one flop and no clock gate. This argument is
not proved by the check, which accepts exactly this register for the flush of
each lane.

The other users of ``fifo_valid`` (``fifo_read``, the stall counter, the
control gate's enable and the reader's wake) can see that stale valid for one
cycle too. ``fifo_read`` then moves a read pointer that the flush holds at
zero, the stall counter is off by one cycle in a packet that ``flush_sync``
aborts, and a gate that opens for one cycle only costs power. A stall timeout
that fires one cycle early cuts that packet before ``flush_sync`` does, and the
packet is then cut and counted once, as the flush alone would leave it.

The core reset in ``mgmt_ack``
+++++++++++++++++++++++++++++++

``mgmt_ack`` rises only while the register port's ``core_ready`` (the output
of ``u_core_reset_mgmt``) is high, and ``core_ready`` enters that set term
unsynchronized. An acknowledge that has already passed
``u_ack_sync`` when the core reset comes would otherwise reach the pin at the
next management edge, one edge after the reset had undone the access. At the
first edge after ``core_ready`` falls, ``mgmt_ack`` either rises for an access
that the core finished before the reset, as a reset one edge later would leave
it, or stays low. ``access_req`` falls at that edge in both cases, so a raised
acknowledge is never followed by a second request for the same access, and a
withdrawn one is followed by the request again once ``core_ready`` rises. From
the second edge ``mgmt_ack`` cannot rise until then. ``mgmt_rdata`` reads only
``ack_seen`` of the registers that ``core_ready`` resets. This argument is not
proved by the check, which accepts exactly this register.

Shortened clock pulses
++++++++++++++++++++++

A clock gate's latch is open while its clock is low. An enable that rises
asynchronously just before a rising edge can leave the latch late, and the
gated clock then gives a narrow or late pulse, on which some registers behind
the gate can capture and others not. In release 1.5 this can only happen
where the core reset reaches an enable: the activity gate and the 18 unit
gates, whose enables rise with ``!core_reset_n`` (directly or through the
``!rst_n`` term of each unit's enable). It happens once, at the edge where the
reset is asserted, and is harmless for the same reason as the split above. The
registers behind those gates that have a reset are reset at the following
edges, which the gates pass in full while the reset is held. A macro clock
below the activity gate can take the narrow pulse too, and a RAM word written
by it is not read after a core reset before it is written again. In release
1.4 the raw flush also reached the enables of the activity gate and of each
reader's control and low gates, with values that depend on other state, at
every lane reset while the core runs. In release 1.5 those enables take
``flush_sync``.

Rule
++++

The design keeps this rule, and the own check ``reset_crossings`` holds the
final netlist to it:

* A signal asserted asynchronously to a clock is taken as data in that clock
  only if it is a reset synchronizer output (or logic of such outputs and
  constants), is held for two edges or more, and resets every register and
  clock gate that it reaches.
* Otherwise it enters that clock through a two-flop synchronizer, and only the
  second stage is used (the lane flush into the reader).
* A register that samples resets alone is either such a first stage or a
  delayed copy whose loads are all reset with it (``write_open``).
* A register that another source resets may follow at most one register that
  the signal resets, while the signal is asserted (``dst_event`` of the
  overflow toggle receiver). The users of ``fifo_valid`` in section The raw
  flush in ``beat_valid`` are the argued exception. Registers without reset,
  clock gates and macros are not judged on this point.
* Into another clock a reset goes only to the asynchronous clear of that
  clock's reset synchronizer (``store_ready`` and the core reset into the lane
  write-side reset and into ``u_core_reset_mgmt``, the core reset into
  ``u_read_reset_lane``, the write-side reset into ``u_write_reset_core``).
* A register without a reset is allowed where the design does not use its
  content until it has been written again after the reset. The reset check
  that starts from unknown registers shows this for the core reset.
* An exception is listed with its argument in the check's accepted list. There
  are four: the raw flush into ``beat_valid``, the core reset into
  ``mgmt_ack``, and the lane flush through a stale ``fifo_valid`` into the
  stall counter and its timeout and into the reader's ``wake_seen``.

Modes
-----

There are two modes, ``func`` and ``shift``. In ``shift``, ``scan_mode = 1`` and
``scan_en = 1`` are set by case analysis, every domain runs at 100 MHz from
``scan_clk``, reset synchronizers hold their domains out of reset, and every clock
gate is open. There are 16 scan chains, and none of them crosses a domain: one per
lane, one for the management domain and eleven in the core. They are stitched by
location after global placement. Synchronizer first stages stay off the ends of
chains. The scan outputs carry no functional data in ``func``.

Size
----

The first synthesis gave 86,524 cells at 64 channels and 81,578 at 48, against the
50,000 placed instances of the plan (``runs/first_synthesis.rst``). We set
``CHANNELS`` to 48, the lowest count allowed. The channel count moves only the
per-channel state (ring state, head cache, chain tails, synchronized flags and the
heap's list), about 5,000 cells. The rest of the excess is logic the function
needs, so nothing was cut:

* the four lane FIFOs of 16 x 72 bits in flops with a clock gate per entry, about
  9,000 cells with the capture flops,
* the early table (64 entries, searched by channel and start) and the next-packet
  table (256 entries), about 15,000 cells together,
* the 30 counters of the register map, about 5,000 cells.

The requirements estimated about 50,000 placed instances. The first synthesis
corrected the planned size to about 82,000 synthesized cells at 48 channels, with
nothing padded or cut, and that is the size the block is held to. The placed
block of run 8 has 94,378 instances, 6,969 of them taps, and the final layout
103,195 cells, of which about 11,600 are hold buffers (``runs/routing.rst``).

Floorplan
---------

The core outline comes from the cell and macro areas at 54% starting utilization
as a 1.4:1 rectangle, in whole rows and sites. The cell area is that of the
synthesis at 48 channels with the scan flops swapped in, because the scan flops
are larger than the plain ones and take their place before any cell is placed.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Quantity
     - Value
   * - standard cells, with scan flops
     - 13,921 um2
   * - macros
     - 1,556 + 4 x 1,404 + 3,387 + 351 = 10,912 um2
   * - core area at 54%
     - (13,921 + 10,912) / 0.54 = 45,987 um2
   * - core height
     - sqrt(45,987 / 1.4) = 181.2 um, 671 rows of 0.27 um = 181.17 um
   * - core width
     - 1.4 x 181.17 = 253.6 um, 4,697 sites of 0.054 um = 253.64 um
   * - core, in whole rows and sites
     - 253.64 x 181.17 um (45,952 um2), 54.04% starting utilization
   * - die, with a 1.08 um margin
     - 255.80 x 183.33 um (46,895 um2)

Macro corners snap to 0.432 um in x and 2.16 um in y, so positions below move by
up to one step. Each extra 1,000 um2 of cells widens the core by about 5 um.

::

     north: scan   mgmt_*            core_clk
   +------+------------+---------+-------------------------------+------+------+
   | L0   |            |         | b0  pair  b1     b2  pair  b3 |      |      |
   |      |            |         | MY  0-1   R0     MY  2-3   R0 | des- |      |
   | L1   | tracker    |keep-out |                               | crip-|output|
   |      | readers    |[window ]|                               | tor  |packer|
   | L2   |            |[ RAM   ]| release heap, release engine  | table|      |
   |      |            |         |        [free ]                | pins |      |
   | L3   |            |         |        [list ] slot manager   | west |      |
   +------+------------+---------+-------------------------------+------+------+
     west: lane0 (north) .. lane3 (south), scan at the south-west   east: dec_*

* **Lane strip.** Each lane has its own band of a quarter of the core height
  along the west edge, fenced at 35% density. The strip is as deep as the
  largest lane receiver needs at that density, but at least 20 um. The capture
  flops sit within a few microns of their pins.
* **Banks.** The four banks stand against the north edge, 84 um tall, in two
  facing pairs (mirrored and normal). Their pins face a 15 um channel for the
  bank write registers and the read data, and the pairs are 8 um apart. The
  banks end two halos west of the descriptor table.
* **Descriptor table.** It stands upright on the south edge, one 20 um output
  column in from the east edge, with its pins facing west to the slot manager
  and the release logic. It is 166.6 um tall, so the output packer's inputs
  cross over it on M6. The plan turned it to lie along the south edge with its
  pins north, but the SRAM abstracts block M1 to M4 over the whole outline, and
  the M4 landing of a via (0.046 um) is wider than the 0.024 um pin, so a
  turned pin column has no legal access.
* **Window RAM.** It sits at mid-height, two halos west of the first bank, with
  its pins facing west to the tracker. Its 256 read pins share 12.3 um of edge,
  so an 8 um area in front of its pins is kept at 30% density. The floorplan
  script stops if less than 20 um is left between the lane strip and that area
  for the tracker and readers.
* **Free list.** It stands on the south edge with its centre at 55% of the core
  width, mirrored so that its pins face east to the slot manager.
* **Middle band.** Between the free list and the banks lies the band for the
  release heap and engine, which feed the output column.

Every macro has a 2 um halo. Macros are placed by script from the data flow and
found by master name. Lane pins are on the west edge in lane order, lane 0 to the
north, with each lane's 75 pins spread over its band and its clock near the
middle. The decoder pins are on the east edge above the descriptor table, the
management and core clock pins on the north edge (``core_clk`` at its middle) and
the scan pins near the north-west and south-west corners. Signals route on M1 to
M7, and M8 and M9 carry power only.

Spare cells
~~~~~~~~~~~

Clusters of spare cells stand in the layout for metal-only fixes after
tape-out. The flow fixes them in place before global placement, so the logic is
placed around them, and they appear in the final netlist, the GDS and LVS.

**Contents.** One cluster holds the cells that the usual late fixes need: a wake
or qualifier term (NAND2, NOR2, AOI21, OAI21), a missed enable or an inverted
polarity (INV, XOR2), a select (AO22, since the library has no MUX2; with an INV
it makes one), one more cycle of state (the design's own scan flop) and a strong
buffer for a long net. All are RVT, so they leak least.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Cell
     - Count
     - Use
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a flop, the scan flop of every other register
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - qualifier and wake terms
   * - ``INVx1``
     - 2
     - polarity, and the select of a mux
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - an enable ANDed or ORed into a term
   * - ``AO22x1``
     - 1
     - a 2:1 mux with one INV
   * - ``XOR2x1``
     - 1
     - a change detect or a polarity on demand
   * - ``BUFx8``
     - 1
     - a long net
   * - ``TIELOx1``
     - 1
     - ties every input of the cluster

A cluster is 13 cells in one row, 5.78 um wide and 1.56 um2.

**Grid pitch.** A spare gate's output must reach the fix and still meet slew and
timing at 850 MHz at SS. At the slow corner, with an input slew of 60 ps and the
platform's average signal wire (0.173 fF/um), a ``NAND2x1`` gives:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Wire
     - Output slew
     - Delay
   * - 25 um
     - 92 ps
     - 65 ps
   * - 50 um
     - 150 ps
     - 93 ps
   * - 75 um
     - 210 ps
     - 121 ps
   * - 100 um
     - 271 ps
     - 148 ps

We hold a spare's run to half the library's 320 ps slew limit and to about 8%
of the period (100 ps), which gives 50 um. ``AO22x1`` is alike (143 ps and 107
ps at 50 um). A longer run takes the cluster's ``BUFx8``, which drives 150 um
in 74 ps with a 47 ps slew. The grid divides the core into 6 by 4 cells of
42.3 x 45.3 um, no side over the 50 um pitch, with a cluster at each centre.
Every point of a cell is then at most 21.1 + 22.6 = 43.7 um of wire from its
cluster.

**Placement.** Clusters go to these targets, each to the free row span nearest
it within 50 um, outside macros with their halos, the window RAM's keep-out and
the lane fences:

* the 24 grid centres. A centre inside the lane strip is dropped, because the
  fence clusters serve the strip, and so is one whose cluster would land within
  half a pitch of one already placed;
* each lane reader, at the centre of its cells in a trial global placement that
  the flow runs first and then discards, since the readers are not fenced;
* the activity gate's wake logic, the cells of the three levels ahead of the
  gate's enable, found in the same trial placement;
* the activity gate itself, at the ``core_clk`` pin, where the clock tree step
  puts the core clock multiplexer, the free branch root and the gate;
* each lane fence, at its centre. The fences are exclusive, so a cell that a
  lane receiver fix needs later could not be placed inside from outside, and a
  detour across the fence edge would cost the 60 ps data spread and the
  capture branch's budget. The fence cluster's cells join the fence's group,
  and its flop can be clocked from the lane's own clock.

**Count and area.** Run 22 placed 28 clusters: 18 on the grid (four centres
lie in the lane strip and two within half a pitch of the lane reader clusters),
four at the lane readers, four in the fences, one at the wake logic and one at
the ``core_clk`` pin. That is 364 cells and 43.7 um2, 0.10% of the core area
and 0.31% of the 14,086 um2 of the function's cells. The 54% starting
utilization stays a figure of the function's cells alone, and the floorplan
check reports the spares beside it.

**Ties.** One ``TIELOx1`` in each cluster drives every input of its cells, the
flop's clock, data, scan input and scan enable included. Outputs are left open.
With its clock held low, the flop draws no clock power and holds an unknown
state that nothing reads. The gates, ties and tie nets are kept from repair.
The flops are not, because the clock tree builder stops on a kept flop.

**Scan.** An unused spare flop stays off the chains, and the scan shift check
lists it by name. An ECO that uses one puts it on a chain of its clock domain:
it cuts the link between two neighbouring flops of that chain, joins the
spare's ``SI`` to the first one's ``QN`` and the spare's ``QN`` to the second
one's ``SI``, and takes the scan enable from the first one's ``SE`` net. The
chain then passes one more inversion, which the scan shift check traces. Its
clock pin takes a leaf net of the same branch as those neighbours. Once any pin
of a spare flop leaves its tie, the flop counts as used and must be on a chain.

**Names.** Every spare cell is ``spare_<cluster>_<cell>``, its tie cell
``spare_<cluster>_tielo`` and each tie net ``spare_<cluster>_tie``, since a
netlist cannot give a cell and a net one name. The clusters are ``grid_<row>_<column>``,
``reader0`` to ``reader3``, ``fence0`` to ``fence3``, ``wake`` and ``gate``.
Checks and ECO scripts find the spares by the prefix ``spare_``.

Clock trees
-----------

* **Lane trees.** Each lane clock goes from its pin through the clock multiplexer
  to one short branch for the 73 capture flops with no gate on it, and a separate
  gated branch for the FIFO storage. The capture branch must meet 120 ps insertion
  and 25 ps skew, and the data delay from pin to flop across the lane's 73 inputs
  must spread by at most 60 ps. The multiplexer and the tree share the 120 ps, so
  the multiplexer is placed at the pin and the FIFO storage stays at the west edge.
  Sign-off also holds the capture flops, the lane's port registers, within
  128 ps (5% of the lane period) of the mean arrival of all the lane's
  registers, most of which are FIFO storage. The storage tree therefore turns
  SLVT a level at a time from its top until its mean lies within that of the
  capture flops on the flow's estimate, which reads about 16 ps more than the
  extracted tree.
* **Core tree.** The root pin is at the middle of the north edge, where the
  clock multiplexer and the activity gate stand. The trunk runs from the
  activity gate to the centre of the core, balanced to the flops, clock gates
  and SRAM clock pins within 350 ps insertion and 80 ps skew. The free branch
  hangs from a buffer of its own beside the gate and is balanced to the mean
  of the gated registers. We estimate 330 to 370 ps from the north
  edge, so the first clock tree decides whether the trunk needs a stronger driver.
* **Management and scan trees.** Small trees at 100 MHz, balanced to their flops.

The slot manager, buffer writer, free list, heap, output packer, each lane
reader and the register block's access and event groups have clock gates on
their activity, which is low with the feeds idle. The tracker's stages are
gated by their valid bits. Synthesis adds no gates of its own, because every
register is clocked through its domain's clock multiplexer. Each lane FIFO
entry has a gate on its write, and the SRAMs are idle while their enables are
low.

Power and idle
--------------

The power grid has M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9 straps
for power only, with the block's supply pins on M9. Static IR drop must stay within
3% per rail. For the analysis the SRAMs draw their figures at 850 MHz: 2.2 mW per
bank, 1.6 mW for the descriptor table, 1.8 mW for the window RAM and 0.6 mW for
the free list, 12.8 mW in all.

With the feeds idle, only these toggle: the four lanes' capture branches (the
forwarded clocks keep running), the lane trees down to their entry gates, and the
core clock's free branch ahead of the activity gate (section Clocking). The arrival stamp is a packet count and stays still. No SRAM
is enabled. Idle power must stay within 15% of standard-cell power under the
sustained workload. We measure it from the workload run's idle window, whose
activity the testbench marks. The same limit holds with one lane held in reset
through the idle window while the other feeds send idles, as a feed that is down
overnight holds it. The testbench holds the lane named by ``+idle_reset_lane``
from 100 core cycles before that window to its end. Each of the four lanes is
held in its own run, and every idle figure is taken against the load window of
the run without a held lane.

Flops are RVT. Synthesis uses LVT where timing asks and SLVT for at most 25% of
cells. After routing, logic cells with setup slack to spare move to a slower
threshold, since an SLVT cell leaks about six times as much as its LVT twin at
the slow corner. The clock trees are built of LVT buffers. Only the buffers
on the way to the latest core register are SLVT, to keep the core insertion
within 350 ps, and the upper levels of a lane storage tree where the lane's
mean arrival needs it (section Clock trees).

Latency and throughput
----------------------

An in-order packet's first beat must leave the east side within 14 core cycles
plus two lane cycles of reaching the west pins, without contention. Early
packets of other channels that wait for their filler are not contention while
at least ``CUT_SPACE`` blocks stay unreserved, because the packet then still
cuts through. The path is the cut-through of section Units and pipeline:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - capture at the pins, FIFO write
     - 2 lane
   * - write pointer synchronizer, including phase
     - 2 to 3 core
   * - reader beat register
     - 1
   * - reader request register
     - 1
   * - tracker grant (one more on a write-back cycle), stage 1, stage 2
     - 3 to 4
   * - verdict to the reader, line offered to the store
     - 1
   * - store lane input register, copied into a packer slot
     - 1
   * - word into the output register, taken at the pins
     - 2
   * - sum
     - 11 to 13 core + 2 lane

The FIFO entry is written at the end of the first lane cycle, so the synchronizer
runs during the second one (2.2 core cycles). Up to the edge at which the decoder
takes the first word, the path is therefore 8.8 to 10.8 core cycles after the two
lane cycles. The figure below ends one edge earlier, at 7.8 to 9.8 cycles, which
leaves four cycles of margin. The figure assumes the packet's beats come on
consecutive lane cycles, so its second beat is in the FIFO before the verdict
returns.

The rates behind the sustained figure, at four full lanes of ``b``-beat packets:

* Lane payload is 64 bits at 390.625 MHz, 25 Gb/s a lane and 100 Gb/s for four.
* Headers: 4 x 390.625 / ``b`` Mpackets/s against one request every two core
  cycles (425 M/s). At ``b = 4`` that is 390.6 M/s (92% of the tracker). At
  ``b = 3`` it is 520.8 M/s, which the tracker cannot take, so full rate needs
  packets of four beats or more. Shorter packets fill the FIFOs, which then drop
  beats and count overflows.
* Lines: ``ceil(b/2)`` per packet, at most 1.10 per core cycle (``b = 5``), against
  one written per bank and cycle, and up to four read per cycle from one block.
* Output: 4 x 390.625 / 850 = 1.84 beats per core cycle, or 0.92 words of two
  segments, against one word per cycle while ``dec_ready`` is high.
* Window RAM: one read and one write per header, 0.92 accesses per cycle at
  ``b = 4``.
* Descriptor RAM: one write and one read per in-order packet, at most 0.92 per
  cycle. Early packets do not use it. The read is a prefetch or a refill, and a
  word that the prefetch queue holds when its channel is released is not read
  again. Writes come at most every other cycle, so a prefetch read waits at most
  one cycle for the port.
* Release selection: one ring entry a cycle for a kept channel while the
  prefetch queue holds a ready word, and one pop a cycle from the heap. Four-beat
  packets need one selection every 2.18 cycles.
* Line reader: one packet a cycle, because its next-packet register is refilled
  from the packet queue in the cycle it is loaded. A packet of two lines then
  leaves room for reads that bank writes hold back, where one packet every two
  cycles would give exactly one word a cycle.
* Free-list RAM: one record write and at most one record read per packet, plus a
  link write and read for each further block, at most 0.92 per cycle
  (``b = 4``). A packet read behind its writer needs no record read.

Writes never wait on any RAM, so acceptance wins over release.

The testbench's ``workload`` run prints ``FIGURE intake_gbps`` (lane payload
taken in over its load window with no loss to capacity), and its ``latency`` run
prints ``FIGURE latency_cycles`` (in core cycles with no contention, from the
rising edge of ``laneN_clk`` that takes the header beat to the rising edge of
``core_clk`` that puts the first output word on the east pins, one edge before the
decoder takes it, minus two lane cycles). The limits hold them to at least 100
and at most 14.

The ``latency`` run also cuts packets through beside a waiting early packet.
In each of twelve trials an early packet of 2 to 16 beats waits for its filler
(``FREE_BLOCKS`` reads 254 or 255), and after 60 to 600 idle core cycles one
lane sends an in-order packet of another channel, of 192 beats or of 4 to 12.
The packet must meet the figure and leave whole with nothing refused, and once
the filler has come ``FREE_BLOCKS`` must read 256 again.

Protocol models
---------------

The ordering and replay rules are the block's main job, so we checked them with
two Murphi models before the RTL, at the smallest sizes at which requests collide.
``make model`` runs both outside CI (rumur, C built with ``-O2 -mcx16``).

* ``murphi/feed_protocol.m`` models the messages between lanes, readers, tracker
  and store: A/B copies with losses, replays, SKIP on both kinds of window,
  aborts (lane reset, and cuts for timeout, a start inside a packet or an
  overflow), reader lookahead with the end handshake, the window rules, the ring
  with chains and markers, the early table and the run lookup. A message that a
  state does not expect is an error.
* ``murphi/release_pipeline.m`` models the tracker and release path cycle by cycle:
  grant, RAM read, forwarding, write-back and the start rule, the space flags,
  the ring with chains and markers, the early table, release frontier, in-flight
  records with lines written, cut-through, read behind write, the run lookup, the
  closing beat, a single output register with ``dec_ready`` free to stall, and
  the prefetch of the entry behind the ring head with the keep at a finish.

Both check ownership (one owner per block, early entry and chain link), data (a
packet is read only from lines its writer has written, and only while it owns the
block), order (each message at most once and in sequence per channel, with gaps
only over skipped messages, which have no accepted copy) and deadlock. Deadlock is
a liveness property: from every state the feed model can still deliver or skip
every message, and the pipeline model can still drain its ring, engine, output and
readers. Both report covers for the cases that must be reached.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 14 24

   * - Model
     - Size
     - States
     - Time
     - Covers hit
   * - feed protocol
     - 1 channel, 2 lanes, 3 packets over 4 messages, window 3, ring 2, 4 blocks
     - 1,901,456
     - 102 to 109 s
     - 5 of 5 (passed early packet cut, second copy beside an unmarked one,
       chain, marker, two unfinished packets on a lane)
   * - release pipeline
     - 1 channel, 2 lanes, 4 packets, window 4, ring 2, 4 blocks, 2 early entries
     - 446,174
     - 203 s on two threads
     - 6 of 6 (two fills with the output stalled, chain, marker, closing beat,
       kept entry, run member read behind its writer)

Each model was also run with a rule removed or changed, and each such change was
caught, except where noted in the findings below.

Findings
~~~~~~~~

1. **Marker as the last entry of a full ring** (both models). Two SKIPs fill a
   ring of two with markers, and the next in-order packet must chain behind the
   last packet accepted, which has already left. In a larger ring the packet would
   leave ahead of the marker. We now refuse a SKIP unless two ring slots are free.
   Test ``stall``: a SKIP on a channel with 200 packets queued behind a stalled
   output is refused, and they all leave in order. No bench case yet holds a
   ring at 30 or 31 entries, where the rule decides.
2. **Early entry kept until the discard** (feed model). An aborted early packet is
   unmarked, and a replay of the same packet is accepted before the reader's
   discard reaches the store, so two early entries match one start. The store now
   removes the entry on the unmark verdict. The pipeline model cannot show this,
   because its store takes every end at once. No bench case yet sends the replay
   before the filler. The ``aborts`` run resets a lane in an early packet and
   sends the replay only after the filler.
3. **Three accepted packets on one lane** (feed model). With lookahead, a reader
   had a third packet accepted while the end of its first waited in the end
   handshake, so the store's in-flight records overflowed. The reader now counts an
   end still in the handshake as unfinished. Test ``sustained``: four full lanes
   of four-beat packets, and seven two-beat packets on each lane at once, while
   the writer asserts that no lane has a third accepted packet.
4. **Truncation after the last written line left** (pipeline model). A cut-through
   packet is aborted after every line written so far has already left without
   ``dec_eop``. We close it with one extra zero beat carrying ``dec_eop`` and
   ``dec_error``. Test ``aborts``: a 96-beat in-order packet cuts through an
   idle block and its lane is reset after 50 beats. At the run's seed it ends
   with the closing beat.
5. **Block freed under its writer** (found while writing the pipeline model, and
   confirmed by it). In cut-through the last line, which carries its ``last`` flag,
   can leave before the writer's end arrives, and freeing the head block then lets
   a new packet take it while the old end is still pending. Blocks are now freed
   only once read and ended. Test ``latency``: 240 packets, each cut through an
   idle block over many clock phases, while the free list asserts that no block
   is freed twice or while it waits in the allocation queue.

The prefetch was added to the pipeline model later. The model holds one
prefetched word, because its ring of two slots has one entry behind the head,
and it checks that the word always equals that entry. The word is read in a
cycle without a ring write and is usable two cycles later. At a finish the engine
takes it if its packet is complete or it is a marker, and otherwise clears it.
Two changes were each caught by that check: keeping the word at a release, and
reading when the head has no entry behind it. A marker cannot stand behind the
head of a ring of two, because a SKIP needs two free slots, so a kept marker is
not reached. Reads in the cycle of a clear, a second word and the order against
other channels are outside the model.

Two of the changed rules survived the pipeline model, because the cases need more
than it holds: the early entry kept until the discard (finding 2) and the chain
followed before the run lookup, which needs a ring entry with both a run and a
chain, five packets in all. The feed model catches both.

What we decided
~~~~~~~~~~~~~~~

* A SKIP on an empty window counts no skipped messages. Software gives a value at
  or above the old base and at the start of a packet, or messages can leave twice
  or be cut.
* Messages below the synchronizing packet are not delivered.
* An abort that meets an outstanding verdict waits for it, and a lane reset aborts
  both packets of a lane whose ends are pending.
* A replay lane's packet on an unsynchronized channel is dropped even if it would
  be the first packet of the stream.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models leave out sequence wrap at 2^32 and the 16-bit start wrap, format
errors (heartbeats, counts above 224, unknown channels) and partial overlaps
(all copies share packet boundaries), the heap and stamps (one channel), blocks
of more than one line group and their links, the bank and line scheduling,
the FIFOs and every clock crossing, core and management resets, and the register
port. The pipeline model also leaves out reader lookahead and synchronization,
takes ``COMMAND_VALUE`` equal to ``base``, lets its lanes send only packets at or
above ``base``, and uses packets of one message.

Both models find runs at release time, from a release frontier that each packet
leaving advances by its count. The RTL searches the early table when a packet is
queued instead, with the packet's end as the key. Section Early table and runs
shows that the two searches find the same entry, and the models were not changed
for it.
