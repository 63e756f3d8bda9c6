Top-level bench on the RTL
==========================

The bench runs under the sign-off command (``signoff run
signoff/amaryllis_arb.toml --only bench``), ten runs in about 70 s of
simulation, each with a watchdog.

============================  ==================  ==========================
Commit                        Items passed        Failing runs
============================  ==================  ==========================
c5ca1c9 (first top level)     14 of 19            reorder, errors, aborts, resets
a204963 (48 channels)         16 of 19            errors, aborts, resets
5b7d9b4 (more bench cases)    15 of 19            errors, stall, aborts, resets
cb28c6e (heap arrival)        16 of 19            errors, aborts, resets
10f57f2 (unit clock gates)    16 of 19            errors, aborts, resets
7fe3261 (closing beat taken)  18 of 19            resets
a331301 (heap test)           18 of 19            resets
82a07a2 (lane reset orphans)  18 of 19            resets (bench)
45ca92d (new cases)           19 of 19            none
2f473c1 (clock gates)         19 of 19            none
9b049c0 (review cases)        19 of 20            single_channel (RTL)
a5c9dba (release prefetch)    20 of 20            none
============================  ==================  ==========================

From 7fe3261 the scoreboard takes the closing beat, and the errors and aborts
runs pass. The resets run shows two RTL faults, neither fixed yet: after a
lane 0 reset drops a one-beat packet right behind its header, the next packet
on lane 1, never reset, leaves after 4 of 5 beats with ``dec_error`` (about
71.6 us into ``+test=resets +seed=1``, in both simulators); and the beats of a
header ignored at the first lane edge after a reset are discarded as the tail
of a cut packet instead of being counted as orphans.

The resets run's two misses were not what they first seemed. The orphan
count was an RTL fault, with two causes: a flush sent the lane reader to its
skip state, so the beats after a lane reset were dropped as the tail of the
cut packet, and the lane FIFO took beats from the second lane edge after the
reset where the interface document ignores beats before the third. Commit
82a07a2 fixes both, and the reader now also holds a header while two of the
lane's packets hold store records. The truncated packet was a bench fault:
the single-beat sweep resets lane ``(k+1) mod 4`` in pass ``k+1``, and that
lane had carried pass ``k``'s 5-beat filler, whose end beat passed the pins
6.0 ns before the reset, still inside the FIFO crossing. The specification
(section Aborts) has a lane reset abort every packet whose end the store has
not taken, and the interface document now says so at the ports. The sweep
waits for the filler's packets to leave before the next pass. All ten runs
pass on 45ca92d, and the resets run also passes with seeds 1 to 8.

Figures of the workload and latency runs on every row from a204963 on::

  figures: bench_intake_gbps=100 bench_latency_cycles=9 bench_cycles=26674

Heap order (stall run)
----------------------

The stall run reported ``heap order: packet 50 left from channel 20, the
oldest head is on channel 23``. A channel whose next packet became its head
reached the heap nine cycles after its previous packet left, and pops come
every two cycles, so the fourth pop after it took a younger head. An arrival
that finds the arrival queue empty now goes straight to the compare stage,
and a pop waits a cycle while the entry being placed would go ahead of the
front. The run passes since. Three pops after a channel's packet its next
head can still be passed, because its descriptor must be read back first;
the specification states this window.

Closing beat of a truncated packet (errors, aborts, resets)
------------------------------------------------------------

Each remaining failure reads like ``ch 31 seq 84 n 6 (12 beats, lane 3) beat
6 is 0000000000000000``. In every case the beat is the closing beat of a
truncated packet whose written lines had already left: zero data with
``dec_eop``, ``dec_error`` and ``dec_empty`` 7, as the interface document's
Output section requires. The scoreboard compares it with the sent data, so the
bench, not the RTL, must change. The runs stay in as listed misses in
``signoff/pending``, and coverage, mutants and gate simulation wait for them.

Two more stall seeds (9 and 15, not in the run list) give three heads to one
channel, where the bench's rule on repeat places does not hold between two
repeats. Not run here: the unit benches of the tracker and lanes on the latest
RTL; the store's unit bench, which fails its own assertion at 48 channels on
the committed RTL as well, so it is out of date.

One channel on four lanes (design review D2)
--------------------------------------------

Commit 9b049c0 added the review's missing cases: a ring held at 30 and 31
entries for SKIP (the reference model now refuses at 31, as the interface
document says), a replay of an aborted early packet 0 to 20 core cycles
after the lane reset and before its filler, the 48 short packets on the long
packet's own channel, and a new run, ``single_channel``, which feeds one
channel in order from all four lanes at full rate (2,400 packets of 4 beats,
``dec_ready`` high). That run fails on the frozen RTL::

  ERROR single_channel: one channel on four lanes: 61 packets refused for
  space, 2032 beyond the window, 0 overflows

