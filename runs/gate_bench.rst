Activity gate cases
===================

The core activity gate of the specification (section Clocking, Core activity
gate) must not change the function of the block, cycle by cycle. Six cases
judge it at the ports. They were first written as a second bench of the top,
which a release run of the sign-off command does not count, so we moved them
into the main testbench (``tb/arb_tb_gate_cases.svh``). There they run after
the main test of six of the twelve runs, and the main bench alone now carries
them into coverage and mutants. The run list is unchanged, because run names
appear in the records.

Placement
---------

====================  ==========  ================================================
Run                   Case        Reason for the placement
====================  ==========  ================================================
``single_channel``    wake        shortest run, in-order cut-through like the case
``reorder``           pending     gap fill behind early packets
``registers``         register    register port timing
``aborts``            resets      lane resets in mid-packet are the aborts
``stall``             ready       output held by ``dec_ready``
``sync``              scan        short run with no scan activity of its own
====================  ==========  ================================================

The ``workload`` and ``latency`` runs take no case, because their draws set
the bench figures and the idle power windows of the layout. Their figures are
unchanged (``bench_intake_gbps=100``, ``bench_latency_cycles=9``,
``bench_cycles=26674``). The ``resets`` run takes none either. When the
cases were placed, its gate simulation on the final netlist was still a
listed miss, which would have hidden a new failure in the same run.

How a case runs
---------------

Every case restarts the block with the resets at their minimum lengths and
clears the reference model. It also undoes what the main test left behind:
the ``dec_ready`` rate, stopped lane clocks, held lanes, channels whose
outcome the test judged itself, and the scoreboard's catalogue of sent
packets (a case may reuse a key with another length). The main bench's port
checks stay on throughout. While ``scan_mode`` is high they are off, and they
restart with the reset settle count when it falls, which the scan case relies
on. The rule that ``scan_en`` is low whenever ``scan_mode`` is low still
holds.

Three tasks of the old bench had no match in the main bench:

* A packet is sent into a given phase bin by holding it on its lane until
  the edge that samples its header falls in that bin.
* A lane reset is released so that the first beat after it is sampled on
  the fourth lane edge.
* A monitor on the pins counts the mgmt cycles from each request to the edge
  at which the register task sees the acknowledge.

Cases
-----

An idle is a stretch of core cycles with the lanes sending idles,
``dec_ready`` high and no register access, in which no word may leave. Every
packet is checked by the scoreboard against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Case
     - What happens
     - Pass rule
   * - wake
     - 64 in-order packets, each after an idle of 150 to 500 cycles. Each
       lane sends one packet into each of 16 bins of the phase of its sampling
       edge against the rising core edge.
     - every latency from 7.82 to 8.82 core cycles, every bin reached four
       times, the worst rounded to at most 9, counters exact
   * - pending
     - Two early packets wait behind a gap through 4,500 idle cycles and a
       register read, then a replay lane fills the gap. Then ``TIMEOUT`` is
       500 and a packet stops after 3 of 8 beats.
     - nothing leaves while the gap is open, the run leaves in sequence
       order within 60 cycles of the filler's header, the cut packet closes
       with ``dec_error`` 500 to 530 cycles after its last beat, counters,
       loss and free blocks exact
   * - register
     - Reads of ``ID`` while all four lanes carry traffic, then 32 counter,
       free-block and channel reads and a write, each after an idle of 200 to
       700 cycles.
     - every value exact, at least 12 reads under traffic, and no access
       after an idle takes more mgmt cycles to its acknowledge than the
       slowest one under traffic
   * - resets
     - Each reset alone (core, each lane, management) in the middle of an
       800-cycle idle. Then a lane reset released into a packet on each lane,
       a core reset with a register access waiting across it, and a
       management reset two mgmt cycles into a read after an idle.
     - each following packet within the latency band, ``CH_STATE`` cleared by
       the core reset, the access across the core reset acknowledged with
       ``ID``, counters exact after every reset
   * - ready
     - Three packets reach the output with ``dec_ready`` low, which stays low
       for 4,000 cycles. Then single-cycle pulses of ``dec_ready``, each
       followed by 300 to 900 low cycles.
     - the waiting word never changes while ``dec_ready`` is low, each pulse
       takes exactly one word, the next word waits at the output after each
       pulse, counters exact
   * - scan
     - With counters and one channel set, 200 scan clock cycles with
       ``scan_mode`` and ``scan_en`` high and random ``scan_in``. The reset
       pins fall while still in scan mode, ``scan_en`` falls, then
       ``scan_mode``, and the resets release.
     - ``scan_out`` known in shift, every register at its reset value after
       the exit, then a packet on each lane within the latency band

The latency band comes from the specification's latency table: 11 to 12 core
cycles plus two lane cycles without a tracker write-back, which an idle
tracker never meets. The second lane cycle covers 2.18 core cycles, and the
bench dates a word by the core edge that launched it, as it does for
``FIGURE latency_cycles``, one edge before the decoder takes it. That gives
7.82 to 8.82 cycles. The band is one cycle wide, so a packet made one cycle
later by a late wake-up falls outside it at every phase.

In shift the RTL has no chains (they are stitched after placement), so the
scan case checks only that shift leaves no state behind once every domain has
reset.

Results
-------

