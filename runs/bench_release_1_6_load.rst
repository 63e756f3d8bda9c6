Bench cases for release 1.6 under load
======================================

Two faults of release 1.5 lose or double data under legal load at the ports.
We added a testbench case for each, in ``tb/arb_tb_load_cases.svh``. Both
fail on release 1.5's RTL (commit 31c927e). No new bench run was added.

Run behind a decoder stall
--------------------------

The case ends the ``stall`` run. A channel is synchronized at ``B`` by a SKIP
on its empty window, and then:

* lane 0 sends ``B`` (n = 8, one beat), 10 idle cycles, nine early packets of
  10 beats (n = 2, ``B+11`` to ``B+27``), 12 idle cycles and three more
  (n = 3, ``B+29``, ``B+32``, ``B+35``);
* lane 1 sends ``B+8`` (n = 2, 7 beats) and ``B+10`` (n = 1, 12 beats) 86 lane
  cycles after lane 0's first beat, and ``B+38`` (n = 6, 46 beats) 60 idle
  cycles later;
* ``dec_ready`` is low for 400 core cycles, from 100 to 260 core cycles after
  lane 0's first beat, in steps of 20.

The scoreboard checks that every packet leaves once and in sequence, and
``FREE_BLOCKS`` must read 256 once the channel is drained. A failure breaks
the ring and the free list, so the sweep stops at the first one.

On release 1.5 the first start fails (``+test=stall +seed=6``)::

  ERROR: arb_slot_manager.sv:795: advance of an empty ring 21
  ERROR: arb_free_list.sv:339: block freed twice
  ERROR output: ch 21 seq 383855290 n 3 (10 beats, lane 0): out of sequence, message 383855293 must leave next
  ERROR stall: run behind a stall at 100: FREE_BLOCKS reads 260 at rest

Seeds 1 to 4 fail the same way. With seed 1 the packet that leaves twice is
``B+38``::

  ERROR output: ch 21 seq 2688054903 n 6 (46 beats, lane 1): out of sequence, message 2688054909 must leave next

In a scratch copy that ran one start at a time, starts 100 to 200 failed and
220 to 260 passed. The simulator of the sign-off bench (Verilator) stops at
the first assertion::

  %Error: arb_slot_manager.sv:795: Assertion failed in arb_tb.dut.u_store.u_slots: advance of an empty ring 21

One channel on four full lanes
------------------------------

The ``single_channel`` run used to align the four lane clocks to within
150 ps, so the headers reached the tracker in sequence order, and release 1.5
passed it at seed 11. The run now sends three rounds on channel 9 (2,400
packets, then 1,200 and 1,200), every packet with n = 1 and four beats,
packet ``k`` on lane ``k mod 4``. Lane ``L`` starts ``L`` lane cycles after
lane 0 and every lane then sends back to back.

* In the first round the lane edges are 326 ps apart in lane order. The later
  rounds draw their phases from the seed.
* The lanes run a few ppm apart (drawn within 5 ppm), so the phases drift
  through each round, by up to about 60 ps in the first.
* The lane period is 2.56 ns scaled with the bench's core period (1.176 ns)
  against 1/850 MHz. The lane to core ratio is then the chip's, and four full
  lanes offer 0.9191 words a core cycle. At 2.56 ns they would offer only
  0.9188 words a bench cycle, below the bar.

Each round must carry at least 0.919 words a cycle, with ``CNT_BEYOND``,
``CNT_EARLY_FULL``, ``CNT_INORDER_FULL`` and the overflow counters at 0 and
every packet delivered. The rate is taken between the mean core cycles of
two groups of 200 output words. The first group starts at word 400, because
the first packets cut through and the later ones leave from the buffer about
14 cycles later. The second group holds the last words of the round.

On release 1.5, ``+test=single_channel +seed=11``::

  one channel, round 0 (lane edges at 0, 326, 652, 978 ps): 2400 packets, 0.76648 words a cycle
  ERROR single_channel: one channel, round 0 (lane edges at 0, 326, 652, 978 ps): 0.76648 words a cycle, below 0.919
  ERROR single_channel: one channel, round 0 (lane edges at 0, 326, 652, 978 ps): CNT_BEYOND 1131, CNT_EARLY_FULL 182, CNT_INORDER_FULL 1, overflows 0

Seeds 1 to 5 fail in the first round (0.80 to 0.85 words a cycle, one
in-order and 182 early packets refused each time), and seed 6 fails in its
second round at 0.7991 words a cycle.

Other runs
----------

The lane clock generator now places each edge from a running sum, with a
period and a one-off slip for every lane. With the nominal period it makes
the same edges as before. The simulator printed the same log as on 31c927e
for the ten runs that the new cases leave alone.

On the mended RTL
-----------------