The output carries about 0.51 words a cycle against the 0.92 of the
specification's rates. Each ring entry of the channel waits for its
descriptor to be read back and re-enters the heap, so one channel gets a
packet about every four cycles. The buffer fills, in-order packets are
refused, and the gaps they leave push later packets beyond the window. The
run stays in as a listed miss. Because every run must pass with no mutant
on, sign-off's coverage, mutants and gate simulation cannot be judged while
it fails.

Coverage and mutants without the single-channel run
---------------------------------------------------

In a copy of commit 9b049c0 whose run list leaves out ``single_channel``::

  PASS  coverage     5 of 5 items passed (98.4% of lines, 98.5% of branches)
  PASS  mutants      2 of 2 items passed (27 of 30 overall, 16 of 20 in control logic)

On the second draw (``--seed 2``), measured before the last bench cases and
the RTL clock gates, 22 of 30 were caught overall (bar 26) and 16 of 20 in
control logic. Its survivors, with what we found:

* caught since by new cases: the heap's channel bit 2, a chained packet in
  flight, and the management read data's reset value;
* no input at the ports can show them: clock-gate enables held on (power
  only), bit 7 of the early-block sum (early blocks never pass 64), an
  inverted FIFO entry clock (writes the same data half a lane cycle early),
  a synchronizer reset value replaced on the edge at which writes open, a
  redundant unmark check and an unused lane index read behind the bank
  grant;
* not caught yet: two that only cost a cycle per header or fewer line reads
  a cycle, one that shows only with ``scan_mode`` high, one that needs the
  free-block queue to run low while blocks remain in the map, and one at a
  heap list position that the cases never reach.

Release prefetch and keep (design review D2)
--------------------------------------------

The single-channel run failed because every ring entry of a busy channel went
round a four-cycle loop: ring advance, advance registered, head read back from
the descriptor RAM, bypass into the held register, take. The release side now
reads the next two ring entries of the channel in the engine ahead of time, and
at each finish the channel keeps the output while its next entry is ready and
no visible head of another channel is older (Specification, sections Release
selection, Prefetch of the next ring entries and Order between channels).

The first RTL of the change (9801145 without its finish hold) still failed::

  ERROR single_channel: one channel on four lanes: 62 packets refused for
  space, 1853 beyond the window, 0 overflows

The sequencer kept the channel on consecutive cycles, emptied the two-word
queue and then released the channel in the cycle in which the next word was
landing. The word was dropped and the head read back, about once in three
packets. A finish of the prefetch channel now waits one cycle for a word that
lands in an empty queue. The run then passes, and a probe on the output port
(outside the repository) counted 4,802 words from cycle 356 to 5,551, 0.920
words a cycle, against 0.51 before. The channel's ring reached 21 entries
early in the load and drained.

===========================  =================  ==================
Run                          5baf0f4 (frozen)   a5c9dba
===========================  =================  ==================
single_channel, seed 11      fail (61 refused,  pass
                             2,032 beyond)
output words a cycle         about 0.51         0.920
the other ten runs           pass               pass
sign-off bench               19 of 20           20 of 20
sign-off coverage            not judged         98.44% of lines,
                                                98.73% of branches
===========================  =================  ==================

The simulator also passed all eleven runs on a5c9dba, the single-channel run
with seeds 1 to 3, the resets run with seeds 1 and 2 and the stall run with
seed 9. The review's run ``+test=release`` (seeds 12, 1 and 2), with its order
check between channels, passes on this RTL with the review's testbench files
placed beside it, and every other run passes there too.

Synthesis of a5c9dba gives 82,797 cells (area 23,227 um2) against 81,964 for
the frozen RTL synthesized the same day (+833 cells, 1.0%). The synthesis
estimate of the layout meets the 1,176 ps clock with 13 ps to spare (1 ps for
the frozen RTL), and its latest path is still the tracker's, from
``s1_forward`` to ``s2_within``. Its ideal-clock figures before repair are
worse: worst slack -340.8 ps against -187.1 ps and total -245.0 ns against
-43.3 ns. The first synthesis of the change had its latest path into the
prefetch clock gate's enable (-278.1 ps), which now opens on flop terms only.
The second had it from the stage register into the heap list (-384.4 ps),
which only the pop reaches. After the keep terms were rewritten per sequencer
state, with their channel compares on flops, it is no longer the latest. The longest release
path in the estimate is now the stage register to the prefetch words, 18 ps
to spare. Not checked yet: placement and the sign-off slack, mutants (eight
cores) and gate simulation.

One branch is not covered: a finish held in the chain state for a landing word
after a run or a chain. It needs a run member or chained packet to end in the
cycle in which the next word of an empty queue lands.

Scan controls in the bench
--------------------------

``scan_en`` opens every clock gate through its test enable. The resets run's
random start used to drive it at random with ``scan_mode`` low, which hid any
register that cannot clear behind a closed gate, while sign-off holds
``scan_en`` at 0 on the final netlist. It now moves only while ``scan_mode`` is
high, and a bench assertion fails when ``scan_en`` is not 0 while
``scan_mode`` is low (there is no scan shift test). With the old stimulus put
back in a copy, the assertion fires (``scan_en is 1 while scan_mode is 0``,
first at 1.35 ns). On the frozen RTL the resets run still passes, for seeds 1
to 6 and 10 with zero, all-ones and random starts, so the
``dec_valid not low during core reset`` failure of the final netlist does not
show on the RTL.