All six carrying runs passed at their listed seeds and at seeds 1 to 3, from
the bench that ``signoff run signoff/amaryllis_arb.toml --only design,bench``
built. That sign-off run passed (21 of 21 bench items). The wake case gives
the same saw-tooth as before (``+test=single_channel +seed=11``)::

  phase bin  0: 4 cases, 8.60 to 8.64 core cycles
  phase bin 12: 4 cases, 7.85 to 7.89 core cycles
  phase bin 13: 4 cases, 8.78 to 8.81 core cycles
  gate wake: 64 packets, 7.85 to 8.81 core cycles after two lane cycles, 27653 core cycles

The step at bin 13 is the phase at which the write pointer synchronizer
catches the FIFO write one core edge later.

=========  ===================================================  ===============
Case       Figure (listed seed and seeds 1 to 3)                Core cycles
=========  ===================================================  ===============
wake       latency 7.83 to 8.82 over 256 packets                27,203 to 28,614
pending    run left 25.1 to 25.2 cycles after the filler,       9,132 to 9,150
           cut packet closed after 510.3 to 510.9
register   acknowledge after 5 mgmt cycles, under traffic       21,471 to 22,909
           (18 reads) and after every idle
resets     latency 7.87 to 8.82 over 48 packets                 47,364 to 47,449
ready      11 pulses for 3 packets                              13,000 to 13,970
scan       latency 7.88 to 8.65 over 16 packets                 9,779 to 9,822
=========  ===================================================  ===============

The cases add 131,728 core cycles to the twelve runs (585,722 before, 717,450
after). The longest run is still ``stall`` (139,684 cycles, 164 us against
the 400 us watchdog). Wall time of the twelve runs, one after another on the
machine while other jobs ran, best of three per run:

==================  ==========  =========
Run                 Before (s)  After (s)
==================  ==========  =========
``single_channel``  0.32        1.21
``reorder``         1.35        2.31
``registers``       0.61        1.29
``aborts``          1.12        2.50
``stall``           4.38        5.60
``sync``            0.59        0.83
other six           8.64        9.82
total               17.0        23.6
==================  ==========  =========

The other six runs do the same work as before, so their spread shows the
noise of the machine, which ran at a load of 7 to 12. A first single pass
gave 19.3 s before and 25.0 s after.

Coverage was run on the main bench alone, from a scratch copy of the
configuration without the second bench, and passed::

  PASS  coverage     5 of 5 items passed, 179 s
  lines     98.495 % (at least 90), 1767 of 1794 covered
  branches  98.759 % (at least 90), 716 of 725 covered

The old record gave 98.4% and 98.7% for the main bench before the cases
were folded in.

Each case fails on a bad input
------------------------------

Each fault of the old bench was repeated against the folded cases, forced
from a separate module bound into the bench and kept out of the repository,
at each run's listed seed. Most faults hold the gated core clock of the units
below the activity gate (the four lane readers, the tracker, the store and
the register block) low for a time, as a gate that opens late or closes early
would. Every run failed.

=========  ============================================  ==========================================
Case       Fault                                         First error
=========  ============================================  ==========================================
wake       whole core clock held for one edge when       ``ch 5 seq 1004 n 2 (4 beats, lane 0)
           reader 0 first sees ``fifo_valid`` after      took 9.63 core cycles at phase bin 0,
           the first idle                                expected 7.82 to 8.82``
wake       gated units held for that one edge            ``ch 5 seq 1004 n 2 (4 beats, lane 0)
                                                         never left``
pending    gated units held for good after the           ``gap filled: 3 accepted packets never
           filler's first word                           left``
pending    gated units held for 300 cycles of the        ``stall timeout: closed after 809.3
           stall                                         core cycles, expected 500 to 530``
register   gated units held for 20 cycles from the       ``an access after an idle took 6 mgmt
           first request after an idle                   cycles, 5 while busy``
resets     gated units held through the first core       ``core reset during idle: CH_STATE (214)
           reset of the case                             reads 00000001, expected 00000000``
ready      gated units held at the edge of the first     ``start of packet before the previous
           ``dec_ready`` pulse                           one ended``
scan       gated units held for 30 cycles from the       ``CH_STATE[13] after shift (20d) reads
           fall of ``scan_mode``                         00000001, expected 00000000``
=========  ============================================  ==========================================

The first wake trial put the held edge on the second rise of reader 0's
``fifo_valid`` in the case, which fell inside the packet that sets the
channel's base. That packet is not timed, and the whole-clock fault passed
there. The fault now waits for the first idle, as the old bench's did. Note
that a late wake-up on the packet that sets a channel's base goes unseen in
every case.

Gate enable check
-----------------

The RTL carries the check itself. At every edge of ``core_clock`` outside scan
mode, an assertion in ``amaryllis_arb`` reports an error where any unit's
``clock_request`` (the OR of its gate enables) is high while ``core_active`` is
low, so it runs in every run of the bench. It was seen to fail once: with the
lane readers' wakes taken out of ``core_active`` in a scratch copy of the RTL,
``+test=latency +seed=2`` failed with "a unit gate opens behind a closed
activity gate" from the first packet on. With the tracker's wake taken out
instead, the same run passed without an error, because the lane readers' wakes
cover every cycle in which the tracker's gates open in that run. A mutant of
that term can therefore survive. This check was not repeated for the folded
cases.

Checked later, and not checked
------------------------------

* Mutants with the folded cases were run after this record, by sign-off in
  runs 20 and 21 and as both draws in ``bench.rst`` (section Port cases).
* Gate simulation with the folded cases ran in runs 20 and 21 on both
  netlists, where the scan case shifts real chains, and passed (24 of 24
  items, ``closing.rst``).
* Latency under the gate at the slow corner with clock tree delays is a
  timing question, outside the bench.
