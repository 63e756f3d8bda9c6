Bench cases for run members read behind their writer (release 1.7)
==================================================================

A run member that its filler releases while its lane still sends it holds
the output until its end. Release 1.6 cut such a member while fewer than 86
blocks were unreserved, whatever its lane's pace. Commit eb7c890 removed that
cut, so the member is read behind its writer whatever the buffer holds.
Commit 1d16f95 reads it that way only while the buffer holds nothing else,
and otherwise lets the run wait for the member's end while other channels
are served. The bench had no case for either. The new cases are placed in
``tb/arb_tb_run_cases.svh`` and are called at the end of the ``reorder``
run. No run was added.

Run member under load
---------------------

Each of six trials starts from a core reset and shifts every lane clock by
a random 0 to 2.56 ns. In each trial:

* another channel's 192-beat early packet holds 24 blocks of the early
  share,
* ``dec_ready`` goes low and the three lanes other than the member's lane
  start sending four-beat in-order packets back to back, 80 a lane on four
  channels each,
* the member (192 beats, early by one message) starts 42 lane cycles later,
  six lane cycles before its four-beat filler on one of the load lanes,
* the member's lane pauses after two beats and goes on 20 core cycles before
  ``dec_ready`` rises, 150 to 220 core cycles after the member's header,
* in odd trials the member's lane then leaves one lane cycle idle after
  every 30 beats (the pace bound of Interface, section Lanes).

The packets older than the filler fill the output while ``dec_ready`` is
low, so the block cannot begin to read the member before ``dec_ready``
rises, and the member's lane is ahead of the pace from then on. The member
ends about 418 core cycles after its lane goes on. If it is read behind its
writer, every packet accepted after the filler waits until then: three lanes
complete one block every 8.7 core cycles each, so about 190 one-block
packets wait beside the 24 early blocks and up to two open reservations of
the other lanes (48). An in-order verdict needs 24 unreserved blocks, so
packets are refused once about 160 are waiting.

A trial passes when every load packet, the filler and the member leave
exactly once, the member with all 192 beats and no ``dec_error``, and
``CNT_INORDER_FULL``, ``CNT_EARLY_FULL``, ``CNT_BEYOND``, ``CNT_ABORT`` and
``CNT_LOST_MSGS`` do not move. Order within each channel is checked by the
scoreboard. ``FREE_BLOCKS`` is read over the register port throughout, and
the lowest reading is printed. A failed trial resets the core before the
next.

An earlier form of the case sent the member back to back from its header,
with ``dec_ready`` high or low for up to 220 cycles around the header. Its
member ends about 418 cycles after the header whatever ``dec_ready`` does,
and eb7c890 refused nothing in 12 trials (seed 3). ``FREE_BLOCKS`` read no
lower than 48 over the register port, and a scratch probe of the free list's
count, kept out of the bench, gave 39 to 47. That form was replaced by the
one above.

Two runs at once
----------------

Each of four trials starts from a core reset with new lane phases. Lanes 0
and 1 send early packets of 48 to 192 beats on two channels, and once both
headers are taken lanes 2 and 3 send their fillers after 4 to 8 idle lane
cycles, followed by 20 four-beat packets each. The two reservations leave
too little room for reading behind the writer, so in 1d16f95 the first run
waits for its member's end and the second, which finds one run already
waiting, is read behind its writer. A trial passes when every packet leaves
exactly once and whole, in channel order, with the same five counters
unchanged. The bench prints whether each member began to leave before its
lane sent its last beat.

Results
-------

Each figure below is from one simulator run (see ``tools/``) of the bench
files in ``design.json`` with ``+test=reorder +seed=N`` for seeds 3, 21, 33
and 47, on a copy of the commit's ``rtl/`` and ``models/`` with the
testbench of this commit.

