AMARYLLIS-ARB design review
===========================

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it and recomputed
its budgets, and each finding below comes with the case that fails. A second
review of the fixed plan found six more cases (S1 to S6). The protocol models then
found five more (M1 to M5, Specification, section Protocol models), and writing the
RTL and the first synthesis four more (D1 to D4). Every fix is now part of the
Specification. Runs named ``+test=NAME`` are testbench runs, and the words in
parentheses name a case within the run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Four full lanes of 5-beat packets, all kept, need 3 lines a packet, 937.5 M
       lines/s or 1.10 per core cycle, at the writer, the banks, the release reads
       and a one-line output. The lanes cannot be held, so the FIFOs overflow.
     - serious
     - One line write per bank and cycle, up to four line reads per cycle from
       one block, and an output word of two 64-bit segments with their own
       start, end and empty count. Four full lanes then need at most 0.92 words
       per cycle.
     - ``+test=sustained`` (four full lanes of 4-, 5-, 7- and 9-beat packets,
       all kept, each lane on its own eight channels, with the refusal and
       overflow counters read after each length), ``+test=workload`` (four
       full lanes of 4- to 16-beat packets, intake figure)
   * - R2
     - With ``base`` at 250 and P250 and P259 lost on A, the early P252, P255,
       P257 and P260 were ordered by 8 low start bits, or against the ``base`` of
       259 that B's P250 leaves, so P260 left before P259 arrived. Behind a
       stalled output ``base`` can run 3,808 messages ahead, where 8-bit starts
       alias.
     - serious
     - No scan at all. When an in-order packet or a marker is queued, the slot
       manager looks up the exact pair of channel and packet end (16 bits) in the
       early table and keeps the hit with the entry. At release each member's
       end is looked up in turn. An entry at that key can only exist once
       ``base`` has passed it.
     - ``+test=reorder`` (A loses P250 and P259 and B fills both, runs across
       512, 65,536 and the 32-bit wrap, two fills with the output stalled whose
       runs lie 512 messages apart), release pipeline model (in its release frontier form)
   * - R3
     - A lane reset in mid-packet after a fill had moved ``base`` past an early
       packet: its bits no longer existed, its slot was freed while the run still
       counted it, messages 105 to 109 never left and no error was raised. An
       aborted in-order packet vanished silently from its queue.
     - serious
     - An aborted early packet that ``base`` has not reached is unmarked and
       discarded. Every other aborted packet that was accepted keeps its place and
       leaves truncated with ``dec_error``, and its messages are counted lost with
       channel and sequence. A standby second copy was not taken, because an abort
       is a fault or maintenance event that software sees.
     - ``+test=aborts`` (a lane reset in an early packet before its fill and
       after it, in an in-order packet queued behind a stalled output and in
       one leaving, one lane each), feed protocol model
   * - R4
     - A single-block packet cost the free list four accesses and an early packet
       the descriptor RAM three, 1.84 and up to 1.5 a cycle on single ports at four
       lanes of 4-beat packets, so the readers stalled and the FIFOs overflowed.
     - serious
     - Free blocks are kept in a map in flops with a four-block allocation
       queue. The packet record is written once and read at most once. Only
       in-order packets take a descriptor, written and read at most once.
       Writes never wait, and no RAM needs more than 0.92 accesses a cycle.
     - ``+test=sustained`` (four full lanes of 4-beat packets, all kept, and a
       16-packet run released among four full lanes of 7-beat packets, with no
       refusal or overflow)
   * - R5
     - The latency table left out the wait for a free window RAM cycle and the
       central write register, so the worst case was 15 core plus 2 lane cycles
       against 14 plus 2.
     - serious
     - A request may start on any cycle two after the previous start that is not
       a write-back, and the first line is copied from the store's lane input
       register straight into the output packer. The stages add up to 13 core
       plus 2 lane cycles, and the pointer synchronizer overlaps the second lane
       cycle, so the worst case is 10.8 plus 2.
     - ``+test=latency`` (240 packets, each alone on an idle block, over all
       four lanes and many phases of the lane clocks, worst figure printed)
   * - R6
     - Sixteen channels with 16 early single-block packets each take all 256
       blocks within 2.6 us. The retransmitted fillers find no space and nothing
       is ever released.
     - serious
     - Early packets may hold or reserve at most 48 blocks. A packet reserves 24
       blocks until its lane's reader holds its last beat and then its blocks in
       use, so 208 blocks remain for in-order packets and fillers.
     - ``+test=reorder`` (early packets on 16 channels up to the early limit,
       then the fillers and the refused packets again, every message leaves)
   * - R7
     - A's P101 (16 beats) is early and B's P100 fills two cycles later and cuts
       through. The run reads P101's line 4 at cycle 28, three cycles before it is
       written.
     - serious
     - Each lane keeps in-flight records with the lines written. A channel enters
       the heap only with a complete head, and a run member still being written is
       read behind its writer.
     - ``+test=reorder`` (a long early packet overtaken by a short filler on
       another lane, two run members still being written on two lanes when
       their filler arrives), release pipeline model
   * - R8
     - Every copy of seq 1000 with ``n`` 300 was dropped as beyond the window, and
       every later packet of the channel then lay beyond it too.
     - serious
     - A count above 224 is a format error, because 192 beats cannot hold more
       messages. It is dropped and counted, and the header rules are stated.
     - ``+test=errors`` (header rules one packet at a time: ``n`` of 0, 225 and
       300, partial overlaps, unknown channels and beyond the window, with
       their counters, then the channel goes on in order)
   * - R9
     - Every packet started in banks 0 and 1.
     - minor
     - Line ``i`` goes to bank ``(i + head block) mod 4``.
     - ``+test=sustained``, ``+test=workload``
   * - R10
     - With 16 ring and 16 early slots per channel, one hot channel with
       ``dec_ready`` low drops its 17th packet while 240 blocks are free.
     - minor
     - Replaced by the fix of S1. The 32 slots form one ring of in-order packets,
       further packets chain behind it, and early packets use the shared early
       table.
     - ``+test=stall`` (one hot channel with ``dec_ready`` low, 200 packets
       queued, most of them chained behind a full ring, none dropped)
   * - R11
     - A coarse arrival stamp wraps in about 77 us, after which queued heads
       compare as new.
     - minor
     - Replaced by the fix of S5.
     - ``+test=stall`` (the case of S5)
   * - R12
     - Four lanes of 3-beat packets send 521 M headers/s against the tracker's
       425 M.
     - minor
     - Full rate is specified for packets of four beats or more, and the FIFO
       overflows that shorter packets cause are counted per lane.
     - ``+test=errors`` (200 2-beat packets on each lane, overflow counted on
       every lane)
   * - R13
     - The tracker's stage 1 has about 24 gate levels after the RAM's clock to
       output, and core insertion from the north edge is estimated at 330 to
       370 ps against 350.
     - minor
     - None yet. Both are kept as risks because only placed timing at the slow
       corner and the first clock tree can settle them. The core trunk runs to the
       centre of the block.
     - placed and routed timing in ``runs/placement.rst`` (+9.5 ps) and
       ``runs/clock_gates.rst`` (the stage-1 path is the worst placed path at
       -87.9 ps with ideal clocks, and the routed layout has +69.2 ps), and
       the core clock tree in the same record (335.2 ps insertion, 127.3 ps
       skew against 80 ps, still open)
   * - R14
     - Scan outputs in ``func`` would need a budget against the functional clocks.
     - minor
     - They carry no functional data in ``func``, and the constraints say so with
       the reason.
     - ``signoff run --early`` in both modes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - With ``dec_ready`` high, a 192-beat in-order packet cuts through at lane
       speed for 492 ns while another lane brings 48 short in-order packets of the
       same channel. The channel's ring fills behind the slow packet, and the rest
       are dropped with the buffer nearly empty.
     - serious
     - Each channel's 32 descriptor slots form one ring of in-order packets. When
       the ring is full, further packets chain behind the last one accepted
       through a 256-entry next-packet table, so only buffer space limits a
       channel.
     - ``+test=sustained`` (at the run's seed a 192-beat packet cuts through
       while another lane brings 48 short packets, which fill their own
       channel's ring and chain behind it with ``dec_ready`` high, none
       dropped), the same case with the 48 short packets on the long packet's
       channel, ``+test=stall`` (the case of R10).
   * - S2
     - The plan kept one maximum packet per lane (96 blocks) from early packets.
       Six 192-beat early packets then hold 144 blocks, and four lanes of
       back-to-back 192-beat in-order packets have eight accepted at once, needing
       192. Fillers and in-order packets are refused while the early ones wait.
     - serious
     - Every accepted packet reserves 24 blocks at its verdict and is counted by
       its blocks once its reader holds its last beat. Early packets are capped at
       48 blocks, and the 208 left cover three open packets, one complete packet
       per lane waiting for the output, the spare blocks and 12 blocks for fillers
       and output lag (Specification, section Blocks).
     - ``+test=sustained`` (six 192-beat early packets, of which the early
       limit takes two, against four lanes of back-to-back 192-beat in-order
       packets, none refused, then the fillers and the refused packets again;
       four trials from a core reset with new lane phases, in which two 192-beat
       early packets wait while every lane sends six back-to-back 192-beat
       packets and one lane sends their filler after its second or third, none
       refused and all 27 left)
   * - S3
     - After a core reset no rule set a channel's first ``base``, and a gap that no
       replay ever fills stalled its channel for good.
     - serious
     - The first well-formed packet from the A or B line synchronizes a channel,
       and replays on an unsynchronized channel are dropped. The SKIP command moves
       ``base`` past the gap, or sets it on an empty window.
     - ``+test=sync`` (replays dropped on an unsynchronized channel, channels
       synchronized by A and by B, a SKIP over a gap that nobody resends, a
       SKIP on an empty window)
   * - S4
     - On one channel with every second packet early and then filled, each filler
       made the recheck read up to 16 descriptors, far beyond the descriptor RAM's
       one access a cycle.
     - serious
     - Early packets live in a 64-entry table in flops, and runs are found by one
       exact-match lookup a packet, with no descriptor reads.
     - ``+test=reorder`` (60 early packets alternating with their fillers at
       full rate on one lane, then on two lanes), ``+test=sustained`` (the
       16-packet run of R4)
   * - S5
     - A 9-bit time stamp wraps during a long output stall, and the oldest head
       then compares as new.
     - minor
     - The stamp counts accepted packets in 12 bits and is compared modulo 4096.
       A stall cannot wrap it, because the buffer holds at most 256 packets.
     - ``+test=stall`` (the stamp brought close to the 4096 wrap, then a head
       on every channel queued across it during an output stall of 5,000 core
       cycles, oldest first)
   * - S6
     - A lane clock that stops in mid-packet leaves the packet open for ever. A
       cut-through or run member behind it holds the release engine, and the
       output stops.
     - serious
     - A reader whose FIFO stays empty in mid-packet for ``TIMEOUT`` core cycles
       (4096 by default) aborts the packet as a lane reset does and discards beats
       up to the next start beat. While the output waits on a lane, the lane must
       also write one line every 4.5 core cycles with 32 cycles of slack, or its
       packet is cut the same way. A lane that keeps this pace is not cut for
       buffer space. A packet cuts through only while at least ``CUT_SPACE``
       (237) blocks are unreserved, the room for what three full lanes bring
       during the hold. A run member or chained packet still being written is
       read behind its writer only under the same count (213 blocks with its
       own reserved). Otherwise its run is parked in its lane's entry until
       its end, while the output serves other channels, and a packet that
       still waits behind its lane's current packet is held until it is
       current (Specification, section Packets read behind their writer).
     - ``+test=aborts`` (under the packet that cuts through: a stopped lane
       clock, an idle lane and a lane with gaps of a third of ``TIMEOUT``, all
       at the default ``TIMEOUT``, and one beat every 60 lane cycles at 300,
       each with the other three lanes at full rate for the whole stall, none
       refused), ``+test=sustained`` (a 192-beat packet beside three full
       lanes of four-beat packets, with the block idle, with ``dec_ready`` low
       for 250 core cycles and with the early share held, leaving whole with
       none refused), ``+test=reorder`` (a 192-beat run member still being
       written beside three full lanes, and a second run parked while a
       chained packet's channel waits, every packet whole, none refused)

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Two SKIPs fill a ring of two with markers, and the next in-order packet
       chains behind a packet that has already left, or in a longer ring leaves
       ahead of the marker.
     - serious
     - A SKIP is refused unless the ring has two free slots, so a marker is never
       the last entry of a full ring.
     - ``+test=stall`` (a SKIP refused on a full ring of the hot channel),
       ``+test=sync`` (a marker queued behind in-order packets, and a ring held
       at 30 and 31 entries: the SKIP is taken at 30 and refused at 31, and the
       packets after the gap chain in order), both models.
   * - M2
     - An aborted early packet is unmarked, and a replay of it is accepted before
       the reader's discard reaches the store, so two early entries match one
       start.
     - serious
     - The store removes the early entry on the unmark verdict and frees the blocks
       on the discard.
     - Feed protocol model, ``+test=aborts`` (a lane reset inside an early
       packet, its replay on another lane 0 to 20 core cycles after the reset
       and before its filler, the packet leaving exactly once).
   * - M3
     - A reader with lookahead gets a third packet accepted while the end of its
       first still waits in the end handshake, and the store pairs lines and ends
       with the wrong packet.
     - serious
     - A reader sends a header only while fewer than two of its accepted packets
       are unfinished, counting an end still in the handshake.
     - ``+test=sustained`` (four full lanes of 4-beat packets, and seven
       2-beat packets on each lane at once, while the writer asserts that no
       lane has a third accepted packet), feed protocol model
   * - M4
     - A cut-through packet is aborted after every line written so far has left
       without an end, so no line is left to carry ``dec_eop`` and ``dec_error``.
     - serious
     - One extra zero beat with ``dec_eop``, ``dec_error`` and ``dec_empty`` 7
       closes the packet.
     - ``+test=aborts`` (an in-order packet reset after 50 of its 96 beats while
       it cuts through, closed by the extra beat at the run's seed), release
       pipeline model
   * - M5
     - In cut-through the last line leaves before the writer's end, and freeing
       the head block then lets another packet take it while the end is pending.
     - serious
     - A block is freed only once it has been read and its packet has ended.
     - ``+test=latency`` (240 packets, each cut through an idle block, while
       the free list asserts that no block is freed twice or while it waits in
       the allocation queue), release pipeline model

RTL and first synthesis
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - In the plan's pipelined heap the root lags the leaves by a cycle a level,
       so a channel just taken still shows at the root in the next cycle and is
       taken twice.
     - serious
     - The heap is an ordered list with one insert and one pop a cycle. An
       arrival is compared with every entry in one cycle and placed in the next.
     - ``+test=stall`` (heads of every channel queued behind a stalled output
       leave oldest first), the heap's assertions in every run
   * - D2
     - One busy channel of short packets with ``dec_ready`` high gets one ring
       entry every eight cycles through the heap, below the full packet rate.
     - serious
     - A head that becomes releasable while no channel waits in the heap goes
       straight to the release engine. That alone left one ring entry every
       four cycles, because each entry waited for its descriptor to be read
       back. The slot manager now prefetches the next two ring entries of the
       channel in the engine, and at each finish the channel keeps the output
       while its next entry is ready and no visible head is older.
     - ``+test=single_channel`` (one channel on four full lanes, 2,400 packets
       of 4 beats, ``dec_ready`` high) passes, at 0.920 output words a cycle
       (``runs/bench.rst``). Before the change it carried about 0.51 words a
       cycle, and 61 packets were refused for space and 2,032 fell beyond the
       window.
   * - D3
     - A 192-beat packet cut through while other lanes are busy holds the output
       at lane speed for its whole length, and the buffer fills behind it.
     - minor
     - Cut-through only when the heap is empty, the release side is idle, no
       other packet is being written or waits to be written and at least
       ``CUT_SPACE`` (237) blocks are unreserved.
     - ``+test=sustained`` (four lanes of back-to-back 192-beat packets, none
       refused), ``+test=latency`` (each packet cuts through an idle block,
       and twelve packets cut through beside an early packet that waits for
       its filler)
   * - D4
     - The first synthesis gave 86,524 cells at 64 channels against about 50,000
       placed instances.
     - serious
     - ``CHANNELS`` is 48 (81,578 cells). The rest is function: lane FIFOs in
       flops, the early and next-packet tables and the counters. The placed
       block has 92,629 instances, so the target stays missed.
     - ``runs/first_synthesis.rst``, ``runs/placement.rst``

Two changes made while writing the RTL have no failing case of their own and
keep the order that the plan gives. The run search moved from release time, with
a release frontier per channel, to queueing time. The writer takes one line per
bank and cycle instead of one per bank pair, and the reader up to four lines of a
block per cycle. These changes and D1 to D3 have not yet been through a review by
readers outside the design.

Release selection
-----------------

The fix of D2 prefetches the ring entries behind the head of one channel and
lets that channel keep the release engine while its next entry is ready and no
older head is visible (Specification, sections Release selection, Prefetch of
the next ring entries and Order between channels). It was reviewed before its
RTL was written, from outside the change, with the specification and the frozen
RTL as input. The cases were worked by hand, cycle by cycle, and five faults
came out (P1 to P5). These cases showed none: back-to-back packets on one
channel with an older head of another channel in the heap, a recheck run in
the middle of the kept channel's stream, ``dec_ready`` low in mid-packet and
for long stretches, a lane reset cutting an in-order packet whose descriptor was
prefetched, an early packet unmarked, core and lane resets with a prefetch read
in flight, a SKIP marker as the next ring entry, the 32-slot ring wrapping with
a chain behind it, and cut-through with the heap empty.

The release run (``+test=release``) drives each case through the ports. Its
check of order between channels flags a ring entry that leaves ahead of an older
ring entry of another channel when the younger one was selected at least 60
core cycles after the heap could show the older one, so it bounds the windows
below without timing them. With both margins set to zero the check fires on the
frozen RTL's read-back window. The exact order of the kept-channel case fails on
the frozen RTL of commit 5baf0f4 (channel 2 leaves at place 12 of 31). The
change's RTL of commit 35ed9f3 carries the fixes of P1 to P4, and on it every run
passes in the sign-off bench, the release run included (73 us of simulation,
2.4 s).

To see that the cases reach the faults, each fix was taken out of a copy of the
change's RTL in turn and the release, single-channel and workload runs were
repeated. The Covered by column gives what failed. A copy in which a kept
channel ignores older heads fails only the kept-channel case of the release
run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Channel X is released with a word and an older head of channel Z is
       popped in the same finish cycle, while a prefetch read of X's next slot
       is issued in that cycle. The word lands after the switch and becomes the
       first word of Z's queue. Z's head finishes in the next cycle, X's own
       head is not visible yet, and X's packet is kept as Z's next ring entry.
       It leaves ahead of X's older packet, and Z's ring advances past an entry
       it never sent.
     - serious
     - A clear of the queue, also at a change of the prefetch channel, wins over
       everything in its cycle: the word landing then and the word of a read
       issued then are both dropped.
     - ``+test=release`` (channels 3 and 4 alternating behind a stall, so the
       channel changes at every finish, then four channels with ``dec_ready``
       dropping in mid-packet). Only this run fails when a change of channel
       keeps the landing word.
   * - P2
     - One channel, heap empty. A finish with an empty queue falls in the cycle
       after the next entry was written, so a prefetch read of that entry is
       issued in the clearing cycle while the ring advance asks for its refill.
       The entry is refilled as the head and also kept from the queue at its own
       finish, so it leaves twice and the entry behind it never leaves.
     - serious
     - As P1: the word of a read issued in a clearing cycle is dropped.
     - ``+test=single_channel``, ``+test=workload``, ``+test=release``. All
       three fail when a clearing finish keeps its read, on a second copy of a
       packet or a block freed twice.
   * - P3
     - A kept entry is a marker, or is taken while the token queue has room, and
       finishes in the cycle after the keep. Its successor is still being written
       and goes into the head cache at the edge at which the earlier kept advance
       clears that entry. If the clear wins, the writer's end never brings the
       channel back to the heap and every later packet of it waits for ever.
     - serious
     - The fill of the head cache wins over the kept advance's clear.
     - ``+test=release`` (two-beat packets kept behind a stall, then two
       markers and a 40-beat packet still being written). With the clear
       winning, channel 27 stops in the second pass. ``+test=single_channel``
       also fails then, and the slot manager asserts on a lost fill.
   * - P4
     - A channel released with no word waits for its refill, while the port
       served entry writes and then prefetch reads first. At four full lanes of
       4-beat packets only about 8% of cycles were left for it, and at one header
       every two cycles none, so a kept channel could pass that channel's older
       head for as long as its own traffic lasted.
     - moderate
     - A refill goes ahead of a prefetch read, so the read-back waits only for
       an entry write, a direct entry, refills of lower-numbered channels and a
       filling arrival queue. The specification states the window.
     - Not covered. With the prefetch read put back ahead of the refill,
       ``+test=release``, ``+test=single_channel`` and ``+test=workload`` all
       pass, because no case holds the tracker at one header every two cycles
       on a kept channel and the order check allows 60 cycles.
   * - P5
     - The order windows of the change left out heads selected before a stall.
       The held register keeps the head chosen at the last finish, and the
       packets already selected leave first when the output moves again, even
       though an older head of another channel completed during the stall.
     - minor
     - A window for heads selected ahead is stated, with its depth: the held
       register, two tokens, one record read, three packets and the line
       reader's next and current packet. The frozen design behaves the same.
     - ``+test=stall`` (heads completed out of stamp order behind a stalled
       output), ``+test=release`` (the order check allows 16 packets selected
       ahead of the first word at the pins)

Core activity gate
------------------

The subsection Core activity gate of the Specification (section Clocking) puts
one more gate, ``u_core_gate``, behind the core clock multiplexer. It was
reviewed before its RTL was written, against the rest of the Specification, the
requirements and the frozen RTL, which does not contain it yet. We worked these
cases by hand, cycle by cycle, with the frozen RTL's signals: a first beat in the
cycle the gate closes, a recheck, timeout or release pending while the lanes are
idle, a counter read during idle, each reset alone during idle and at wake,
``dec_ready`` low when the gate would close, and scan shift and capture. We also
counted the free flops and unit gates in the RTL and recomputed the budget from
run 14. Nothing was simulated.

The list of free flops matches the RTL exactly. There are 147: per lane 10
write-pointer synchronizer flops, 10 read-pointer flops, 3 flops of the overflow
toggle synchronizer and 2 of the read-side reset synchronizer, then 2 for the
core reset, 2 for the register request, 11 in the free list, 29 in the packer
(``pending_slot`` included) and the tracker's 3 stage valids. Every other core
flop sits behind one of the 73 unit gates, and the window RAM is the one other
load on the ungated clock. The cases below fail or are left open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Core reset released at edge r, when ``u_core_reset`` stage 2 rises. The
       wake rule names the lane readers, the register block, the store and the
       tracker, but the two flops of ``u_core_reset`` are in the top and the 25
       read-side flops of each lane are in ``arb_lane_fifo``, so no wake flop is
       defined to see them. If the wake flops are cleared by ``core_reset_n``, as
       every other core flop is, they hold 0 after edge r. The free list needs
       edge r+1 (``unit_wake`` holds ``!store_ready``), and the gate passes it
       only because every ``fifo_flush`` is still high while the lane write sides
       wait for ``store_ready``. The argument in the subsection does not say
       this, and no run can show the gap because the flush always covers it.
       The reset synchronizers also clear asynchronously, so a change term over
       them samples an asynchronous change, which the subsection rules out.
     - moderate
     - Wake flops take no clear, or are set by the core reset, so that they load
       the reset terms at edge r. The read-side flops of a lane go to its
       reader's wake flop and ``u_core_reset`` to the register block's. A reset
       synchronizer counts only its release (stage 1 high, stage 2 low), which
       is synchronous, and its assertion enters through the direct terms. The
       checks written on ``clk`` in each unit stay on ``core_clock``, because
       the tracker's ``$past`` properties count edges.
     - New activity gate bench, case ``reset_release_lanes_open`` (core reset
       with the lane write sides held out of reset, so ``fifo_flush`` is low at
       edge r+1), with the gate assertion on. ``+test=resets`` with the
       assertion.
   * - G2
     - ``dec_ready`` reaches only ``u_out_gate`` (``out_load && (skid_valid ||
       push)``) and ``u_skid_gate`` (``!out_load && push``). Both are 0 unless
       ``skid_valid``, ``carry_valid`` or ``count != 0`` holds, and each of those
       held ``u_word_gate`` open at the edge before, so the store's wake flop is
       already 1 whenever a change of ``dec_ready`` matters. With a word at the
       pins ``out_word.valid`` keeps ``u_word_gate`` open at every edge, so the
       gate never closes during a stall, unlike the case in the subsection. The
       term itself adds a path from a port with 590 ps of input delay to the
       earliest clocked cell of the core, 150 to 250 ps ahead of the packer's
       gates, where run 14 has 92.1 ps of setup slack on ``dec_ready`` at SS.
     - moderate
     - Drop the term and ``dec_ready_q``. The case text should say that a
       stalled word keeps the gate open.
     - ``+test=stall`` and ``+test=release`` (``dec_ready`` dropping in
       mid-packet and long stalls) with the gate assertion on. The port's setup
       slack in sign-off timing.
   * - G3
     - The store's wake flop takes the OR of 43 gate enables, the four
       ``bank_ce`` terms among them with 46 ps of slack at their gates, and 40
       change terms (free list 11, packer 29), gathered from the banks to the
       packer. That adds four to six gate levels and a wire across the store
       behind the latest enables, while the wake flop's clock arrives only the
       gate-to-leaf branch later than the bank RAM gates. The subsection gives
       no slack for this path. It also speaks of about 20 wake flops, while its
       rule gives seven and ``dec_ready_q``.
     - moderate
     - Place a wake flop beside each late gate group (each bank RAM gate, the
       descriptor and link RAM gates, the packer) and OR after the flops. From a
       wake flop at 337 ps insertion to the activity gate at the root there is
       about 800 ps before setup and uncertainty. State the count and that
       slack in the subsection.
     - SS setup of the wake flops' data pins in the first synthesis and layout
       with the gate.
   * - G4
     - The Specification keeps the core insertion within 350 ps. Run 14 has
       337.0 ps, with SLVT buffers on the trunk. A gate in series at the root
       adds at least one stage: run 12b, which held 57 gates at the root,
       reached 349.4 ps from run 10's 335.8 ps and added about 2,400 hold
       buffers. The subsection puts the gate there, makes the trunk below it LVT
       and gives no insertion figure, with 13 ps of room left.
     - moderate
     - Budget the insertion in the subsection. The activity gate takes the
       place of the first trunk buffer at a drive the wrapper must allow
       (``arb_clock_gate`` is fixed at ICGx1), and SLVT stays on the path to the
       latest register. Check it with a clock tree run on run 14's placement
       before the RTL.
     - ``core_clock_tree`` in sign-off (``core_insertion_ps``) on that run.
   * - G5
     - ``ram_ce`` is ``(start & ~forward_next) | write_now``, and
       ``forward_next`` compares ``s2_request.channel`` with the grant-muxed
       ``granted.channel``, so ``ram_ce`` ends the path from ``req_valid``
       through the round-robin pick and the request mux. Today it is timed at
       the macro's ``ce_in`` at the RAM clock pin. As the gate's enable it is
       captured one branch earlier, and run 14 gives no slack for it. The
       function holds: ``start`` opens ``u_gate_stage1``, and ``write_now``
       needs ``s3_valid``, which follows the stage 3 enable ``s2_valid`` of the
       edge before. The RAM model returns X after an idle edge, and behind a
       gate it never sees one, so the bench loses that check.
     - minor
     - Open the RAM gate on ``(|req_valid & ~s1_valid) | write_now``, all from
       flops, and keep ``ram_ce`` on ``ce_in``. A forwarded start then clocks
       the macro with its chip enable low, and its data is not used. Give
       ``arb_ram_window`` the ``test_enable`` port of the other RAM wrappers.
     - SS setup of the RAM gate's enable. ``+test=sustained`` (one header every
       two cycles on one channel, so forwarded starts occur).
   * - G6
     - The budget gives 1,509.6 - 625.9 - 26.8 = 856.9 uW, but the 625.9 uW of
       the tree above the gates includes 9.8 uW of leakage, which stays because
       the trunk below the activity gate still leaks in the idle window. The
       base is 866.7 uW, the room is 315 uW at 15% and 237 uW at 14%, and the
       120 uW target gives 12.5%. No estimate backs the 120 uW. The free branch
       must reach the FIFOs at the west edge, the tracker and the packer at the
       full core insertion, where the trunk drew 626 uW.
     - minor
     - Correct the figures and estimate the free branch from the clock tree run
       of G4 before the RTL.
     - ``make power-report`` on the first layout with the gate.
   * - G7
     - A feed is down through the overnight session with its ``lane_rst_n``
       held low. That lane's ``fifo_flush`` stays high, and its reader's
       ``control_active`` contains ``lane_flush``, so both ``core_active`` and
       ``u_control_gate``'s enable are 1 at every edge. The activity gate never
       closes, and idle power stays at run 14's figure.
     - minor
     - Qualify the flush with a free flop per lane that is set at the first edge
       with ``fifo_flush`` high. ``core_active`` and the reader's
       ``control_active`` then take the flush only until that edge, and the
       assertion still enters directly.
     - New activity gate bench, case ``lane_held_in_reset`` (one lane held in
       reset through the idle window, counting edges of the gated branch).

These cases showed no fault. A first beat in the closing cycle reaches the free
write-pointer synchronizer, whose last stage loads the reader's wake flop, and
``fifo_valid`` opens ``u_control_gate`` at the next passed edge. A pending
recheck, timeout or release holds its unit's enable (``input_state``,
``stage.valid``, ``refill_pending``, ``front_valid``) at every edge. A counter
read opens ``u_access_gate`` at the edge after ``request_seen`` changes. A lane
reset enters through ``fifo_flush``, and a management reset reaches the core only
as a request withdrawal through the free synchronizer. Behind a closed activity
gate a unit gate's latch is transparent, so it holds the enable present at the
next passed edge. An asynchronous reset that asserts near an edge can shorten a
pulse only at gates whose own enable changes with it, as in the frozen design.
Scan shift opens every gate through ``scan_en``, and capture needs no pattern.