The slot manager is mended in three commits that are not on this branch yet:
375cfcf (an end event matches only a cached head that still waits for it),
4237452 and d3d29bb (a finish is held for the next ring entry's read while
the heap is empty). We ran this branch's bench on a copy of the RTL at
d3d29bb.

The stall case passes at all nine starts, with seeds 6 and 1 to 4.

The single-channel case refuses nothing on d3d29bb and delivers every
packet, but most rounds miss the rate::

  one channel, round 0 (lane edges at 0, 326, 652, 978 ps): 2400 packets, 0.9165 words a cycle
  ERROR single_channel: one channel, round 0 (lane edges at 0, 326, 652, 978 ps): 0.9165 words a cycle, below 0.919
  one channel, round 1 (lane edges at 0, 1315, 1760, 2187 ps): 1200 packets, 0.9207 words a cycle
  one channel, round 2 (lane edges at 0, 1338, 1933, 274 ps): 1200 packets, 0.9181 words a cycle

The output delay of a packet (header at the pins to its first word) is
about 27 core cycles in store-and-forward. On d3d29bb it climbs by 10 to 25
cycles over about 200 packets, once or twice in 2,400 packets, and then
falls back. While it climbs the channel gets about 0.88 words a cycle, so the
release side still drops out of keeping the channel for stretches, though it
now returns. Over a round the figure therefore moves by up to about 0.01
either way. A scratch copy with a first round of 12,000 packets gave 0.9190
words a cycle (0.9186 with every lane at the same period), with the delay
between 24 and 55 cycles and nothing refused.

A later commit, 5142576, refills the release reader's next-packet register
in the cycle it is loaded. On a copy of the RTL at 5142576 the stall case
passes (seed 6), and the single-channel rounds come within 0.0003 of the
offered load, with nothing refused. Seed 1 passes. Seeds 11, 2 and 3 fail
by less than 0.00015 in one round each::

  one channel, round 0 (lane edges at 0, 326, 652, 978 ps): 2400 packets, 0.91911 words a cycle
  one channel, round 1 (lane edges at 0, 1315, 1760, 2187 ps): 1200 packets, 0.91887 words a cycle
  ERROR single_channel: one channel, round 1 (lane edges at 0, 1315, 1760, 2187 ps): 0.91887 words a cycle, below 0.919
  one channel, round 2 (lane edges at 0, 1338, 1933, 274 ps): 1200 packets, 0.91930 words a cycle

At this length a round cannot separate such a block from the bar (section
Not checked).

Results
-------

Simulator runs (``+test=NAME +seed=N``, one or two threads):

============================  ==================  ==================  ==================
Run                           31c927e (1.5)       d3d29bb             5142576
============================  ==================  ==================  ==================
stall, seed 6                 fail at start 100   pass, 9 starts      pass, 9 starts
stall, seeds 1 to 4           fail                pass                not run
single_channel, seed 11       fail in round 0     fail on the rate    fail on the rate
                              (0.7665, refusals)  (0.9165, 0.9207,    (0.91911, 0.91887,
                                                  0.9181)             0.91930)
single_channel, seeds 1 to 3  fail in round 0     fail on the rate    seed 1 passes,
                                                  (0.9086 to 0.9222)  2 and 3 fail on
                                                                      the rate
single_channel, seeds 4 to 6  fail                seed 4 fails on     not run
                                                  the rate, 5 and 6
                                                  not run
other ten runs                pass, logs equal    pass                not run
============================  ==================  ==================  ==================

Sign-off bench, ``signoff run CONFIG --only bench -j 2`` with a copy of
``signoff/amaryllis_arb.toml`` that reads ``design.json``:

===================  ======================================================
RTL                  Result
===================  ======================================================
31c927e (1.5)        19 of 21 items, fails ``single_channel`` (0.7665 words
                     a cycle, refusals) and ``stall`` (the slot manager's
                     assertion)
d3d29bb              20 of 21 items, fails ``single_channel`` (0.9165 words
                     a cycle in round 0)
===================  ======================================================

The stall case adds 13,121 core cycles to the stall run (69,258 to 82,379).
The single-channel run grows from 29,335 to 41,682 core cycles when all
three rounds run. On d3d29bb's sign-off build the two runs took 1.9 s and
0.9 s.

Not checked
-----------

* The single-channel case passes only with seed 1 on 5142576. It fails on
  the rate alone on d3d29bb and 5142576, and we keep it as a listed miss.
* The rate bar sits 0.013% under the offered load. Over a round of 1,200
  packets, a change of one core cycle in the output delay between the two
  groups moves the figure by about 0.0005 words a cycle, and 0.0002 over
  2,400 packets. The bar therefore holds only for a block whose delay stays
  within a fraction of a cycle, which 5142576 misses by one or two cycles.
  Rounds long enough to judge the bar at one cycle of delay change would
  take about 4,000 packets each.
* Coverage and the mutant draws were not run with the new cases.