==================================  ============  ==========  ==========================================
RTL                                 Run member    Two runs    Seen
==================================  ============  ==========  ==========================================
release 1.6 (3615ab2)               0 of 24       16 of 16    member cut after 38 to 60 beats with
                                                              ``dec_error``, one abort and one message
                                                              lost each time, nothing refused,
                                                              ``FREE_BLOCKS`` down to 83
eb7c890                             0 of 24       16 of 16    member whole, 4 to 6 in-order and 10 to 14
                                                              early packets refused in every trial,
                                                              ``FREE_BLOCKS`` down to 9
1d16f95                             24 of 24      16 of 16    nothing refused or cut, ``FREE_BLOCKS``
                                                              down to 83
1d16f95, second run may park        24 of 24      0 of 16     one member never leaves in every trial
==================================  ============  ==========  ==========================================

The early refusals on eb7c890 follow the in-order ones: once a channel's
packet is refused, its next packets lie beyond the gap and are refused as
early packets with the early share full. On 1d16f95 one member of every pair
began to leave before its last beat and the other after it (16 of 16). On
eb7c890 both began before their ends in 8 of the 16 trials. The last row is
a scratch copy of 1d16f95 with ``!parked`` taken out of ``park_run`` and
``park_chain`` in ``arb_release_engine.sv``, which lets a second run park
over the first.

Typical lines, seed 3::

  run member behind its writer, trial 0 (member on lane 0, filler on lane 2, dec_ready low until 170 cycles after its header, ...): FREE_BLOCKS minimum 12, 223 of 240 packets of the other lanes left, refused 4 in order, 12 early, 0 beyond, member left 1 times with 192 of 192 beats, error 0, leaving before its end
  run member behind its writer, trial 0 (member on lane 2, filler on lane 3, dec_ready low until 164 cycles after its header, ...): FREE_BLOCKS minimum 106, 240 of 240 packets of the other lanes left, refused 0 in order, 0 early, 0 beyond, member left 1 times with 192 of 192 beats, error 0, after its end

The first line is eb7c890 and the second 1d16f95. The lane draw differs
between the copies because the failed trial's recovery consumes random
numbers.

With the testbench of this commit on 1d16f95, the twelve runs of
``design.json`` gave 11 passes. The ``sustained`` run (seed 4) fails its four
"early share held, lane stops" trials, in which the stopped packet has not
left when the trial stops waiting. It fails the same way with release 1.6's
testbench on 1d16f95 and on eb7c890, so it does not come from these cases.

Not checked
-----------

* The sign-off bench, coverage and mutants were not run, and the cases have
  not run in Verilator. A first Verilator build (5.046, ``--binary
  --timing``, two jobs) stopped with a C++ error generated for a ``wait
  fork``, which the cases no longer use. The second build had not finished
  its C++ compile after 40 minutes.
* A chained packet still being written (the ``park_chain`` path) has no
  case here. Only run members were sent.
* The member's lane was never run with the 32-cycle slack of the pace rule
  used up, only at the lane rate or the pace bound from its restart.
* Which run waits in the two-run case is seen only from output timing,
  not from inside the block.
* Gate-level simulation was not run.

Chained packet accepted behind a discard
----------------------------------------

Sign-off's mutant check left one survivor in the parked-run logic:
``waiting_valid[lane] && waiting_head[lane] == head`` in
``rtl/arb_release_engine.sv`` line 149, stuck at 0 where it feeds
``park_chain``. With it, a chained packet that is accepted but still waits
for its writer when the sequencer reaches it is read behind its writer
instead of being parked.

That state is rare. A packet is chained only while its channel's ring holds
32 entries, so the sequencer reaches it at least 31 ring advances after its
verdict, and it waits for its writer only until its lane's previous packet
ends. A normal end comes within a few cycles of the next verdict. A
discarded packet (an aborted early packet) ends only while the free list's
walker is idle, and a walk of a 24-block discard took up to 211
cycles while three lanes load, so a chained packet behind such a discard
can still be waiting when its turn comes. The mutant then lets the output
wait on its lane, and a lane that pauses longer than the pace allows has
the packet cut, which the Interface rules out while ``FREE_BLOCKS`` is below
232.