Mutant survivors and new cases
------------------------------

The first round of survivor work ran both draws on a copy of the branch whose
run list leaves out ``single_channel``, on the frozen RTL::

  signoff run signoff/amaryllis_arb.toml --only mutants -j 3 --out build/mut1b
  signoff run signoff/amaryllis_arb.toml --only mutants -j 3 --seed 2 --out build/mut2b

=====================  ==================  ==================  ==========
Draw                   Overall (bar 26)    Control (bar 14)    Verdict
=====================  ==================  ==================  ==========
1, before (ddc0a00)    27 of 30            16 of 20            pass
1, after               27 of 30            18 of 20            pass
2, before (ddc0a00)    22 of 30            16 of 20            fail
2, after               25 of 30            16 of 20            fail
=====================  ==================  ==================  ==========

The new cases are these:

* The scoreboard fails a truncated packet that keeps more than 192 beats. A
  lane reader whose beat count never reaches 192 (draw 1, ``packet_beats[6]``
  stuck at 0) let the 193rd beat into the packet, and the old check only
  compared with the beats the lane had taken. Caught in ``errors``.
* The ``sustained`` run sends 120 back-to-back 2-beat packets on each lane
  alone. The reader asks for the next header in the cycle its verdict returns,
  which keeps up with one header every 4.35 core cycles. A reader that loses a
  cycle there (draw 2, ``settled_by_verdict``) overflows its FIFO. Note that
  the specification only promises full rate from four beats on, so this case
  holds the design to what it reaches on one lane.
* The ``resets`` run ends with a scan capture case. The lane and scan clocks
  copy ``core_clk``, ``scan_mode`` is high with ``scan_en`` low, the core and
  lane reset pins are low, and six packets must cross each lane. A lane reset
  synchronizer that ignores ``scan_mode`` (draw 2) keeps its lane in reset.
  The case also catches draw 2's pointer synchronizer whose reset value was
  stuck at 1, and draw 1's inverted ``body_room`` term in the lane reader,
  because the lane runs at the core rate there and fills the line assembly.

The survivors of that round that were still open at release 1.1, and the
cases added for them since, are in the next section.

Port cases (release 1.2)
------------------------

We ran both draws on the bench of commit 5913254 (twelve runs, the activity
gate cases folded in) before adding any case::

  signoff run signoff/amaryllis_arb.toml --only mutants -j 4 --out build/mut1_base
  signoff run signoff/amaryllis_arb.toml --only mutants -j 4 --seed 2 --out build/mut2_base

Draw 1 caught 27 of 30 overall and 17 of 20 in control logic, draw 2 caught
27 of 30 and 15 of 20. Both pass their bars. The survivors, by the numbers
that the reports give them:

=====  ======  =============================================================
Draw   Number  Change
=====  ======  =============================================================
1      14      lane 3 read-pointer synchronizer, bit 1, second stage held in
               reset while the write side runs (reset inverted)
1      21      ``!rst_n`` term of the release reader's clock enable stuck at 0
1      27      ``!beat_end`` stuck at 1 in the lane 0 reader's ``header_cut``
1      94      free list clock enable stuck at 1
1      100     ``ring_at_max[38]`` stuck at 0
1      108     chain tail update of one channel stuck at 0
2      8       ``candidate_line[n] < block_end`` stuck at 0 in the release
               reader (fewer line reservations a cycle)
2      12      lane 3 term of the register block's event clock enable stuck at 1
2      19      clock of lane 3 FIFO entry 2 inverted
2      92      ``req_op == OP_UNMARK`` stuck at 1 in the lane 1 reader
2      93      ``queue_count >= 2`` stuck at 1 in the free list's
               ``alloc_available``
2      96      chain tail update of one channel stuck at 1
2      100     ``number == c`` stuck at 0 in the ring-full lookup ``to_chain``
2      106     ``!stage.marker`` stuck at 1 in the chain tail update
=====  ======  =============================================================

Chains on every channel
~~~~~~~~~~~~~~~~~~~~~~~

By our reading of the cases, only channels 33 and 40 filled their rings before
this release (the ``sustained`` and ``stall`` runs), so a fault in the
ring-full flag or the chain tail of any other channel went unseen. The
``reorder`` run now ends with a case that chains on all 48 channels. It starts
from the resets, as the gate cases do, and synchronizes every channel. Then,
three channels at a time and one a lane, it holds ``dec_ready`` low, sends 44
four-beat packets on each channel, checks that no word left, and lets the
output drain. The headers of the three channels alternate at the tracker, so
every chain link is written between ring entries of other channels. The held
blocks (132) and the reservations of the packets in flight stay below the
reserve, so nothing is refused.

