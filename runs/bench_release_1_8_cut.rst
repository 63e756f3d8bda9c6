Bench case for cut-through beside a waiting early packet (release 1.8)
======================================================================

Release 1.7 lets an in-order packet cut through only while all 256 blocks are
unreserved (``CUT_SPACE`` = ``BLOCKS``). One block held by an early packet that
waits for its filler therefore sends every in-order packet of the other
channels through the buffer, and its first word leaves after its end beat. On
an otherwise idle block with ``dec_ready`` high that breaks the latency figure
of 14 core cycles after two lane cycles by a wide margin. The bench passed on
release 1.7, because none of its latency checks ran beside a waiting early
packet.

The mend (commit b4cc3c4) sets ``CUT_SPACE`` to 237, so early packets may hold
up to 19 blocks and a packet on an idle block still cuts through.

The case
--------

The trials are placed in ``tb/arb_tb_cut_cases.svh`` and run at the end of
``latency``, so the run list is unchanged. Lanes, lengths, phases and rates
come from a generator of the case's own, seeded from the run's seed, so a run
on other RTL meets the same trials. ``TIMEOUT`` holds its reset value (4096),
and the two channels are synchronized once by a SKIP on each empty window.

Each of the 12 trials (``+cut_trials=N`` sets another count) goes as follows:

* Every lane gets a new phase (0 to 2.56 ns) and runs 1 to 50 ppm fast
  against the core.
* A random lane sends an early packet of 2 to 16 beats (``seq`` = base + 1 to
  base + 4, ``n`` = 1). It waits for its filler. ``FREE_BLOCKS`` is read 30
  core cycles after its last beat and must read 255 (up to 8 beats) or 254,
  as the model says.
* 60 to 600 core cycles after that last beat, lane L sends an in-order packet
  of another channel (``n`` = 1 to 20), one beat on every lane edge. Even
  trials send 192 beats and odd trials 4 to 12. No other lane sends.
* The first word must reach the ``dec_*`` pins within 14 core cycles of the
  ``laneL_clk`` edge that takes the header, after two lane cycles, measured as
  in ``test_latency``. The packet must leave whole without ``dec_error``, and
  ``CNT_INORDER_FULL`` must not move.
* The filler then comes, the early packet must leave once, and
  ``FREE_BLOCKS`` must read 256.

The run ends with the counters, the loss record and ``FREE_BLOCKS`` read
against the model. Each trial prints one line with its latency.

The other side of the condition is already covered. The sustained run's
"early share held, healthy packet" trials (``hold_space_cases`` in
``tb/arb_tb_space_cases.svh``, 8 trials at seed 4) hold two 192-beat early
packets (48 blocks, ``FREE_BLOCKS`` 208) while lane L sends a 192-beat
in-order packet beside three full lanes. The packet must leave with all 192
beats and nothing refused or lost. We added no case for it.

Results
-------

Run ``+test=latency +cut_trials=12`` in the simulator at seeds 2, 21, 22 and
23, on scratch copies of release 1.7's RTL (commit f23defb) and of the mended
RTL (commit b4cc3c4), with this bench. Both copies met the same 48 trials.
``FREE_BLOCKS`` read 254 or 255 and the idle stretches drew 64 to 598 core
cycles. First word in core cycles after two lane cycles:

=============  ======  =================  ===============
Length         Trials  Release 1.7        Mended RTL
=============  ======  =================  ===============
4 to 6 beats   8       19.45 to 23.77     8.27 to 8.71
7 to 9 beats   9       25.95 to 32.02     7.86 to 8.62
11, 12 beats   7       35.39 to 37.61     8.19 to 8.44
192 beats      24      428.16 to 429.06   7.92 to 8.79
run verdict    4 runs  BENCH FAIL, 12     BENCH PASS
                       errors each
=============  ======  =================  ===============

No 10-beat packet was drawn. Every packet left whole on both RTLs, nothing was
refused, and every early packet left after its filler. Lines from release 1.7
at seed 2::

  cut beside an early packet, trial 0 (lane 2, 192 beats, n 10, early packet of 3 beats on lane 0, FREE_BLOCKS 255, idle 588 core cycles, lanes 27.7 47.6 30.1 13.7 ppm fast, phases moved 1.00 1.08 0.86 2.46 ns): first word 428.96 core cycles after two lane cycles, left with 192 of 192 beats, 0 refused
  22808300 ERROR latency: cut beside an early packet, trial 0: first word of ch 21 seq 9000 n 10 (192 beats, lane 2) 428.96 core cycles after two lane cycles, limit 14
  23378300 ERROR latency: cut beside an early packet, trial 1: first word of ch 21 seq 9010 n 17 (9 beats, lane 3) 31.40 core cycles after two lane cycles, limit 14

and the same trial on the mended RTL::

  cut beside an early packet, trial 0 (lane 2, 192 beats, n 10, early packet of 3 beats on lane 0, FREE_BLOCKS 255, idle 588 core cycles, lanes 27.7 47.6 30.1 13.7 ppm fast, phases moved 1.00 1.08 0.86 2.46 ns): first word 8.32 core cycles after two lane cycles, left with 192 of 192 beats, 0 refused

On the mended RTL the twelve runs of ``design.json`` pass in the simulator with
this bench, and the sustained run passes its 8 early-share trials.

The sign-off bench (``signoff run signoff/amaryllis_arb.toml --only bench``
on commit e9deb91 with the mended ``rtl/`` of commit b4cc3c4) passed 21 of 21
items in 337 s, most of it the build. The twelve runs took 33.3 s together
against the 40 s budget, and ``latency`` 0.83 s for 36 us. ``FIGURE
latency_cycles`` stays at 9. The same trials gave a worst first word of 8.77
core cycles there, against 8.62 in the simulator at seed 2. We did not look
for the cause of that difference. The build's ``latency`` binary took 0.48 s of CPU time
with ``+cut_trials=0`` and 0.81 s with 12 (mean of five runs each, on a shared
machine), so the case adds about 0.33 s.

Commands
--------

Each scratch copy holds ``rtl/``, ``models/`` and ``files.f`` of its commit with
this ``tb/``. Every run was one simulator call with top
``arb_tb``, two threads and the plusargs named, at most two at a time.

* Release 1.7: ``latency`` at seeds 2, 21, 22 and 23 with ``+cut_trials=12``,
  and at seed 2 with the default count.
* Mended RTL: the same four, then the twelve runs of ``design.json``.

The RTL as released
-------------------

The park entries were rebuilt after these runs (commit 33ac03c); the
cut-through condition is unchanged. The 48 trials ran again on that RTL in the
simulator (``+test=latency +cut_trials=12`` at seeds 2, 21, 22 and 23) and all
passed, the first word 7.86 to 8.79 core cycles after two lane cycles.

Not run or not checked
----------------------

* Early packets holding 3 to 19 blocks, and ``FREE_BLOCKS`` at the cut-through
  bound (237 and 236). Only 1 or 2 blocks and the early share (48) were tried.
* ``dec_ready`` low, a lane that stalls or stops while its packet cuts through
  beside the early packet, and traffic on the other lanes.
* Lanes slower than the core's nominal ratio, and drift beyond 50 ppm.
* The ``FREE_BLOCKS`` read overlaps the idle stretch, so the register port is
  not quiet then. The idle stretch ends when the bench queues the packet, one
  or two lane cycles before its header reaches the pins.
* The other eleven runs on release 1.7 with this bench. Only ``latency``
  changed.
* Gate simulation, coverage and mutants with this case.
