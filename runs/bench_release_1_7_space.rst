Bench cases for the space cut (release 1.7)
===========================================

Release 1.6 cut a packet read behind its writer while fewer than 86 blocks
(``HOLD_SPACE``) were unreserved, whatever the pace of its lane. A 192-beat
packet that cut through an idle block beside three full lanes of four-beat
packets therefore lost its tail at the lane rate, although the buffer had room.
The bench did not see it. Its trials of that load accepted a cut of the
healthy packet, and the one trial without early blocks ran on lane 0 at the
default lane period.

The mend (commit eb7c890) removes the space term, so the line reader cuts a
lane only when it falls behind the lane pace. A packet now cuts through only
while all 256 blocks are unreserved (``CUT_SPACE``), so beside held early
packets the long packet is stored and leaves after its end.

The cases
---------

The cases are placed in ``tb/arb_tb_space_cases.svh`` and still run at the end
of ``sustained``, so the run list is unchanged. Each trial starts from a core
reset. The lanes run 1 to 50 ppm fast against the core and each lane clock is
shifted by 0 to 2.56 ns. Lane, phases, rates and ``n`` come from a generator of
the cases' own, seeded from the run's seed, so a run on other RTL meets the
same trials. ``TIMEOUT`` holds its reset value (4096).

Every trial synchronizes thirteen channels by a SKIP on each empty window and
reads ``FREE_BLOCKS`` at 256. A random lane L then sends a 192-beat in-order
packet (``n`` from 1 to 224), and from its header the other three lanes each
send 120 four-beat packets (``n`` = 1) back to back, on four channels of their
own in turn.

====================  ==============================================  ======
Input                 Added to the load                               Trials
====================  ==============================================  ======
idle block            nothing                                         8
dec_ready low         ``dec_ready`` low for 250 core cycles from the  8
                      long packet's header
early share held      two 192-beat early packets of a fourteenth      8
                      channel (48 blocks), filled after the load
lane stops            as early share held, and lane L stops after     4
                      150 to 190 beats
====================  ==============================================  ======

In every trial all 360 short packets must leave and ``CNT_INORDER_FULL``,
``CNT_EARLY_FULL`` and ``CNT_BEYOND`` must not move. The long packet must
leave once. In the first three inputs it must leave with 192 beats and no
``dec_error``, and ``CNT_ABORT[L]``, ``CNT_LOST_MSGS``, ``LOSS_CHANNEL`` and
``LOSS_SEQ`` must read as before it. A stopped packet must leave with
``dec_error`` and no more beats than its lane sent. The counters, the loss
record and ``FREE_BLOCKS`` are then read against the model.

The stopped packet is now stored, so only the stall timeout cuts it, about
4096 cycles after the lane stops. The wait for it therefore lasts up to
``TIMEOUT`` + 1000 quiet output cycles. With the older wait of 2000 cycles the
four trials failed on the mended RTL::

  151378300 ERROR sustained: early share held, lane stops, trial 0: ch 24 seq 724 n 5 (192 beats, lane 0) left 0 times

The reference model needed no change. It holds no cut-through rule, and the
trials switch off its space judgment during the load and read the refusal
counters instead, because the model frees a packet's blocks only when the
packet has left.

Results
-------

Run ``+test=sustained +seed=4`` in the simulator with this bench, on scratch
copies of release 1.6's RTL (commit 3615ab2) and of the mended RTL (commit
eb7c890). Both copies met the same 28 trials.

==================  =========================================  ==========================================
Input               Release 1.6                                Mended RTL
==================  =========================================  ==========================================
idle block          8 of 8 fail: 158 to 162 of 192 beats with  8 of 8 pass: 192 beats, nothing lost
                    ``dec_error``, ``CNT_ABORT[L]`` +1, the
                    packet's ``n`` messages lost
dec_ready low       8 of 8 fail: 158 to 162 beats, lost as     8 of 8 pass: 192 beats, nothing lost
                    above
early share held    8 of 8 fail: 82 to 86 beats, lost as       8 of 8 pass: 192 beats, nothing lost
                    above