The first version sent 34 packets (two over the ring) on four channels at a
time and killed none of the four chain mutants. We read this as the release
side taking two or three ring entries of every channel into its packet and
token queues before the stalled output stops it, so that the rings peaked at
32 and at most one packet chained. A 33rd ring entry lands on the slot of the
head, which the head cache holds, so it does no harm. With twelve packets over
the ring size several packets chain on every channel.

All four chain mutants are now caught in ``reorder`` seed 3, as the final
reports give it. Rerun alone on the same mutant netlists, they fail like this:

* draw 1 #100 (``ring_at_max[38]``) sends channel 38 out of sequence,
  ``ch 38 seq 72 n 3 (4 beats, lane 2): out of sequence, message 10 must
  leave next``,
* draw 2 #100 (the ring-full lookup of channel 0) does the same on channel 0,
* draw 1 #108 and draw 2 #96 (chain tail never or always updated) leave
  ``8 accepted packets never left`` in a batch, and the run ends at the
  watchdog.

These mutants are the bad inputs on which the case was seen to fail.

Cases tried and not kept
~~~~~~~~~~~~~~~~~~~~~~~~

* **Cycle-exact rates in scan capture.** In scan capture every clock copies
  ``core_clk``, so the timing of a packet is the same for every seed and we
  meant to hold the span from the first header to the last word to the frozen
  figure. At the core rate the lanes deliver 2.2 times their normal beat rate,
  and the frozen RTL cannot be held there. One lane of 24 back-to-back
  8-beat packets left six of them truncated (``CNT_LOST_MSGS`` 13), 4-beat
  and 6-beat packets overflowed the FIFO, and four lanes of 8, 12 and 16-beat
  packets lost packets too. No figure was recorded and the case was dropped.
* **Cycle-exact spacing at lane speed.** The lane clocks start at a random
  phase for each seed, so the spacing of output words under load is not one
  figure, and the interface document fixes only order and content. We set up
  no such check. The probes below show that draw 2's #8 and draw 1's #94
  change only the cycle of some words, which such a check would need.

Survivors and their reasons
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each survivor we compared the port trace of the mutant (every word taken
at the output with its time, and every verdict) with that of the unmutated
netlist, on the baseline reports' mutant netlists with ``+trace``. Runs are
named with their seeds.

==========  ==========================  ========================================
Mutant      Runs probed                 Port difference
==========  ==========================  ========================================
1 #14       sustained 4, resets 10      none
1 #21       resets 10, aborts 7         none
1 #27       resets 10                   none
1 #94       release 12, stall 6         word timing only
2 #8        release 12, reorder 3,      word timing only (release 12 and
            stall 6, sustained 4        reorder 3)
2 #12       errors 5                    none
2 #19       sustained 4, resets 10      none
2 #92       aborts 7                    none
2 #93       sustained 4, stall 6,       none
            release 12
2 #106      sync 8, stall 6             none
==========  ==========================  ========================================

* **1 #14.** The full compare of lane 3's FIFO uses a read pointer one or
  three places off whenever the read pointer is 2 to 5 modulo 8, so the FIFO
  reads full at 13 to 15 entries or misses a full one. The 2-beat bursts of
  the ``sustained`` run fill each FIFO to 14 of 16 entries from 16 pointer
  positions and did not meet it. We did not find a burst that fills lane 3
  to 15 entries at lane speed without a real overflow, and scan capture is
  no help, since a lane cannot be held at the core rate. Not killed.
* **1 #21.** The release reader's only reset flops, ``active`` and
  ``next_valid``, are the terms of its idle flag, and that flag holds its
  clock open. Whenever either flop is set, reset reaches it anyway, so no
  input can show this mutant.
* **1 #27.** A one-beat header that was requested before a flush and taken
  after it leaves whole on the RTL and cut with the mutant. The interface
  document (section Resets) allows either outcome for a packet whose end
  beat passed the pins shortly before a lane reset, so no port rule can fail
  it. The ``resets`` run's lookahead sweep did not reach this window at
  seed 10.
* **1 #94.** The free list clock held on lets its search keep swapping map
  halves in idle cycles, so packets get other blocks, and the bank of each
  line moves. At ``stall`` seed 6 a word leaves one cycle later at 26.22 us,
  and the rest of the run shifts with it. Order and content are the same.
* **2 #8.** Fewer line reservations a cycle leave a two-cycle gap at
  15.52 us in ``release`` seed 12 under four lanes of 4-beat packets, and
  move a word in ``reorder`` seed 3 at 22.82 us. The output still keeps up
  with the lanes, so order, content and every counter are the same.
* **2 #12.** The term only holds the event clock open. The event flops load
  their inputs at every open edge and clear through the counter bump, so an
  always open clock gives the same counts. Power only.
* **2 #19.** The entry takes the same beat half a lane cycle early, before
  the write pointer says it is there. No input can show it.
* **2 #92.** A header's verdict never carries the kinds ``V_UNMARKED`` or
  ``V_PASSED``, so the compare is redundant. The reader's own assertion
  checks this.
