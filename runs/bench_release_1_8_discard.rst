Bench case for a discard that waits for another lane's walk (release 1.8)
=========================================================================

In release 1.7 the end of a discarded packet waits while the free list's
walker frees another discard (``can_end`` in ``rtl/arb_buffer_writer.sv``
holds an ``END_DISCARD`` while ``walker_busy`` is set). The walker reads the
link RAM after every other requester, so beside full lanes the walk of a
24-block discard outlasts the 16 lane cycles (about 35 core cycles) in which
a lane FIFO fills at the lane rate. The lane's next packet waits behind the
unended discard, its FIFO overflows and the packet is cut, although the lane
sends packets of four beats or more. Commit b4cc3c4 appends a discard that
ends during a walk to that walk, and the writer no longer waits for the
walker.

The case
--------

The case is placed in ``tb/arb_tb_discard_cases.svh`` and runs at the end of
the ``aborts`` run, two trials for each cause. Each trial starts from a core
reset with ``TIMEOUT`` at its reset value, new lane phases and every lane 1
to 50 ppm fast, and synchronizes its six channels by SKIP. Then:

* two lanes send 200 four-beat in-order packets each, back to back,
* the long lane sends 190 beats of a 192-beat early packet, and the short
  lane, after 150 + k idle lane cycles (k from 1 to 6), 40 beats of a
  48-beat early packet of another channel,
* both are cut, either by the start beat of the lane's next packet or by
  lane resets (the long lane's falls after its last beat, the short lane's
  1 to 6 core cycles after its last beat, and both rise together 20.5 ns
  later, with the lanes sending from the fourth edge of their clocks),
* the short lane sends a 64-beat in-order packet and 60 four-beat packets,
  and the long lane 100 four-beat packets, all back to back.

A trial passes when neither early packet leaves, the 64-beat packet and
every later packet leave whole and in order, no ``CNT_OVERFLOW`` moves,
nothing is refused and the counters, loss record and ``FREE_BLOCKS`` then
read as the reference model expects. A failed trial resets the core.

Results
-------

The figures are from simulator runs (see ``tools/``) of the bench files in
``design.json`` with ``+test=aborts +seed=N`` for seeds 7 and 101 to 107,
on copies of ``rtl/`` and ``models/`` of f23defb (release 1.7) and of
b4cc3c4, with the testbench of commit aac330c. That gives 16 trials of each
cause, and every k and reset delay from 1 to 6 was drawn.

===========  ========  ========  ======================  ==========================
Cause        RTL       Passed    ``CNT_OVERFLOW``        64-beat packet
===========  ========  ========  ======================  ==========================
start beat   f23defb   0 of 16   short lane 1, others 0  21 beats and ``dec_error``
start beat   b4cc3c4   16 of 16  0 on every lane         64 beats
lane resets  f23defb   0 of 16   short lane 1, others 0  21 beats and ``dec_error``
lane resets  b4cc3c4   16 of 16  0 on every lane         64 beats
===========  ========  ========  ======================  ==========================

On f23defb only the 64-beat packet was damaged. The 60 short packets behind
it and the 500 packets of the other lanes left whole, and nothing was
refused. Typical lines, seed 7::

  discard behind a walk, lane resets, trial 0 (long lane 1, short lane 2, k 4, short lane reset 5 core cycles after its last beat, ...): CNT_OVERFLOW +0 +0 +1 +0, 64-beat packet left with 21 beats and dec_error, 60 of 61 short lane packets and 500 of 500 other packets left whole, refused 0 in order, 0 early, 0 beyond
  discard behind a walk, lane resets, trial 0 (long lane 1, short lane 2, k 4, short lane reset 5 core cycles after its last beat, ...): CNT_OVERFLOW +0 +0 +0 +0, 64-beat packet left with 64 beats, 61 of 61 short lane packets and 500 of 500 other packets left whole, refused 0 in order, 0 early, 0 beyond

The first line is f23defb and the second b4cc3c4. With this testbench on
b4cc3c4 the twelve runs of ``design.json`` all print ``BENCH PASS`` in the
simulator.

Bench time
----------

``signoff run signoff/amaryllis_arb.toml --only bench`` on aac330c with
b4cc3c4's ``rtl/`` in place gave ``PASS bench 21 of 21 items passed`` and
``rtl_simulation_s`` 34.5 s, on a machine at a load average of 11 to 14.
The ``aborts`` run grew from 139 to 171 us of simulated time. Built with
sign-off's Verilator command on b4cc3c4's RTL, its wall time in six runs
each, alternated, was 2.06 to 3.85 s (median 2.34 s) with f23defb's
testbench and 2.48 to 3.20 s (median 2.99 s) with aac330c's, so the case
adds about 0.65 s.

The RTL as released
-------------------

The park entries were rebuilt after these runs (commit 33ac03c); the discard
path is unchanged. ``+test=aborts`` at seeds 7 and 101 to 107 ran again on
that RTL in the simulator: all 32 trials passed, ``CNT_OVERFLOW`` +0 on every
lane and the 64-beat packet whole.

Not checked
-----------

* The walker's state when the short lane's discard ends is not seen at the
  ports. On b4cc3c4 it was not probed whether the discard joined a running
  walk.
* Release 1.6 was not run.
* Coverage, mutants and gate-level simulation were not run.
* The sign-off bench time before the case was not measured in the same
  session, so the rise of the twelve runs' total is known only from the
  ``aborts`` run above.
