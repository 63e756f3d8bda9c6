In-order space at four full lanes
=================================

Release 1.5 refused in-order packets for space at four full lanes of 192-beat
packets while two 192-beat early packets waited. The case: a channel holds two
early packets (48 blocks), every lane sends six back-to-back 192-beat in-order
packets on a channel of its own, and one lane sends the early packets' gap
filler (four beats) after its second or third packet. The packet behind the
filler on its lane was refused (``CNT_INORDER_FULL`` 1), and its channel's
later packets became early.

Cause
-----

A packet held its whole reservation of 24 blocks until the store took its end.
The block runs store-and-forward here, so each lane's last complete packet
waits for the output (96 blocks) while the other lanes' next packets are open
(72 blocks). The filler had ended at the lane but still held 24 blocks when its
lane's next header was judged: 48 + 96 + 72 + 24 = 240, which left 16 free
blocks against the 24 needed. The Specification counted the reservations of
the packets in flight and not the complete packets that wait to leave.

A scratch monitor printed the free-list count at each verdict on release 1.5
(phase set 1). The refused header was judged after lane 0's take, on 16 free
blocks, and the filler's 23 unused blocks came back in the cycle after:

::

  MON 5747800 kind 0 lane 1 ch 44 seq 1001 unreserved 112 early 48   (filler)
  MON 5750152 kind 0 lane 2 ch 16 seq 30004 unreserved 88 early 48
  MON 5752504 kind 0 lane 3 ch 24 seq 40004 unreserved 64 early 48
  MON 5754856 kind 0 lane 0 ch 0 seq 10004 unreserved 40 early 48
  MON 5757208 kind 8 lane 1 ch 8 seq 20004 unreserved 39 early 48   (refused)

Fix
---

* Commit 57d921f: the lane reader tells the store when its oldest recorded
  packet has all its beats (``record_closed``). The writer reports the rest of
  that packet's reservation, beyond its blocks in use and one block for lines
  still on their way, as ``known_unused``, and the free list counts it as free.
* Commit ca3eb9e: early packets hold or reserve at most 48 blocks instead of
  64, so 208 blocks remain for in-order packets and gap fillers. With 64 early
  blocks held, the count alone still refused in 10 of 16 phase sets.
* Commit f5bce09: the Specification (section Blocks) derives the reserve and
  states what it assumes about the output, and the Interface gives the new
  early limit.

Results
-------

Scratch case, 16 lane phase sets each (seeds 1 to 16 of the simulator run of
the bench with the case added, not committed). "64 early" adds sixteen
one-block early packets before the two long ones.

=======================  ===============  ===============
RTL                      48 early held:   64 early held:
                         refused in       refused in
=======================  ===============  ===============
release 1.5 (31c927e)    15 of 16         14 of 16
57d921f, limit 64        0 of 16          10 of 16
ca3eb9e, limit 48        0 of 16          0 of 16
=======================  ===============  ===============

On ca3eb9e the free list's ``free_blocks`` at each in-order verdict of these
cases never fell below 38.

With limit 48 the second case holds 40 early blocks, because the second long
early packet is refused. A third scratch case, four lanes of four-beat in-order
packets on 32 channels while the filler releases 48 early blocks, refused
nothing in 8 of 8 phase sets, with at least 112 free blocks at every verdict.

The twelve bench runs of ``design.json`` pass on 31c927e, 57d921f and
ca3eb9e in the simulator, with the same packet and word counts. On 57d921f
every run takes the same number of cycles as on 31c927e. On ca3eb9e only the
``reorder`` run takes longer (76,393 cycles against 76,231), because more of
its early packets are refused and sent again. ``signoff run --only
design,bench`` on f5bce09 (the RTL of ca3eb9e), with a copy of the
configuration that names ``design.json``, passes (bench 21 of 21, 16 s for the
twelve runs after the build). The flush split check
(``make flush_split SPLIT_RTL_DIR=. ECO_COPY=.``) passes with the same 45
registers. The sustained run of commit c1fffd5, with its in-order space
trials, passes on ca3eb9e (4 of 4 trials, 27 of 27 packets each). Its
``reorder`` run needs the model's early limit of 48 and fails with 64
(``CNT_EARLY_FULL is 23, expected 7``).

Synthesis of ca3eb9e against 31c927e, same script, two threads (slack before
repair, ideal clocks, wires by fan-out):

=======================================  ============  ============
Endpoint                                 31c927e (ps)  ca3eb9e (ps)
=======================================  ============  ============
``u_free_list.inorder_space_ok``         +264.9        +96.7
``u_free_list.early_space_ok``           +124.7        +37.5
``u_free_list.wake_seen``                +70.9         +18.7
worst endpoint of the block              -284.4        -453.9
layout estimate of the whole block       met by 7      met by 3
cells                                    83,074        83,165
=======================================  ============  ============

The new paths start at the lane readers' ``packet_verdict`` flops on the
west side and end at the free list's flags. The worst endpoint before repair
lies in both runs on paths from the slot manager to the heap, which this
change does not touch.

Not checked
-----------

* No layout was built, so the new reader-to-free-list paths have no placed
  or routed slack. The 18.7 ps before repair on ``wake_seen`` does not count
  the distance from the lane strip to the free list.
* Gate-level simulation, coverage, mutants and equivalence were not run.
* The Murphi models count one block a packet and were not changed or run.
* The 48 cycles of output lag that the 12 spare blocks cover, and the run of
  early packets against four-beat in-order packets, are derived in the
  Specification. Only the scratch cases above simulate them.
* The case of a packet that holds the output at lane speed is not covered by
  this argument.