The RTL was written after this review, and each finding was settled as
follows. The layout figures are those of run 15 (``runs/activity_gate.rst``).

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - ID
     - What the RTL does
     - Shown by
   * - G1
     - Wake flops have no reset, so they load the reset terms of the enables at
       the edge at which the core leaves reset. Synchronizer last stages that
       reach enables directly (``fifo_valid``, ``request_seen``, the overflow
       toggle) are direct terms, and the reset synchronizers' assertion enters
       as ``!core_reset_n`` and ``lane_flush``. No wake flop samples a first
       stage or an asynchronously cleared flop.
     - The gate assertion in every bench run, including ``+test=resets`` and
       the activity gate bench's ``resets`` case. The case
       ``reset_release_lanes_open`` was not written.
   * - G2
     - No ``dec_ready`` term. The packer's wake flop also leaves out the output
       and skid gate enables, which read ``dec_ready``, and takes ``push`` in
       their place, since those gates open only on ``push`` or a held skid
       word. With them in, the first clock tree run had 9.1 ps of setup slack
       from ``dec_ready`` to the wake flop.
     - The gate assertion, which checks the packer's full ``clock_request``,
       in ``+test=stall``, ``+test=release`` and the ``ready`` case.
   * - G3
     - Seventeen wake flops: one per lane reader, register block, tracker,
       free list, heap, packer and release pair, one for the writer's unit and
       inputs, one per bank, and two for the slot manager's unit and
       descriptor RAM. With the 147 free flops, the free branch has 164
       registers.
     - Setup met at every corner in run 15.
   * - G4
     - The activity gate drives the trunk from the mux, and the free branch
       hangs from a buffer of its own beside it. Core insertion 330.8 ps and
       skew 46.5 ps on run 15's final layout.
     - ``core_clock_tree`` on run 15.
   * - G5
     - The RAM gate opens on ``|req_valid & !s1_valid | write_now``, and
       ``ram_ce`` stays on the macro's pin. An assertion checks that the chip
       enable never rises with the gate closed.
     - Every bench run. Setup met in run 15.
   * - G6
     - The figures in the Specification are corrected. The free branch drew
       153 uW on run 15 against the 120 uW aimed at.
     - ``idle_power_ratio`` on run 15.
   * - G7
     - Fixed in release 1.4 as a metal-only ECO on release 1.3's layout
       (section Lane held in reset): a flag per lane on the reader's control
       clock lets the flush reach the control gate and the activity gate only
       until the control registers have taken it.
     - Gate bench case ``lane_held_in_reset`` on the RTL and on the ECO
       netlist (own check ``lane_reset_gate``). ``idle_power_ratio`` holds
       lane 0 in reset through its idle window: 19.38% on release 1.3's
       layout, 14.06% on the ECO layout (``runs/idle_power_lane_reset.rst``).
       Both checks passed in release run 28 of release 1.4. Findings E1 to
       E11 below.