Two trials were added at the end of the ``reorder`` run. Each starts from a
core reset with new lane phases:

* ``dec_ready`` goes low and lane 2 sends 49 one-line packets of one
  channel, which fill its 32-slot ring beside the 16 packets that the
  release side takes in and chain the last one,
* lane 0 sends a 192-beat early packet and lane 1 a 40-beat early packet,
  both cut by the next start beat at lane cycle 190,
* the next start beat on lane 1 is a 192-beat in-order packet of the full
  ring's channel, so it is chained, and lane 1 pauses for 300 core cycles
  after its header,
* ``dec_ready`` rises 25 core cycles after that header, and lanes 0, 2 and
  3 send 70 four-beat packets each on four channels a lane.

A trial passes when every packet leaves exactly once and whole, nothing is
refused, ``CNT_ABORT`` rises by 2 for the two early packets and
``CNT_LOST_MSGS`` does not move.

=============================================  ===========  ==============================================
RTL                                            Trials       Seen
=============================================  ===========  ==============================================
8b27888                                        8 of 8       chained packet whole, nothing refused
8b27888 without the waiting term in            0 of 8       chained packet leaves with 2 of 192 beats and
``park_chain``                                              ``dec_error``, ``CNT_ABORT`` rises by 3 and
                                                            ``CNT_LOST_MSGS`` by 1
=============================================  ===========  ==============================================

The figures are from simulator runs of ``+test=reorder`` with seeds 3, 21,
33 and 47 on copies of 8b27888's ``rtl/`` and ``models/`` with the
testbench of this commit. The second row is a scratch copy with the term
replaced by a constant 0 in the ``park_chain`` condition only. Typical
lines, seed 3::

  chained packet behind a discard, trial 0 (lane phases moved 2.07 1.28 2.15 0.15 ns): 210 of 210 load packets left, ring packets left 49 of 49, refused 0, CNT_ABORT rose by 2, CNT_LOST_MSGS by 0, chained packet left 1 times with 192 of 192 beats, error 0
  chained packet behind a discard, trial 0 (lane phases moved 2.07 1.28 2.15 0.15 ns): 210 of 210 load packets left, ring packets left 49 of 49, refused 0, CNT_ABORT rose by 3, CNT_LOST_MSGS by 1, chained packet left 1 times with 2 of 192 beats, error 1

The first line is 8b27888 and the second the mutant. A scratch copy of
8b27888 with probe displays in the release engine showed the chained packet
waiting at its turn, with fewer than 232 unreserved blocks, in both trials
of seed 3. The same probe over the twelve runs of ``design.json`` before the
case was added found no chained packet waiting at its turn, the longest
wait for a writer was 4 cycles, and no chained packet was reached sooner
than 88 cycles after its verdict.

With this testbench on 8b27888 the twelve runs of ``design.json`` all print
``BENCH PASS`` in the simulator. The ``reorder`` run (seed 3) grew from
138,391 to 149,437 core cycles and took 1.5 to 1.9 s of wall time, and the
``stall`` run took 1.4 s.

Not checked:

* The bench was not run in Verilator, so its time against the 40 s budget
  is not measured, and sign-off's mutant check was not run again.
* The ring is full at the chained verdict only while the release side takes
  in exactly 16 one-line packets with ``dec_ready`` low. This was seen with
  the probe, not checked by the bench.
* In a scratch form of the case without the pause on lane 1, the chained
  packet, sent back to back, was cut on 8b27888 as well, with
  ``CNT_OVERFLOW[1]`` at 1. Its lines wait behind the discard's end, so the
  16-beat lane FIFO fills during the walk. This was seen once (seed 1) and
  is not covered by the bench.
* The case was not run on release 1.6 or eb7c890, nor at gate level.
