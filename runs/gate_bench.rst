Activity gate bench
===================

The core activity gate of the specification (section Clocking, Core activity
gate) must not change the function of the block, cycle by cycle. We wrote a
second bench, ``tests/arb_gate_tb.sv``, from that section and the Latency and
throughput section, so that every case the gate must get right is judged at
the ports before the gate reaches the RTL. It stands as its own top with the
block as ``dut`` and reuses the packet class, reference model and scoreboard
of ``tb/`` unchanged. Every case passes on the current RTL, which has no
activity gate, so each one holds the frozen design's behaviour.

The bench is the ``[[extra_bench]]`` of ``signoff/amaryllis_arb.toml``, with one
run per case. The Makefile has no bench targets, so nothing was added there.

Cases
-----

Every case starts from the resets at their minimum lengths, and every packet
is checked by the scoreboard against the reference model. An idle is a stretch
of core cycles with the lanes sending idles, ``dec_ready`` high and no register
access, in which no word may leave.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Case
     - What happens
     - Pass rule
   * - ``wake``
     - 64 in-order packets, each after an idle of 150 to 500 cycles. Each
       lane sends one packet into each of 16 bins of the phase of its sampling
       edge against the rising core edge.
     - every latency from 7.82 to 8.82 core cycles, every bin reached four
       times, the worst rounded to at most 9, counters exact
   * - ``pending``
     - Two early packets wait behind a gap through 4,500 idle cycles and a
       register read, then a replay lane fills the gap. Then ``TIMEOUT`` is
       500 and a packet stops after 3 of 8 beats.
     - nothing leaves while the gap is open, the run leaves in sequence
       order within 60 cycles of the filler's header, the cut packet closes
       with ``dec_error`` 500 to 530 cycles after its last beat, abort, loss
       and counter registers exact
   * - ``register``
     - 18 reads of ``ID`` while all four lanes carry traffic, then 32 counter,
       free-block and channel reads and a write, each after an idle of 200 to
       700 cycles.
     - every value exact, and no access after an idle takes more mgmt
       cycles to its acknowledge than the slowest one under traffic
   * - ``resets``
     - Each reset alone (core, each lane, management) in the middle of an
       800-cycle idle. Then a lane reset released into a packet whose header
       is sampled on the fourth lane edge after the release, on each lane. A
       core reset with a register access waiting across it. A management reset
       two mgmt cycles into a read after an idle.
     - each following packet within the latency band, ``CH_STATE`` cleared by
       the core reset, the access across the core reset acknowledged with
       ``ID``, counters exact after every reset
   * - ``ready``
     - Three packets reach the output with ``dec_ready`` low, which stays low
       for 4,000 cycles. Then single-cycle pulses of ``dec_ready``, each
       followed by 300 to 900 low cycles.
     - the waiting word never changes while ``dec_ready`` is low, each pulse
       takes exactly one word, the next word waits at the output after each
       pulse, counters exact
   * - ``scan``
     - With counters and one channel set, 200 scan clock cycles with
       ``scan_mode`` and ``scan_en`` high and random ``scan_in``. The reset
       pins fall while still in scan mode, ``scan_en`` falls, then
       ``scan_mode``, and the resets release.
     - ``scan_out`` known in shift, every register at its reset value after
       the exit, then a packet on each lane within the latency band

The latency band comes from the specification's table: 11 to 12 core cycles
plus two lane cycles without a tracker write-back, which an idle tracker never
meets. The second lane cycle covers 2.18 core cycles, and the bench dates a
word by the core edge that launched it, as the main bench does for
``FIGURE latency_cycles``, which is one edge before the decoder takes it.
That gives 7.82 to 8.82 cycles. The band is exactly one cycle wide, so a
packet made one cycle later by a late wake-up falls outside it at every phase.
Note that the text below the table (8.8 to 10.8 cycles measured from the
pins) counts the decoder's edge as well, and reads one cycle above the
figure that both benches print.

In shift, the RTL has no chains (they are stitched after placement), so the
scan case checks only that shift leaves no state behind once every domain
has reset. Shifting the chains themselves is covered on the netlist by the
scan shift check of ``signoff/own.mk``, and was not run here.

Results
-------

