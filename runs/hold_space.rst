Buffer space under a cut-through packet
=======================================

Cause
-----

The pace rule cuts a lane that falls behind while the output waits on it, but a
lane that keeps up is never cut. A healthy 192-beat packet that cuts through an
idle block holds the output for about 416 core cycles. When the other three
lanes start sending four-beat packets back to back from its header on, complete
packets pile up behind the output at one block every 2.9 cycles. With the
48-block early share held by packets that wait for a filler, the buffer ran out
before the packet ended, and in-order packets of the other lanes were refused.
Their channels then turned every later packet into an early one, and most of
those were refused too. The same happened when the lane stopped late in the
packet, because the pace rule then cuts it only about 32 cycles after the
stop.

Fix
---

Commit c9ea961: while the output waits on a lane, the line reader also raises
``hold_cut`` for that lane when fewer than 86 blocks (``HOLD_SPACE``) are
unreserved, taken from the free list's ``free_blocks``. The lane reader cuts
the packet through the stall timeout's path, as for the pace rule. The
threshold leaves room for two more 24-block headers and a third header's own
24 blocks, with 11 blocks for what the other lanes bring during the cut's
latency of about 21 cycles (Specification, section Packets read behind their
writer). Commit 438f1fd adds the cases to the sustained run, and the documents
follow in the next commit.

Measurements
------------

A scratch case, not committed, ran on release 1.6's RTL (r16 at c279de5) and on
the mend, in the simulator with one thread a run and 8 lane phase sets a case
(bench seed 21). Lane 0 sends a 192-beat in-order packet into an idle block, and
lanes 1 to 3 send 120 four-beat in-order packets each on 12 channels from its
header on. Two 192-beat early packets hold the early share in cases (ii) and
(iii). In case (iii) lane 0 stops after ``k`` beats with its clock running.
"Least free" is the lowest ``free_blocks`` seen during the trial.

=====================  ====================  ===========  ====================  ===========
Case                   c279de5: phase sets   Least free   c9ea961: phase sets   Least free
                       with refusals                      with refusals
=====================  ====================  ===========  ====================  ===========
(i) no early blocks    0 of 8                63           0 of 8                83
(ii) early share held  8 of 8                19           0 of 8                83
(iii) k = 8 to 144     0 of 8 each           30 to 119    0 of 8 each           82 to 119
(iii) k = 160 to 190   8 of 8 each           7 to 22      0 of 8 each           83 to 84
=====================  ====================  ===========  ====================  ===========

Case (iii) ran at k = 8, 24, 48, 64, 80, 96, 112, 128, 144, 160, 176 and 190.
On c279de5 each failing trial refused 2 to 4 in-order packets. On c9ea961 the
packet of case (i) is cut after 158 to 162 beats and that of case (ii) after 82
to 86, with ``dec_error``. In cases (i) and (ii) the next packet started to
leave 8 to 16 cycles after ``hold_cut`` rose. A first try of the scratch case put the early packets on a
channel that lane 3 also used, so lane 3's first packet was their filler. Those
figures were discarded.

Bench
-----

The committed trials (``+test=sustained +seed=4``), four with the packet whole,
four with lane 0 stopping after 150 to 190 beats, and one without early blocks:

::

  c279de5: early share held, healthy packet, trial 0 (...): 285 of 360 packets of the other lanes left, refused 4 in order, 71 early, 0 beyond, held packet left with 192 of 192 beats
  c279de5: early share held, lane stops, trial 2 (...): 322 of 360 packets of the other lanes left, refused 2 in order, 36 early, 0 beyond, held packet left with 160 of 160 beats
  c279de5: sustained: BENCH FAIL 8 errors
  c9ea961: early share held, lane stops, trial 0 (...): 360 of 360 packets of the other lanes left, refused 0 in order, 0 early, 0 beyond, held packet left with 86 of 186 beats
  c9ea961: sustained: BENCH PASS

On c279de5 all eight trials with the early share held fail and the one without
early blocks passes. The twelve bench runs of ``design.json`` print the same
result and error lines on c279de5 and c9ea961 (the latency run gives 9 cycles on
both). Two runs fail on both, in older stall cases that expect the stall timeout
to act on a cut-through packet, which the pace rule now cuts sooner:

::

  reorder: stall timeout: closed after 48.7 core cycles, expected 500 to 530
  aborts: cut-through stall: ch 25 seq 12 n 6 (64 beats, lane 1) closed 55.3 ns after its last beat, error 1

``signoff run signoff/amaryllis_arb.toml --only bench -j 2`` on the RTL of
c9ea961 with these documents gives the same two failures and passes the rest,
the sustained run with its nine trials included (5.2 s in Verilator):

::

  FAIL  bench        19 of 21 items passed, 463 s
  figures: bench_intake_gbps=100 ... bench_latency_cycles=9

Synthesis
---------

The synthesis script at two threads, with the same libraries and constraints:

===========================================  ============  ============
Figure                                       c279de5       c9ea961
===========================================  ============  ============
Cells                                        83,515        83,982
Registers                                    21,606        21,606
Estimated clock margin (FLOW-040)            7 ps          2 ps
Worst path into ``hold_cut``                 +289.7 ps     +391.7 ps
``free_blocks`` to ``hold_cut``              n/a           +856.9 ps
Worst endpoint                               +68.4 ps      -5.3 ps
===========================================  ============  ============

The slacks are from OpenSTA on the synthesized netlists at SS, with ideal
clocks and no wires. The new path adds a 9-bit compare to the flag. The worst
endpoint of c9ea961 is ``u_store.u_slots.follow_word[0]`` in the slot manager,
which the change does not touch. It comes from a different mapping of that
logic and must be judged on a layout.

Not checked
-----------

* No layout, equivalence, flush split or reset crossing run was made on the new
  RTL.
* Packets longer than four beats on the other lanes, early headers on them and
  ``dec_ready`` held low during the hold were not run.
* Run members read behind their writer were not run against the space rule.
* The threshold rests on the measured cut latency of 8 to 16 cycles to the next
  packet. The lowest count seen with the rule was 82, so the threshold leaves
  more room than these cases used.