lane stops          4 of 4 pass: cut after 82 to 85 beats      4 of 4 pass: cut by the stall timeout,
                                                               leaves with all 157 to 182 beats sent
refused             none in any trial                          none in any trial
run verdict         BENCH FAIL 48 errors, 311,121 core cycles  BENCH PASS, 383,757 core cycles
==================  =========================================  ==========================================

Lines from the release 1.6 run (the bench prints its first 20 errors, and the
summary line of every trial)::

  117338300 ERROR sustained: idle block, healthy packet, trial 0: ch 25 seq 593 n 182 (192 beats, lane 1) left with 158 of 192 beats and dec_error
  117338300 ERROR sustained: idle block, healthy packet, trial 0: loss recorded, CNT_ABORT[1] 0 to 1, CNT_LOST_MSGS 0 to 182, LOSS_CHANNEL 00000000 to 80000019, LOSS_SEQ 0 to 593
  170038300 ERROR sustained: dec_ready low, healthy packet, trial 0: ch 24 seq 1001 n 143 (192 beats, lane 0) left with 162 of 192 beats and dec_error
  early share held, healthy packet, trial 0 (lane 3, n 14, TIMEOUT 4096, lanes 20.3 22.7 12.6 31.9 ppm fast, phases moved 0.39 1.13 0.57 0.64 ns): 360 of 360 packets of the other lanes left, refused 0 in order, 0 early, 0 beyond, long packet left with 86 of 192 beats and dec_error, CNT_ABORT[3] +1, CNT_LOST_MSGS +14

and from the mended RTL::

  early share held, lane stops, trial 0 (lane 2, n 87, TIMEOUT 4096, lanes 4.2 6.7 17.0 7.5 ppm fast, phases moved 0.80 0.02 1.25 1.56 ns): 360 of 360 packets of the other lanes left, refused 0 in order, 0 early, 0 beyond, long packet left with 182 of 182 beats and dec_error, CNT_ABORT[2] +1, CNT_LOST_MSGS +87

The lane-stop trials pass on both RTLs, so we also ran them on a scratch copy
of the mended RTL whose stall timeout never fires. All four failed with
``left 0 times``.

On the mended RTL the twelve bench runs of ``design.json`` pass in the
simulator, and ``sustained`` also passes at seeds 1, 2, 3 and 5. On release
1.6's RTL ``aborts`` (seed 7) passes with this bench.

Commands
--------

Each scratch copy holds ``rtl/``, ``models/`` and ``files.f`` of its commit with
this ``tb/``. Every run was one simulator call (tools/README.rst) on the
sources of ``files.f``, with top ``arb_tb``, two threads and the plusargs of its
``design.json`` entry, for example ``+test=sustained +seed=4`` with seed 4.
The runs were made one at a time.

* Mended RTL: the twelve runs of ``design.json``, then ``sustained`` at seeds
  1, 2, 3 and 5.
* Release 1.6: ``sustained`` seed 4 and ``aborts`` seed 7.
* Mended RTL with ``stall_fire`` held at 0 in ``arb_lane_reader.sv``:
  ``sustained`` seed 4.
* Mended RTL with the bench of commit 3615ab2: ``sustained`` seed 4.

The sign-off bench (``signoff run signoff/amaryllis_arb.toml --only bench``
on commit 686d043) passed 21 of 21 items in 488 s, most of it the build, with
another sign-off running on the machine. The twelve runs took 30.2 s together
against the 40 s budget, ``sustained`` 10.3 s for 383,672 core cycles
(451 us). The record of release 1.6 gives 23.5 s for the twelve runs and
2.4 s for ``sustained`` before these cases.

Not run or not checked
----------------------

* Release 1.6 was run at seed 4 only.
* The other lanes start on the first core cycle after the bench sees the long
  packet's header, not on the lane edge that takes it.
* Lanes slower than the core's nominal ratio, and drift beyond 50 ppm.
* The order and latency of the short packets while the long packet is stored.
* Gate simulation, coverage and mutants with these cases. The netlist runs
  repeat ``sustained``, which now takes four times as long.