* **2 #93.** The writer may take the last queued block only while the queue
  holds one block and the map is not empty. The queue refills one block a
  cycle while both halves of the map hold free blocks. A verdict takes at
  most one block every two cycles and four lanes open at most four blocks in
  a burst, so the queue falls to two at the lowest. It can run lower only
  when one half of the map is empty, that is, with about 128 blocks taken
  from one half, and the 24-block reservation of every packet in flight
  keeps the blocks held with four busy lanes near 136. We found no case.
* **2 #106.** A marker's update of the chain tail is always overwritten
  before a packet chains. A SKIP is refused at 31 or more ring entries, so an
  in-order ring entry always follows a marker before the ring is full.

Tracker wake term
~~~~~~~~~~~~~~~~~

At release 1.1 the activity gate assertion passed with the tracker's wake
taken out of ``core_active`` (Activity gate cases, section Gate enable check).
We found no port case that could fail without that wake, and we think none
exists. Every tracker start comes from a requester that holds ``req_valid``
until its grant and its pending flag until the verdict: a lane reader
(``req_valid`` and ``pending``) or the register block (its access state stays
out of idle until the verdict). Both are terms of the requester's own clock
request, and its wake flop carries them one cycle on. The tracker's gates open
in these cycles:

* the window RAM gate on a waiting request, in the cycle that the request
  register is loaded and after, which the requester's request of the cycle
  before covers,
* the start, stage 1 and stage 2 enables, while the requester still waits,
* the write-back in the verdict cycle, in which the requester's pending flag
  is still set.

So one wake of the requester is high in every cycle in which the tracker's
gates open. The tracker has no timers: window expiry and gap timeouts do not
exist in this design, and the stall timeout sits in the lane reader. A flushed
lane keeps its pending flag until the verdict, and a core reset enters
``core_active`` directly. No port case exists for this mutant. We did not
rerun the scratch copy with the tracker wake removed on the new bench.

Results
~~~~~~~

The release run of 1.2 (run 21, commit b79442e) carries the first version of
the case, with 34 packets on four channels. On that bench both draws gave
what they gave before any case (27 of 30 and 17 of 20, 27 of 30 and 15 of 20,
reports ``mut1_after`` and ``mut2_after``), and run 21's own first draw
agrees. The working version of the case (commit 7166cf0) came after the
release commit and is not part of run 21.

We ran both draws again on the working version, beside a design, bench and
coverage run::

  signoff run signoff/amaryllis_arb.toml --only mutants -j 3 --out build/mut1_final
  signoff run signoff/amaryllis_arb.toml --only mutants -j 3 --seed 2 --out build/mut2_final
  signoff run signoff/amaryllis_arb.toml --only design,bench,coverage -j 2 --out build/bench_final


=====  ======================  ======================  =======================
Draw   Overall, before/after   Control, before/after   Still surviving
=====  ======================  ======================  =======================
1      27 / 27 of 30           17 / 19 of 20           14, 21, 27, 94
2      27 / 27 of 30           15 / 17 of 20           8, 12, 19, 92, 93, 106
=====  ======================  ======================  =======================

Both draws pass their bars (26 and 14). The bench passed all twelve runs
(sign-off bench, 21 of 21 items). The chains case takes 15,978 core cycles,
and ``reorder`` now runs 80,653 core cycles (95 us) against 64,429 (76 us)
before. The twelve runs took 44 s of wall time together, against 23.6 s at
release 1.1 (Activity gate cases), but the machine ran at a load of 9 to 13
beside another 8-thread sign-off, and a first pass with the 34-packet case at
a load near 9 took 34 s. Sign-off notes that over 40 s slows gate simulation
and mutants, so the wall time should be measured again on a quiet machine.

Coverage did not move. The last command gives 98.495% of lines (1,767 of
1,794) and 98.759% of branches (716 of 725), the counts that the Activity gate
cases record gives for release 1.1.

Sign-off's gate simulation of the ``reorder`` run (seed 3) with the working
version passed on run 21's synthesis and final netlists, from a clone of
commit 9f18ca6 whose run list held only that run::

  signoff run signoff/amaryllis_arb.toml --only gatesim -j 4 --out .../gsro/out
  PASS  gatesim      2 of 2 items passed, 1480 s

Not run or not done:

* a cycle-exact check of header spacing and line reads (see above), so
  draw 2's #8 stays a survivor,
* a case for draw 2's #93, which we could not reach,
* the scratch copy with the tracker wake removed, on the new bench,
* the draws at ``-j 4``; they ran at ``-j 3`` each to leave two cores for
  the bench and coverage run.

Lane FIFO full check (release 1.3)
----------------------------------

Draw 1's survivor 14 holds the second stage of lane 3's read-pointer
synchronizer, bit 1, in reset while the write side runs. The full compare
then uses a read pointer one or three places off whenever the pointer is 2
to 5 modulo 8, so the FIFO reads full at 13 or 15 entries or misses a full
one. The overflow case of the ``errors`` run fills every FIFO to the top,
but it checks its counters against bounds only, so a beat dropped early or
written into a full FIFO went unseen.

