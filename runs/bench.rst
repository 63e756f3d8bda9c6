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

Both draws were run on a copy of the branch whose run list leaves out
``single_channel``, on the frozen RTL::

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

What still survives, and why:

* No input at the ports can show them: draw 2's bit 7 of the early-block sum
  (the sum never passes 88), its inverted FIFO entry clock (the entry takes the
  same beat half a lane cycle early, before the pointer says it is there), and
  draw 1's end pointer reset to 1 (only the first end arbitration after reset
  changes, and a lane's end order does not reach the output).
* Power only: draw 2's release reader clock held on (``reader_wake``) and
  draw 1's free-list clock held on. A test on the gated clocks would need the
  bench to look inside the block, which the sign-off bench rules forbid, and
  the mutant netlist has no such names, so these are listed rather than tested.
* Draw 1's release reader clock no longer forced on during reset. The reader
  then clears only if it is busy when reset comes. From the all-ones start of
  the mutant runs it is busy, and after traffic it is idle and already clear,
  so no case shows it yet.
* Not caught yet: draw 2's candidate line 2 of the release reader (at most two
  line reservations a cycle). Probes of 1 to 9-beat packets behind a stalled
  output left at one word a cycle either way, because the output never needs
  more than two lines a cycle. Draw 2's heap pop hold (``list_after[0]``):
  probes over 28 lengths of the first and second packet found no case where a
  channel's second head was passed by more than the three heads the
  specification allows, with or without the hold. Draw 1's lane 3 read-pointer
  synchronizer held in reset, which needs the FIFO within three entries of
  full at particular pointer values, and its one-beat header held across a
  flush, which needs the flush to arrive between request and take.

Draw 2 therefore stays under its bar (25 of 30). Not run: the draws on the RTL
of the release and lane capture changes, and coverage with all eleven runs on
that RTL. The probes ran in the simulator on sign-off's mutated netlists and
are not committed.
