Chained packet waiting for its writer (release 1.8)
===================================================

Release 1.7's sign-off draw left mutant 103 alive in ``park_chain`` of
``rtl/arb_release_engine.sv``. The mutation drops the term for a chained
packet that is accepted but still waits behind the packet its lane is
writing (the lane's ``waiting`` record), so such a packet is read behind its
writer whatever the buffer holds. On release 1.7 the ``reorder`` case
"chained packet accepted behind a discard" killed it, because a discard's
end waited for the free list's walker and held the chained packet in the
waiting record. Commit b4cc3c4 ends a discard at once. The mutation, made by
hand with ``writing_current`` in place of ``writing`` in ``park_chain``, now
passes the whole bench.

We looked for an input that still reaches the state on release 1.8 and
found none. No bench case was added.

Why the state is not reached
----------------------------

* A lane holds a waiting record from the verdict of its next packet until
  the end of the packet it is writing. The next header is judged only after
  the previous packet's last beat has left the lane FIFO and that packet's
  verdict is settled. What is left then is at most three lines (line
  assembly, output register, the writer's input register) and the end
  handshake. With the walker out of ``can_end``, only the writer's bank,
  block and end arbitration can delay it. From the RTL we estimate this
  stays under 20 cycles, which is not proven. The longest seen was 6
  cycles.
* A packet is chained only while its channel's ring holds 32 entries, and it
  hangs from the ring's last packet, because a marker never takes the last
  slot. The sequencer takes at most one ring entry a cycle, so it meets the
  chained packet at least 30 cycles after the verdict. The shortest seen was
  46 cycles, with 30 SKIP markers ahead, which leave nothing on the output.
* When the sequencer meets a chained packet, that packet is therefore
  already the packet its lane is writing, or has ended. The current-record
  term of ``writing()`` then decides the park alone, and the waiting term
  never changes it.

If the state were reached with ``FREE_BLOCKS`` below 213, the mutant would
read the packet behind its writer. At the ports that looks like the third
row of the table below, where a pause on the packet's lane cuts it.

What the older case checks now
------------------------------

A scratch copy of 3438c43 with probe displays in ``arb_store.sv`` (kept out
of the repository) shows both trials of the older case, at each of seeds 3,
21, 33 and 47, parking at the chained packet while it is the packet its
lane is writing. The park came 70 to 158 cycles after the chain link, with
``FREE_BLOCKS`` at 149 to 181. The case now checks the current-record term
of ``park_chain``. With that term taken out (waiting term only), it fails in
all 8 trials. The parked-run case of the same run still passed on that copy.

Typical probe lines, seed 3 (times in ps)::

  PROBE 139921000 chain decision head 35, 131 cycles after its link, free 177, current 1 waiting 0 park 1
  PROBE summary: longest waiting record 1 cycles, chain decisions 436, at a waiting packet 0, soonest 126 cycles after the link

The same case on the copy without the current-record term, seed 3::

  chained packet behind a discard, trial 0 (lane phases moved 0.53 0.47 2.53 1.91 ns): 210 of 210 load packets left, ring packets left 49 of 49, refused 0, CNT_ABORT rose by 3, CNT_LOST_MSGS by 1, chained packet left 1 times with 2 of 192 beats, error 1

Runs
----

Each row is from simulator runs (see ``tools/``) of the bench files in
``design.json``, with ``+test=NAME +seed=N``, on a copy of 3438c43's
``rtl/``, ``tb/`` and ``models/``, changed only as the first column says.

=============================  =======================  ==========  ==========================================
RTL                            ``reorder`` seeds 3,     Other 11    Seen
                               21, 33, 47               runs
=============================  =======================  ==========  ==========================================
unchanged (b4cc3c4)            4 of 4 pass              11 of 11    chained-packet case passes 8 of 8
mutant 103                     4 of 4 pass              11 of 11    every log byte for byte the same as the
                                                                    unchanged RTL's
current term out of            0 of 4 pass              not run     chained packet leaves with 2 of 192 beats
``park_chain``                                                      and ``dec_error``, ``CNT_ABORT`` +3,
                                                                    ``CNT_LOST_MSGS`` +1, in 8 of 8 trials
=============================  =======================  ==========  ==========================================

The probe counted, over the bench's twelve runs and the three further
``reorder`` seeds, every cycle in which the sequencer stood at a chained
packet with room for its token:

==========================  ===============  ================  =================  ====================
Run                         Longest waiting  Chained-packet    At a waiting       Soonest after the
                            record (cycles)  decisions         packet             chain link (cycles)
==========================  ===============  ================  =================  ====================
``reorder`` 3, 21, 33, 47   1 to 2           436 each          0                  70 to 126
``sustained`` 4             4                10                0                  89
``stall`` 6                 0                360               0                  112
``sync`` 8                  0                5                 0                  197
``release`` 12              1                28                0                  310
other seven runs            0 or 1           0                 0                  n/a
==========================  ===============  ================  =================  ====================

Two scratch cases, in a copy of the testbench only, tried to bring the two
figures together:

* Markers. With ``dec_ready`` low, 17 one-line packets of one channel, then
  30 SKIPs on its empty window, then one more packet fill the ring. Lane 1
  then sends a four-beat packet of another channel and, back to back, a
  192-beat packet of the full ring's channel. ``dec_ready`` rises 0 to 20
  core cycles after that packet's first beat. At 0 the packet landed in the
  ring. Otherwise it was chained and met 46 to 62 cycles after its link,
  always as the packet being written (seed 3, six trials).
* Four busy lanes. Lanes 0, 2 and 3 send 16 to 63 beat packets, or 4 to 6
  beat ones, and lane 1 sends 4 to 9 beat packets, all back to back, with
  ``dec_ready`` high or high 90% of the time. The longest waiting record was
  6 cycles (10 seeds, three trials each).

Not checked
-----------

* The bound on the waiting record is an estimate from reading the lane
  reader and the writer. No formal check was run.
* Sign-off's mutant draw was not run on release 1.8, and the bench was not
  run in Verilator. No case was added, so the bench time is unchanged and
  was not measured.
* Lane resets and core resets in the middle of a chain were covered only as
  far as the bench's own runs go, and the ``resets`` run reached no chain.
* Gate-level simulation was not run.