The full flag is computed in the lane clock from the read pointer after the
two-stage synchronizer, that is from the reads that had been done two lane
edges before. Full is therefore set exactly when the writes lead those reads
by 16. Two lane periods (5.12 ns) hold at most five core edges, so up to five
reads can be hidden and a FIFO can read full with 11 entries. A write is
never taken at 16 entries.

Why the check is at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We first wrote the check as a bench assertion on each FIFO's write and read
strobes and full flag, through hierarchical references into ``dut``. The
bench counted writes and reads, delayed the read count by two lane edges, and
asserted that full equals (writes minus delayed reads equal to 16) and that
no write is taken at 16 entries. In a scratch copy it held in all twelve runs
on the unchanged RTL in the simulator, with at most four hidden reads, and it
failed on mutant 14 applied by hand, in ``errors`` seed 5 and ``resets``
seed 10::

  27279524 ERROR errors: PROBE lane 3 full 1 written 457 reads 443 seen 442

Sign-off cannot run it, for two reasons:

* the design check fails a bench that reaches inside the design, here on the
  scratch copy::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/arb_tb.sv:742 dut.g_lane

* the mutant check simulates the mutated RTL as one flattened module
  (``mutants/mutated.v``), in which the FIFO nets keep no names, so such a
  bench would not build there, and a ``bind`` into ``arb_lane_fifo`` would
  find no instance.

The assertion therefore stays out of the repository, and the case below
checks the same rule from the ports.

The case
~~~~~~~~

The ``errors`` run now ends with a sweep. Each lane sends one-beat packets
of a dropped verdict kind of its own (bad channel, heartbeat, too long, not
synchronized), so the lane's verdict counter counts its FIFO writes. A burst
of 24 such packets on all four lanes outruns the tracker and overflows every
FIFO. Every burst starts at a multiple of 376.32 ns, the common period
of the core and lane clocks, and the last header before it always comes from
lane 3, so the block sees the same timing each time. A correct FIFO then
takes the same beats from every burst, whatever its pointers. After each
burst a trailer of one to eight spaced packets per lane moves the pointers
on by one modulo 8. Round 0 is the reference and rounds 1 to 8 meet eight
pointer positions. Each round's verdicts, overflow runs and lost frames per
lane must equal round 0's, and round 0 must overflow every FIFO.

In the simulator, the unchanged RTL passes the ``errors`` run at seeds 1 to
20, and the scratch copy with mutant 14 fails it at every one of them. At
seed 5 the first message is::

  43188300 ERROR errors: lane 3 FIFO full check: round 1 gave 27 verdicts, round 0 gave 25

Sign-off's draw 1 fails mutant 14 in the same run with the same counts.

Results
~~~~~~~

We ran both draws on the new bench, one after the other with four cores::

  signoff run signoff/amaryllis_arb.toml --only mutants -j 4 --out build/signoff/mut1
  signoff run signoff/amaryllis_arb.toml --only mutants -j 4 --seed 2 --out build/signoff/mut2

=====  ======================  ======================  =======================
Draw   Overall, before/after   Control, before/after   Still surviving
=====  ======================  ======================  =======================
1      27 / 28 of 30           19 / 19 of 20           21, 27, 95
2      27 / 27 of 30           17 / 17 of 20           8, 12, 19, 92, 93, 106
=====  ======================  ======================  =======================

The before figures are those of section Port cases (commit 7166cf0). Draw 1
took 1,974 s and draw 2 1,873 s. Mutant 14 is caught in ``errors`` seed 5.
Draw 1's control survivor now has number 95 and reads ``'!rst_n ||
!store_ready' stuck at 1`` in the free list's ``unit_wake``, which holds the
free list clock on, the change listed as 94 at release 1.2. Draw 2 did not
move, since none of its survivors is in a FIFO. Its two FIFO mutants, an
entry select bit and a lane 2 read-pointer synchronizer stage stuck at 1,
are caught as before (in ``latency`` and ``errors``). Draw 1 ran on commit
fa17d44 and draw 2 on 1b2a493, which changes only the wording of the case's
messages.

==============================  ==========  ==========  ==========
Sign-off bench                  2f147e9     fa17d44     1b2a493
==============================  ==========  ==========  ==========
runs passing                    12 of 12    12 of 12    12 of 12
``errors`` core cycles          31,402      54,981      54,981
``errors`` alone                2.4 s       3.3 s       3.8 s
all runs, as sign-off prints    54 s        56 s        60 s
==============================  ==========  ==========  ==========