All six cases ran with seeds 1 to 5 from one build of the bench, 0.3 to 1.4 s
of wall time each, and all passed. The wake run gives the same saw-tooth for
every seed (seed 1)::

  phase bin  0: 4 cases, 8.59 to 8.63 core cycles
  phase bin 12: 4 cases, 7.84 to 7.89 core cycles
  phase bin 13: 4 cases, 8.78 to 8.80 core cycles
  wake: 64 cases, 7.84 to 8.80 core cycles after two lane cycles

=========  ===========================================  ===========
Case       Figure (seeds 1 to 5)                        Core cycles
=========  ===========================================  ===========
wake       latency 7.83 to 8.82 over 320 packets        26,197 to 27,983
pending    run left 24.8 to 25.6 cycles after the       9,135 to 9,159
           filler,
           cut packet closed after 510.4 to 511.1
register   acknowledge after 5 mgmt cycles, busy        21,214 to 23,502
           and after every idle
resets     all 1,285 checks                             47,201 to 47,252
ready      11 pulses for 3 packets                      12,701 to 14,110
scan       all 143 checks                               7,356 to 7,399
=========  ===========================================  ===========

The step in the saw-tooth (bin 13) is the phase at which the write pointer
synchronizer catches the FIFO write one core edge later.

Under the sign-off command, ``--only lock,design,bench`` passed (the bench
check runs the main bench only, 21 of 21 items). ``--only coverage`` passed,
and it ran the six cases of this bench, each ending in ``BENCH PASS``. Lines
(98.4%) and branches (98.7%) are those of the main bench alone, so this bench
adds no coverage. The six cases also pass at seed 1 in the team's simulator
(``tools/README.rst``), with the same figures.

Each case fails on a bad input
------------------------------

Each case was run once against a fault, forced from a separate module bound
into the bench and kept out of the repository. Most faults hold the clock pin
of every core unit that will hang below the activity gate (the four lane
readers, the tracker, the store and the register block) low for a time, as a
gate that opens late or closes early would.

=========  ============================================  ==========================================
Case       Fault                                         First error
=========  ============================================  ==========================================
wake       whole core clock held for one edge when       ``took 9.48 core cycles at phase bin 2,
           reader 0 first sees ``fifo_valid``            expected 7.82 to 8.82``
wake       gated units held for that one edge            ``ch 5 seq 1028 n 1 (7 beats, lane 0)
                                                         never left``
pending    gated units held for good after the           ``start of packet before the previous
           filler's first word                           one ended``
pending    gated units held for 300 cycles of the        ``stall timeout: closed after 810.9
           stall                                         core cycles, expected 500 to 530``
register   gated units held for 20 cycles from a         ``an access after an idle took 6 mgmt
           request after an idle                         cycles, 5 while busy``
resets     gated units held through the first core       ``register 214 reads 00000001, expected
           reset                                         00000000``
ready      gated units held at the edge of the first     ``start of packet before the previous
           ``dec_ready`` pulse                           one ended``
scan       gated units held for 30 cycles from the       ``register 20d reads 00000001, expected
           fall of ``scan_mode``                         00000000``
=========  ============================================  ==========================================

Two cases passed against their first fault, and both were made stronger. In
``register`` the reads called busy went on after the traffic had ended, so
the fault fell on one of them; they now run only while a lane is still
sending. In ``scan`` the reset pins fell before scan mode was entered, so the
shift started from a reset block and a missed reset at the exit changed
nothing; the pins now fall inside scan mode.

Gate enable check
-----------------

The RTL carries the check itself. At every edge of ``core_clock`` outside scan
mode, an assertion in ``amaryllis_arb`` reports an error where any unit's
``clock_request`` (the OR of its gate enables) is high while ``core_active`` is
low, so it runs in every run of both benches. It was seen to fail once: with the
lane readers' wakes taken out of ``core_active`` in a scratch copy of the RTL,
``+test=latency +seed=2`` failed with "a unit gate opens behind a closed
activity gate" from the first packet on. With the tracker's wake taken out
instead, the same run passed without an error, because the lane readers' wakes
cover every cycle in which the tracker's gates open in that run. A mutant of
that term can therefore survive.

Not checked
-----------

* Mutants were not run with this bench in (about a hundred passes of every
  bench). Gate simulation was not run.
* The bench check of the sign-off command reports on the main bench only, so
  its rule against reaching inside the design was not applied to this bench.
  The enable check does reach inside, and listing it may trip that rule.
* Latency under the gate at the slow corner with clock tree delays is a
  timing question, outside this bench.