Lane held in reset
------------------

The G7 fix (``eco/``) was reviewed once, by a reviewer who read only the
Specification, the Interface, the proposed specification text, the RTL
change, the ECO plan and the ECO change list. The findings stand below with
their state on this commit.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 22 18

   * - ID
     - Finding and failing case
     - Kind
     - Fix
     - Covering test, state
   * - E1
     - The flag can be set at the edge at which ``lane_flush`` rises while
       ``frame_seen`` misses it: the first header after an earlier reset
       sits in the beat register, ``laneN_rst_n`` falls inside the sampling
       window, the flag samples the flush with the old ``frame_seen = 0``,
       and ``frame_seen`` is set by the start beat. ``flush_change`` is then
       0 and the control gate stays closed for the whole reset, so
       ``frame_seen`` stays set and the first start beat after the release
       counts lost frames, which the Interface forbids.
     - bug (asynchronous, rare)
     - The flag also waits for an empty beat register
       (``lane_flush & !frame_seen & !beat_valid``), since ``frame_seen`` is
       set only from a start beat there. In the cluster the NAND2 takes both
       QN pins and a NOR2 replaces the first change list's inverter.
     - Done in the RTL patch and the change list. The race needs two flops
       that sample one edge differently, which neither the zero-delay RTL nor
       the gate simulation can show. The gate bench's first header sweep puts
       the reset on the edge at which the first header after an earlier reset
       sits in the beat register, and checks the frame counter after the
       release, on the RTL and on the ECO netlist (``lane_reset_gate``); that
       checks the added term's function only. No RTL assertion was added,
       because in zero-delay simulation it cannot fire with or without the
       fix. From release 1.5 the flag takes the synchronized flush (G8), so
       the race cannot arise.
   * - E2
     - The first change list put the spare flop after the link's hold
       buffers, with nothing between the flop and the next flop's SI, so
       shift-mode hold at FF lost the buffers' delay.
     - hazard
     - The flop now takes frame_seen's QN and drives the old link.
     - Scan shift check on the ECO netlist (21,550 flops, passed before
       the change, and 21,550 flops after it, run 27); shift hold at FF by
       sign-off: +12.3 ps (run 27), as for the rest of the chain. Done.
   * - E3
     - The ECO plan named five cells and a tap at the flush net; the change
       list takes the flush from the inverted copy at the control gate
       through the cluster's second inverter, six cells.
     - documentation
     - Bring the plan in line with the change list.
     - Done (``eco/g7_lane_reset_wake.rst``).
   * - E4
     - The change list cites a 4.4 ps setup miss that the plan says was not
       timed.
     - documentation
     - Record the run: tapping the flush net at the reset synchronizer's
       gate made the flow's own setup at SS -4.4 ps on lane 2's flush paths
       into the reader; the tap near the reader gave +36.1 ps.
     - Flow timing of the ECO layout. Recorded here.
   * - E5
     - The new paths to the activity gate's enable run from a gated leaf to
       the root gate, and lane 3's reader is far from the gate.
     - hazard
     - Time them; use a grid cluster's buffer as a repeater where needed.
     - Sign-off's slack check on the ECO layout passed, the worst paths
       being release 1.3's (run 27). The new paths, timed one corner a
       session by ``tests/eco/g7_paths.tcl``: setup at SS at least +63.0 ps
       (lane 0, through the buffer to the activity gate), hold at FF at least
       +42.3 ps (lane 3, into the flag). No repeater was needed.
   * - E6
     - The plan said the flop takes the leaf net nearest the cluster; the
       change list takes frame_seen's clock net and did not check that it
       lies below the reader's control gate.
     - hazard
     - The change list now traces that net back to
       ``u_control_gate`` and stops otherwise.
     - Done; the trace passed for all four lanes.
   * - E7
     - Scan chain bookkeeping: the chain that gains a flop, and the unused
       spare list, are not stated.
     - documentation
     - The scan shift check derives both from the netlist.
     - Scan shift check on the ECO netlist: 16 chains, 21,550 flops, 24
       unused spares. Passed.
   * - E8
     - The spare flop's name does not match the RTL register, and it has
       only QN.
     - hazard
     - None needed if the proof pairs it.
     - Sign-off's equiv (against the resynthesized patched RTL) and rtl on
       the ECO layout passed.
   * - E9
     - The flag samples the asynchronously asserted flush and drives both
       gate enables through the XOR with no flop stage, and in scan capture
       its D is constant, so some stuck-at faults are untestable.
     - hazard
     - A crossing entry with its reason and an MTBF estimate, and the
       untestable faults listed.
     - The flush enters through the existing reset entry of the sign-off
       configuration (the FIFO's core-side reset synchronizer), whose reason
       covers every register that samples its assertion, and sign-off's
       crossings check passes on the ECO netlist. The Specification (Core
       activity gate, Lane held in reset) gives the reasoning on
       metastability: one sampling window a lane reset, a few resets a day,
       and the whole core period to resolve; no figure was computed. The
       stuck-at faults were not analysed, since the project has no fault
       simulator. From release 1.5 the flag and both gate enables take the
       synchronized flush (G8), so the first half no longer holds; the
       synchronizer's first stage has 988.8 ps to resolve at SS. Open: no
       MTBF figure and no stuck-at analysis.
   * - E10
     - The verification record has a placeholder, the bench allows one to 24
       cycles where the table gives exact counts, and cases are missing
       (reset during a packet, core reset or scan mode with a lane held in
       reset, gate simulation of the ECO netlist).
     - documentation
     - Fill the record and add the cases.
     - Cases added to the gate bench (a cut packet, a core reset and a scan
       shift with a lane held) and run on the ECO netlist by the own check
       ``lane_reset_gate``. A release must pass exactly two edges. The ECO
       plan's verification section now points to the run records of the
       ECO layout (``runs/eco_g7.rst``, ``runs/lane_reset_gate.rst``,
       ``runs/idle_power_lane_reset.rst``). Done.
   * - E11
     - The Core activity gate text still says direct terms are synchronizer
       last stages or asynchronous resets, and a random start needs a core
       reset.
     - documentation
     - Correct the specification text.
     - Done: the Specification names ``flush_change`` as the direct term and
       says that it holds a gated register, and its Reset paragraph gives the
       flag's state from a random start.

Release details after the last review
-------------------------------------

We worked the two release details that followed the last review, the finish held
for a landing word (``follow_wait``) and the keep terms and prefetch gate of
commit a5c9dba, against the sections Release selection, Prefetch of the next ring
entries and Order between channels. A held finish in ``SEQ_IDLE`` moves to
``SEQ_CHAIN`` and finishes at the next edge, because ``load_allowed`` is 0 in the
held cycle, so no selection can clear the queue, and the landed word makes
``follow_count`` 1. A head that reaches the place stage in the held cycle is
seen by the keep at the delayed finish. The direct finish has no hold term, but
a cut needs an empty ring at its verdict, so no prefetch read of its channel can
be in flight. The new ``load_allowed``, ``keep`` and ``pop`` equal the old terms
in each state. The wider ``u_follow_gate`` enable covers every change of the
prefetch registers, since a change of ``follow_channel`` needs ``pop`` (with
``front_valid``) or ``resume_valid`` (with ``refill_landing`` or
``end_event.valid``). With the rings empty it is 0, so it does not hold the
activity gate open. No fault was found.

Testbench
---------

The first gate simulations of the activity gate layout found a fault in the
testbench, not in the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - ``+test=resets +seed=10`` failed on the final netlists of runs 16 and
       19, from the random starts, with ``mgmt_rdata`` nonzero after a
       management reset and before any access. The bench judged the
       management port whenever ``scan_mode`` was high, and its random start
       holds ``scan_mode`` high from 13 to 58.5 ns. There the reset
       synchronizers hold every domain out of reset and the management chain
       shifts bits into the flops behind ``mgmt_rdata`` and ``mgmt_ack``. Run
       14's chain order happened to leave zeros there.
     - serious (a release could not be signed off; no design fault)
     - While ``scan_mode`` is high the bench judges no output, except in the
       resets run's capture case, which enters scan mode from a known state
       with ``scan_en`` low. When it falls, each port check restarts with the
       settle count of a reset, and ``mgmt_rdata`` must read 0 again only
       after the next management reset. The interface document (section Scan
       mode) states what the outputs carry in that window. A copy of the RTL
       whose ``mgmt_rdata`` keeps its value through a management reset still
       fails the resets run, and that copy is a fault of the sign-off
       configuration.
     - ``+test=resets`` with seeds 10, 1, 2, 3 and 13 on the synthesis netlist
       and on the final netlist of run 19, from three random starts and from
       all ones (``runs/gatesim_resets.rst``), and every release run's gate
       simulation (runs 20 and 21 passed it).

Lane flush synchronizer
-----------------------

The lane reader took its lane's flush, which rises asynchronously to the core
clock, directly as data until release 1.4. Reading the reader's RTL found the
hazard below (G8), and release 1.5 fixes it as a functional ECO on release
1.4's layout (``eco/g8_lane_flush_sync.rst``).

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - ID
     - Finding and fix
     - Shown by
   * - G8
     - ``lane_flush`` reached ``input_state``, the request, abort, orphan and
       skip terms, ``next_flushed``, the frame reference, the G7 flag and five
       clock gate enables. At the edge at which it rises some of them could
       take it and others not; with ``input_state`` cleared and the packet's
       close missed, the lane took no header until a core reset. Fix: the
       reader takes the flush through ``u_flush_sync`` (``arb_sync`` on the
       free core clock) and uses ``flush_sync`` everywhere; the raw flush
       stays only in ``beat_valid``'s set term (Specification, section Resets,
       subsections Lane flush and Reset crossings).
     - The own check ``flush_split`` (split arrival of the flush, failing on
       release 1.4's RTL) and the own check ``reset_crossings`` (failing on
       release 1.4's final netlist, naming the lane flush of every lane).

The change was reviewed once, by a reviewer who read only the Specification,
the Interface and the change (the patch, the ECO plan and the change list).
The findings stand below with their state on this commit.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 22 18

   * - ID
     - Finding and failing case
     - Kind
     - Fix
     - Covering test, state
   * - F1
     - The free branch inventory of section Core activity gate left out the
       eight new flops, and its idle budget their clock pins.
     - documentation
     - Add the flush synchronizers to the list and the count.
     - Done. Idle power with and without a lane held in reset is measured on
       the release 1.5 layout by ``idle_power_ratio``.
   * - F2
     - The first patch wrote the two flops inline, while the Specification
       puts every synchronizer behind ``arb_sync``, so a tool or check that
       finds synchronizers by the wrapper would miss it.
     - risk
     - Instantiate ``arb_sync`` and name the ECO's flops after its stages.
     - Done (``u_flush_sync``, with ``rst_n`` tied high because a core reset
       holds the flush high). ``reset_crossings`` recognizes the synchronizer
       by its structure, not its name.
   * - F3
     - ``beat_valid`` takes the raw flush, so at the edge at which the flush
       rises it can go metastable, and its output reaches ``fifo_read``, the
       control gate's enable and the header and body terms within a cycle.
       The rule that allowed it was also worded wrongly: a beat kept at that
       edge is handled at the next one like any beat before the flush (an end
       beat closes its packet whole, a header may be requested and held), so
       the flush does not "cut it either way".
     - risk, documentation
     - Reword the rule as the outcomes of a flush one edge later or earlier,
       add the inventory to section Resets, and give the flop's resolution
       time.
     - Rule and inventory done. Resolution time: the worst setup slack from
       ``beat_valid``'s output at SS is 265.2 ps (lane 1; 305.8 to 321.5 ps on
       the others), against 988.5 ps for a synchronizer's first stage, on the
       layout of commit 34ad965. No MTBF figure was computed, because the
       project has no metastability data for the cells (as E9). Open.
   * - F4
     - The change list moved every flush pin that reaches beyond the FIFO
       without checking where the moved pins end, judged a pin on a flop's
       own D by that flop's loads, and did not check that the two stages sit
       side by side; the plan named no equivalence proof.
     - risk
     - Stop unless each moved pin ends in the reader, at the activity gate or
       at the FIFO's read pointer through ``fifo_read``; treat a register on
       the pin as its own end; stop when the stages lie more than 5 um apart;
       prove the result.
     - Done in the change list (15, 14, 12 and 15 pins moved, 22, 18, 21 and
       17 kept, stages 0.6 to 1.8 um apart). Sign-off's ``equiv`` against the
       resynthesized patched RTL. The first layout failed it: its second
       stage held the complement of ``flush_sync``, since the scan flop has
       only QN, and the checker lost the pairing; an inverter between the
       stages mended it.
   * - F5
     - The Interface gave the reader's view of a lane reset as two or three
       cycles after the pin falls; with the synchronizer's two-edge
       uncertainty it is the third or fourth rising edge.
     - documentation
     - Correct the Interface and section Resets.
     - Done.
   * - F6
     - The flag's ``!beat_valid`` term was described as kept for nothing,
       which invites its removal; the reviewer asked whether a header held
       across the flush can set ``frame_seen`` under the flush.
     - documentation
     - Check the set term of ``frame_seen`` and state why the term stays.
     - ``frame_seen`` is set only by ``request_header``, which takes
       ``!flush_sync``, so it cannot be set under the flush. The term keeps
       the flag clear while a held header waits, which its pending verdict
       also does. The RTL comment and the Specification now say so. Done.
