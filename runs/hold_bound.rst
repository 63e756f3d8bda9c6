Lane pace while the output waits
================================

Cause
-----

A packet that cuts through an idle block, or a run member that is still being
written when its filler releases it, is read behind its writer and holds the
output until its end beat, because packets leave whole. In release 1.5 only
the stall timeout bounded that hold. At its reset value of 4096 core cycles
the other three lanes filled the buffer long before the cut, and a lane that
sent one beat per gap shorter than ``TIMEOUT`` was never cut at all. In-order
packets were then refused for space, their channels turned every later packet
into an early one, and most of those were refused as well.

Fix
---

The line reader times the lane it waits on (specification, section Packets
read behind their writer). It counts core cycles from the take, and again from
the end of the lane's previous packet, against 4.5 cycles for each line the
writer has taken plus 32 (``HOLD_SLACK``). Once the lane lags further, it
raises ``hold_cut`` for that lane, and the lane reader cuts its current packet
through the stall timeout's path. The lane reader takes the flag only while no
earlier packet of the lane owes its end. Everything runs on the core clock, so
a lane whose clock has stopped is cut too. Commits a7f1e10 and a53acdc hold
the change, on release 1.5's RTL (31c927e).

Reproductions
-------------

The cases were written as scratch tests on a copy of the testbench and are
not in the repository. In every case the block is idle and synchronized on 13
channels, one lane starts a packet that cuts through, and the other three
lanes send four-beat packets back to back on the other 12 channels (300 or 400
per lane). The test reads ``CNT_INORDER_FULL`` and ``CNT_EARLY_FULL`` and counts
the healthy packets that left. Each case ran at several seeds (lane phases),
lanes and stop points, one simulator thread per run.

* (a) A 40-beat in-order packet stops after 2 to 30 beats, the lane clock
  runs and ``TIMEOUT`` is 4096.
* (b) As (a), but the lane clock stops.
* (c) ``TIMEOUT`` is 300, and the lane sends an 80-beat packet at one beat
  every 60 lane cycles.
* (d) A 192-beat packet at lane rate, which must not be cut.
* (e) A 40-beat early packet on one lane stops after 4 to 25 beats, and its
  filler on the next lane releases it.

Lines from the logs on release 1.5:

::

  HOLD case a lane 1 beats 2: output held 4097 cycles, stalled packet error 1 with 2 beats
  HOLD case a: 203 of 900 healthy packets left, CNT_INORDER_FULL 12, CNT_EARLY_FULL 679
  HOLD case c lane 2 beats 10: output held 10188 cycles, stalled packet error 0 with 80 beats
  HOLD case c: 190 of 1200 healthy packets left, CNT_INORDER_FULL 12, CNT_EARLY_FULL 977

and on a53acdc:

::

  HOLD case a lane 1 beats 2: output held 41 cycles, stalled packet error 1 with 2 beats
  HOLD case a: 900 of 900 healthy packets left, CNT_INORDER_FULL 0, CNT_EARLY_FULL 0
  HOLD case d lane 2 beats 10: output held 414 cycles, stalled packet error 0 with 192 beats

.. list-table::
   :header-rows: 1
   :widths: 10 14 26 16 18 16

   * - Case
     - Runs (1.5, new)
     - Release 1.5: output held (cycles)
     - Release 1.5: healthy packets left
     - a53acdc: output held (cycles)
     - a53acdc: healthy packets left
   * - (a)
     - 8, 6
     - 4,097 to 4,150
     - 177 to 203 of 900
     - 41 to 104
     - all
   * - (b)
     - 2, 4
     - 4,136 and 4,153
     - 188 of 900
     - 42 to 100
     - all
   * - (c)
     - 2, 3
     - 10,188
     - 179 and 190 of 1,200
     - cut after the header
     - all
   * - (d)
     - 0, 3
     - not run
     - not run
     - 413 to 414, not cut
     - all
   * - (e)
     - 1, 3
     - 4,083
     - 200 of 900
     - 51 to 108
     - all

In (d) the lane's lag never rose above 2 of the 32 cycles. A first version with
a fixed bound of 432 cycles from the take, just above the 417 cycles that (d)
needs, still refused one in-order packet in (a) at 10 beats. Three full lanes
made an in-order refusal possible 424 to 476 cycles after the take on release
1.5, so a fixed bound has no room between the two.

Bench
-----

Ten of the twelve runs of the main bench pass on a53acdc, in the simulator and
in the sign-off bench (Verilator), with the same figures as on 31c927e (intake
100 Gb/s, latency 9 cycles). Two runs fail, both on cases that stall a
cut-through packet and expect the stall timeout to act:

::

  reorder: stall timeout: closed after 48.1 core cycles, expected 500 to 530
  aborts: output: ch 26 seq 131 n 4 (30 beats, lane 1) left with dec_error 1
  aborts: cut-through stall: ch 25 seq 131 n 6 (64 beats, lane 1) closed 55.6 ns after its last beat, error 1

In aborts, the case with ``TIMEOUT`` at 0 now sees its packet cut, and the four
cut-through stalls close about 50 cycles after the last beat instead of 300.
The counters of the later cases follow from that. These cases must move to
packets that do not cut through, or expect the new cut. The flush split check
fails on every subset until its shadow reader gets the new ``hold_cut`` input.
With that input connected in a scratch copy of the model it passes (124 of 124
subsets in each of the three cases).

Synthesis
---------

Synthesis of a53acdc at two threads gave 82,974 cells and 21,599 registers,
against 83,074 and 21,586 for 31c927e. The 13 new registers are
``hold_count`` and the four ``hold_cut`` flags. In OpenSTA on that netlist, at SS
with ideal clocks and no wires, the path into ``hold_cut`` takes 770 ps (slack +341 ps) through the
allowance adder and compare, and the path from ``hold_cut`` through the lane
reader to the FIFO read pointers takes 562 ps (slack +568 ps). The flag
crosses the block from the release side to the lane readers at the west edge,
so the layout adds wire delay on that path.

Not checked
-----------

* No layout, equivalence or whole sign-off run was made, and the reset crossing
  and scan checks were not run on the new netlist.
* A run member that waits behind a stalled earlier packet of its own lane is
  not covered until that packet is cut or ends. No case of it was run.
* The bound leaves no margin for a lane that runs at lane rate for most of 192
  beats and then stops (specification, section Packets read behind their
  writer).