The last row comes from ``signoff run signoff/amaryllis_arb.toml --only
design,bench -j 4`` on 2f147e9 and fa17d44, and from ``--only bench -j 4`` on
1b2a493 (folder ``build/signoff/bench``). Other jobs kept the machine at a
load of about 10 during the 1b2a493 run, and we did not record the load of
the first two. ``errors`` alone is the bench binary run by itself, with the
same caveat. At a load of 10 the twelve runs of 2f147e9 and of 1b2a493, run
one after the other, took 56.9 s and 59.1 s. The sweep adds about 1 s, and
the bench stays over 40 s, before and after. The ``stall`` run of 2f147e9
took 12.9 s by itself, about a quarter of the total, and no case was
shortened for this release.

Not run or not done:

* gate simulation of the ``errors`` run with the sweep, on the synthesized
  and final netlists (the sweep needs only the zero-delay timing that the
  RTL has, but that was not checked),
* coverage on the new bench,
* the scratch assertion in Verilator (it ran in the other simulator only),
* the sweep covers eight pointer positions, so a fault that shows only at
  some values of the top two pointer bits may still pass it.

Release 1.5
-----------

The second draw on release 1.5's bench and RTL (commit 59cd021's sources,
with the flush split case in the bench files and the gate bench's new edge
counts)::

  signoff run signoff/amaryllis_arb.toml --only mutants -j 3 --seed 2

caught 28 of 30 and 17 of 20 (27 of 30 and 17 of 20 with the main bench
alone), as release 1.4's second draw did. Survivors: #8 and #19 of all, #93,
#94 and #107 of the control logic. The first draw is the release run's.
Bench time (release 1.5)
------------------------

On commit 433fb7b sign-off's bench check passed but noted that the twelve runs
took 41 s together, over the 40 s above which gate simulation and mutants slow
down. The runs simulate 901 us in all. We counted where that time goes in a
scratch copy of the bench with timers around the register task and the waits:

* Register accesses take 460 us, half of the simulated time. The runs make
  5,129 accesses of about nine mgmt cycles each, and most of them are the 30
  counter reads behind every ``check_all``, ``check_counters`` and
  ``rebase_counters``.
* Fixed waits take 213 us. The largest are the 80 us stall of the ``stall``
  run's heap-order case and the idles of the activity gate cases (about
  80 us over six runs).
* Simulation speed was 20 to 25 us a second, as fast with an idle block as
  under traffic, so the cost goes with clock edges. Verilator evaluates every
  trigger at every edge, and 99 of its 278 triggers came from the bench: each
  ``@(posedge lane_clk[lane])`` written in a task with ``lane`` as a variable
  became a trigger of its own at every place that calls the task.

Changes
~~~~~~~

No case moved to another bench, and every check stays.

=======  =============================================================  ================================
Commit   Change                                                         Gain
=======  =============================================================  ================================
01050ca  Lane-clock waits go through ``wait_lane_rise`` and             wall time of the same runs
         ``wait_lane_fall``, with a constant index in each branch.      44.5 s to 33.7 s, same logs
8ff89c1  The heap-order stall lasts 5,000 core cycles, still longer     74 us
         than the 4,096 in which a 12-bit stamp that counted time
         would wrap (design review S5). The stamp counts packets.
1b61a42  Idles of the activity gate cases are 150 to 600 core cycles    49 us
         instead of 150 to 4,000. An idle block closes the gate within
         the 60 cycles that the gate bench allows.
6a6ec71  The ``errors`` run waits out the stall timeout after the FIFO  adds 4.8 us
         overflow before it reads the counters.
e6692fe  In the ``reorder`` run's two-fill case the run behind the      none
         first fill starts four lane cycles after the filler.
=======  =============================================================  ================================

The wall times of 01050ca come from scratch builds of the bench with the
timers, 433fb7b and 01050ca taking turns on the same machine, best of four
passes of the twelve runs each.

Two of these fix races that the bench had before. In the ``errors`` run a
lane whose end beat the overflow dropped keeps its packet open until the
stall timeout cuts it, 4,096 core cycles after its last beat. The counter
reads that follow the overflow had taken slightly longer than that, so the
abort was counted before ``rebase_counters`` read it. In the ``reorder``
run lane 1's filler (seq 1008) and lane 0's next packet (seq 1052) started
together, and at some seeds their headers were sampled 0.2 ns apart, which the
reference model cannot order::

  7318300 ERROR reorder: two fills with the output stalled: CNT_INORDER is 35, expected 34

Both came up with commit f23f1c0, which raised the next register request at
the edge that saw ``mgmt_ack`` fall, one mgmt cycle sooner (47 us less in
all). The ``errors`` run failed at its listed seed, and the ``reorder`` run at
seeds 2 and 7 in the simulator. Commit e707442 takes that change back, because
it also moved the ``sustained`` run's traffic, and coverage lost the release
engine's branch for a lane's waiting packet whose head equals the token head
(main bench alone on e6692fe, lines 98.277% and branches 98.621%). With a
probe in a scratch copy the simulator shows that the ``sustained`` run of
433fb7b reaches that branch three times, each time with the token queue empty
and a stale token head. We did not probe the other runs.

Results
~~~~~~~

``signoff run signoff/amaryllis_arb.toml --only design,bench -j 4``, on
433fb7b at a load average of 7 to 13 and on e707442 at a load average of
about 3. Both passed 21 of 21 bench items. In the simulator every run of
e707442 also passed at seeds 1 to 12.

==================  ==============  ============  =================
Run                 Simulated (us)  Sign-off (s)  Best of three (s)
==================  ==============  ============  =================
``workload``        31.4 / 31.4     1.57 / 1.17   1.55 / 1.23
``latency``         20.6 / 20.6     0.84 / 0.70   0.87 / 0.67
``single_channel``  43.4 / 34.5     2.16 / 1.23   1.92 / 1.24
``reorder``         94.8 / 89.6     4.52 / 3.44   4.44 / 3.38
``sustained``       79.0 / 79.0     3.84 / 3.06   3.82 / 3.08
``errors``          64.7 / 69.6     2.64 / 2.21   2.65 / 2.20
``stall``           164.3 / 81.4    8.39 / 3.09   7.89 / 3.17
``aborts``          112.1 / 98.8    4.90 / 3.04   4.61 / 3.06
``sync``            38.4 / 36.5     1.48 / 1.08   1.49 / 1.08
``registers``       57.5 / 46.9     2.32 / 1.47   2.27 / 1.45
``resets``          122.3 / 122.3   4.81 / 3.80   4.70 / 3.60
``release``         72.8 / 72.8     3.20 / 2.49   3.17 / 2.45
total               901.3 / 783.3   40.7 / 26.8   39.4 / 26.6
==================  ==============  ============  =================

Each cell gives 433fb7b, then e707442. The last column reruns the two
sign-off builds of the bench by their ``.cmd`` files, taking turns, three
passes each at a load average of about 3 (all three passes of 433fb7b took 39.5
to 40.8 s, those of e707442 26.7 to 27.1 s). Sign-off printed the 40 s note for
433fb7b and none for e707442. The simulated time of ``resets``, ``release``,
``sustained``, ``workload`` and ``latency`` is unchanged, and they gain from the
trigger change alone.

The figures are unchanged: ``bench_intake_gbps=100``, ``bench_latency_cycles=9``,
``bench_cycles=26674`` and the workload's load and idle windows.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The gate bench (``arb_gate_tb``) fails its lane-held-in-reset checks on the
RTL with both ECO patches. It does so in the simulator on 433fb7b and on
e707442, with the same six errors, and in sign-off's coverage and mutant
checks on e6692fe, each time with the same first message::

  866812 ERROR lane_held_in_reset: lane 1 held in reset: the flush passed no edge to the core

With the gate bench in the configuration, ``signoff run
signoff/amaryllis_arb.toml --only coverage,mutants -j 4`` on e6692fe ended in
ERROR for both checks, because every run must pass with no mutant on. We
therefore ran the main bench alone, with a copy of
``signoff/amaryllis_arb.toml`` without its ``[[extra_bench]]`` table (``signoff
run COPY --only coverage,mutants -j 4`` and ``--only mutants --seed 2 -j 4``),
on 433fb7b and on e707442.

=================================  ========================  ========================
Figure                             433fb7b                   e707442
=================================  ========================  ========================
coverage, lines                    98.499% (1,772 of 1,799)  98.499% (1,772 of 1,799)
coverage, branches                 98.759% (716 of 725)      98.759% (716 of 725)
mutants, draw 1, all and control   29 of 30, 19 of 20        29 of 30, 19 of 20
mutants, draw 2, all and control   27 of 30, 17 of 20        27 of 30, 17 of 20
=================================  ========================  ========================

The uncovered points are the same on both commits. Release 1.4's figures
(Lane held in reset at gate level, section Coverage and mutants) were
measured on the RTL with the first patch alone, and the main bench alone
gave 28 of 30 and 19 of 20 in draw 1 and 27 of 30 and 17 of 20 in draw 2.

The survivors are the same mutants on both commits. In draw 1 they are the
``!rst_n`` term of the store's ``reader_wake`` and the free list's
``unit_wake`` held on. In draw 2 they are the release reader's
``candidate_line[n] < block_end``, lane 3's ``frames_lost_valid`` held at 1,
the clock of lane 3's FIFO entry gate, lane 1's ``req_op == OP_UNMARK``, the
free list's ``queue_count >= 2`` and the chain tail's ``!stage.marker``. In
release 1.4 the main bench left the same six in draw 2, and its gate bench
caught ``frames_lost_valid``.

Not run or not checked:

* gate simulation of the changed runs on the synthesized and final netlists,
* the gate bench, which fails before and after this change as above,
* the bench time in CI.

On main with both the flush split case and the faster bench (commit
8c1c275), ``signoff run signoff/amaryllis_arb.toml -j 8 --only
lock,design,bench,coverage,mutants`` passed every item: the twelve runs took
26.5 s, coverage stayed at 98.497% of lines and 98.759% of branches, and the
first draw caught 29 of 30 and 20 of 20. The second draw was not rerun on
that commit.
