Bench cases for space at full lanes (release 1.6)
=================================================

Two faults of release 1.5 lose the packets of healthy lanes at full rate,
and the bench had no case that could show either. The new cases were written
from the Interface and are placed in ``tb/arb_tb_space_cases.svh``, with a
call from the ``sustained`` and ``aborts`` runs. No run was added, so the
run list is unchanged.

In-order packets against held early packets
-------------------------------------------

The Specification (section Blocks) keeps 192 blocks for in-order packets and
gap fillers. It counts the reservations of packets being written, but not the
complete packets that wait for the output. At four full lanes of 192-beat
packets the block runs store-and-forward, so four complete packets (96
blocks) wait while the next four headers reserve 96 more. With two early
packets holding 48 blocks, the fourth header finds too little space and an
in-order packet is refused.

The ``sustained`` run now ends with four trials. Each starts from a core
reset and shifts every lane clock by a random 0 to 2.56 ns, so each trial
meets a new set of lane phases:

* a channel is synchronized at base B,
* six 192-beat packets with ``n`` = 1 go to B+1 to B+6, each after the
  previous one has settled, and the early limit takes two and refuses four,
* every lane sends six back-to-back 192-beat in-order packets on a channel of
  its own,
* one lane sends the filler (B, four beats) after its second or third packet.

A trial passes when ``CNT_INORDER_FULL`` does not move and all 27 packets
(24 on the lanes, the filler and the two early packets) leave. The reference
model is told not to judge space during the load, so a refusal also shows as
a packet that never leaves.

Lane stalls under a cut-through packet
--------------------------------------

A packet that cuts through holds the output until its end, and only the
stall timeout bounds it. Its reset value, 4096 core cycles, is far longer
than the roughly 600 cycles in which three full lanes fill the buffer, and a
lane whose gaps all stay under ``TIMEOUT`` is never cut.

The ``aborts`` run had a case in which lane 2's clock stopped under the
cut-through packet while the other three lanes sent 90 packets in all. That
load fits the buffer, so the case passed on release 1.5. It is replaced by
four cases. In each the block is idle, so the stalled lane's packet cuts
through, and the other three lanes then send 4-beat packets back to back on
four channels each, from the moment the stalled lane has sent the beats
given below (its header alone for the slow lanes):

========================  ====  =========  ======================================  ===============
Case                      Lane  TIMEOUT    Stalled lane                            Healthy packets
========================  ====  =========  ======================================  ===============
lane clock stopped        2     4096       clock stops after 4 to 30 of 40 beats,  1,500
                                           runs again 400 cycles after TIMEOUT
lane idle in a packet     1     4096       ``valid`` low after 2 to 30 of 40       1,500
                                           beats, clock running
slow lane                 3     4096       4 beats, one every 700 lane cycles      1,650
                                           (gaps of about 1,520 core cycles)
slow lane, short timeout  0     300        40 beats, one every 60 lane cycles      1,800
                                           (gaps of about 128 core cycles)
========================  ====  =========  ======================================  ===============

A case passes when none of the healthy packets is refused (``CNT_INORDER_FULL``,
``CNT_EARLY_FULL`` and ``CNT_BEYOND`` do not move) and all of them leave. The
stalled packet must leave exactly once from its lane. Where its lane never
sends the end beat it must be cut (``dec_error``), while a slow packet may
leave whole or cut, so the cases hold whether or not the Interface bounds the
gaps inside a packet. The counters, the loss record and ``FREE_BLOCKS`` are
then read against the model. The beat count of the stopped-clock case starts
at four, because the last two beats at the pins stay in the lane's capture and
write stages when the clock stops, and with fewer the packet never cuts
through. A failed case resets the core before the next, so that each case is
judged on its own.

Release 1.5
-----------

Both runs fail on release 1.5's RTL with the bench of commit 540e5da, here
``+test=sustained +seed=4`` and ``+test=aborts +seed=7`` in the simulator::

  in-order space, trial 1: lane phases moved 2.51 0.58 1.10 1.34 ns, filler on lane 3 after 3 packets, 1 in-order refused, 24 of 27 left
  95418300 ERROR sustained: in-order space, trial 1: 1 in-order packets refused, 24 of 27 packets left

  lane clock stopped on lane 2 (TIMEOUT 4096, 17 beats taken, left first 1): 188 of 1500 packets of the other lanes left, refused 12 in order, 1259 early, 0 beyond
  38798300 ERROR aborts: lane clock stopped: 188 of 1500 packets of the other lanes left, 1271 refused

Each healthy channel loses one in-order packet for space, and its later
packets then become early and are refused in turn. In the failing trials of
the ``sustained`` run, the refused packet is one of the 24 lane packets (for
example the one right behind the filler on its lane). In the trials that pass,
the phases let the output keep ahead of the fourth header.

With 30 healthy packets a lane in place of the full load, the four stall
cases pass on release 1.5 (seeds 3, 4, 5 and 7). That load fits the buffer,
and the run checks the accounting of the stalled packet.

The mended RTL
--------------

We ran the bench of commit 540e5da on scratch copies with the mend of the
in-order reserve (commit 65ddcda, the space of a closed packet is counted
before its end is taken), with the mend of the lane stall (commit 4153f3e,
the hold bound of the Specification, section Packets read behind their
writer) and with both merged. The hold bound cuts every stalled or
slow packet of these cases, which the Interface now requires of a lane that
falls behind the lane rate, and the cases allow it.

==============================  ======================  ======================  ======================
Run (simulator)                 Release 1.5             Mended reserve          Both mends
==============================  ======================  ======================  ======================
``sustained``, seed 4           2 of 4 trials fail      BENCH PASS              BENCH PASS
``sustained``, seeds 1 to 8     23 of 32 trials fail    BENCH PASS at each      BENCH PASS at each
``aborts`` stall cases, 1 to 7  4 of 4 fail at each     not run                 4 of 4 pass at each
==============================  ======================  ======================  ======================

The hold bound alone also passes the four stall cases at seeds 1 to 7, and
the merged copy passes them at seed 8 as well.

The ``aborts`` run still fails with the hold bound, in older cases that
expect the stall timeout to act on a packet that cuts through. The case with
``TIMEOUT`` at 0 sees its packet cut, and the four cut-through stalls at
``TIMEOUT`` 300 close about 50 cycles after the last beat instead of 300. The
counters of the cases after them follow from that. Those cases must change
with the Interface.

The sign-off bench (``signoff run COPY -j 2 --only bench``, a copy of the
configuration that takes ``design.json``) gives the same verdicts. On
release 1.5 trial 0 of ``sustained`` and all four stall cases of ``aborts``
fail. On the merged copy all four trials and all four stall cases pass.

Older stall cases under the lane pace
-------------------------------------

Four older cases stalled a packet that cut through an idle block and expected
the stall timeout to close it. Under the pace rule (Interface, section Lanes)
such a packet is cut once its lane falls 32 core cycles behind one line every
4.5 cycles, whatever ``TIMEOUT`` holds. On the merged RTL (commit 1e33644, with
the second declaration of ``REG_CNT_BEYOND`` removed so that the bench builds)
the ``reorder`` and ``aborts`` runs failed in the simulator::

  ERROR reorder: stall timeout: closed after 48.7 core cycles, expected 500 to 530
  ERROR output: ch 26 seq 12 n 4 (30 beats, lane 1) left with dec_error 1
  ERROR aborts: cut-through stall: ch 25 seq 12 n 6 (64 beats, lane 1) closed 55.3 ns after its last beat, error 1

The cases that exist to test the timeout now stall a stored packet. Its
header comes while another lane is still writing a packet, so the block is not
idle and the packet does not cut through. Each case also checks that the
packet did not start to leave while its lane was stalled, so a packet that
cuts through by mistake fails the case. The cut-through stalls keep their
packet and are judged by the pace. The cases now read as follows:

* The gate case of ``reorder`` (``TIMEOUT`` 500, valid low after 3 of 8
  beats) keeps its bound of 500 to 530 cycles from the last beat to the last
  word.
* ``TIMEOUT`` 0 in ``aborts``: the stored packet waits through 6,000 cycles of
  a stopped lane clock and leaves whole.
* ``TIMEOUT`` 200 in ``aborts``: a stopped lane clock cuts the stored packet.
* New stall bound trials, four on each side with the lane clock running and
  3 to 6 beats before the gap. A gap of 96 lane cycles at ``TIMEOUT`` 208
  (``TIMEOUT`` + 0.98 core cycles) must leave the packet whole. A gap of 92 at
  196 (``TIMEOUT`` + 4.27) must cut it before the beat after the gap.
* New departure trials. Eight packets cut through at ``TIMEOUT`` 20 and stall
  for good after 2 or 3 beats, and the timeout cuts them before the pace
  does. The last word must leave ``TIMEOUT`` + 11 to + 14 core cycles after
  the last beat, or + 12 to + 15 with a closing beat.
* The four cut-through stalls at ``TIMEOUT`` 300 now expect one beat fewer than
  the lane sent, ``dec_error``, and an output hold of at least
  4.5 x (full lines) + 32 - 3 and at most 4.5 x (lines) + 32 + 14 core cycles.
  The read starts at most 3 cycles before the first word reaches the pins, and
  the cut line leaves within the departure time of a stall. The counters and
  the loss record are read as before.

The reference model and the scoreboard hold no timing of their own. Each case
tells the model which packet it aborts, so neither needed a change.

=======================================  ======================  ======================
Case (simulator, seed 7, reorder 3)      Commit 1e33644          Commit 4c32e54
=======================================  ======================  ======================
Gate case, ``TIMEOUT`` 500               closed 48.7 cycles      closed 519.8 cycles
``TIMEOUT`` 0, stopped clock             cut                     whole
Stall bound trials                       none                    8 of 8 pass
Departure trials                         none                    11.18 to 12.16, closing
                                                                 beat 12.27 to 13.17
Cut-through stalls, output hold          47 to 55 cycles after   76, 86, 97 and 100 for
                                         the last beat, fail     19 to 28 beats, pass
=======================================  ======================  ======================

The departure and hold figures are the extremes over seeds 1 to 9 of
``aborts``, which all pass, as do seeds 1 to 3 of ``reorder``. Each changed
check fails on a scratch copy (``aborts`` seed 7 unless named):

==================================================  ===================================================
Scratch copy                                        Result
==================================================  ===================================================
Release 1.5 RTL (commit 31c927e)                    4 cut-through stalls hold 337 to 358 cycles
``HOLD_SLACK`` 48 or 16                             4 cut-through stalls hold 92 to 116, or 60 to 84
Timeout cuts 1 cycle early                          7 of 8 departures at 10.18 to 11.75
Timeout cuts 2 cycles early                         3 of 4 whole trials cut, 8 departures low
Timeout cuts 2 or 3 cycles late                     2 or 4 of 4 packets not cut at the gap, 1 or 8
                                                    departures high
Timeout cuts at ``TIMEOUT`` 0                       the ``TIMEOUT`` 0 case, ``dec_error`` 1
Bench gaps one lane cycle across each bound         4 whole trials cut, 4 packets not cut at the gap
Gate case without the busy lane (``reorder`` 3)     closed after 48.7 cycles, left before the timeout
==================================================  ===================================================

A timeout that cuts one cycle late passes every check. It still meets the
Interface's bounds, which leave room for the synchronizer cycle, so no port
check can tell it apart.

The sign-off bench (``signoff run signoff/amaryllis_arb.toml --only bench -j 2``
on commit 4c32e54) passed 21 of 21 items in 353 s, most of it the build. The
twelve runs took 23.5 s together, ``aborts`` 2.67 s (118,009 core cycles
against 108,978 before) and ``reorder`` 1.98 s (76,368 against 75,908). The
earlier counts are the simulator's on commit da293c7.

Not checked:

* The Interface gives the departure of a packet cut by a stall as
  ``TIMEOUT`` + 11 to + 14 with the block otherwise idle. That holds for a
  packet that cuts through. A stored packet is read only once it is cut, and
  in the gate case it left 519.3 to 520.1 cycles after its last beat at
  ``TIMEOUT`` 500 as the bench dates it, which is + 20.3 to + 21.1 at the edge
  on which the decoder takes the word. That case keeps its bench bound of
  + 30.
* No case writes ``TIMEOUT`` during a stall, although the Interface gives the
  outcome (section Where requests meet).
* The lower bound on the output hold has 6.5 to 14 cycles of margin, so a pace
  a few cycles short of 32 of slack would pass.

Bench time
----------

The new cases add about 27,000 core cycles to each of the two runs
(``sustained`` 67,031 to 94,157 cycles and ``aborts`` 83,987 to 108,910 in
the simulator, from release 1.5 to the merged copy). We timed the sign-off
bench's Verilator binaries back to back, the one built before these cases
on release 1.5 and the one built on the merged copy, twice each on a loaded
machine:

=====================  ===================  ===================
Run                    Before (s)           After (s)
=====================  ===================  ===================
``sustained``, seed 4  1.37, 1.63           2.40, 2.41
``aborts``, seed 7     1.37, 1.74           2.41, 2.68
=====================  ===================  ===================

The twelve runs therefore take about 2 s more than the 27 s of commit
8c1c275. On the merged copy the ten runs that passed took 13.3 s together.
The ``reorder`` and ``aborts`` runs failed there on the older cases that
expect the stall timeout.

Not run or not checked
----------------------

* Gate simulation, coverage and mutants with the new cases.
* A drift of a few ppm between the lanes. The trials move the phases between
  trials only.
* A stalled packet that is a run member released by its filler, rather than
  the packet that cuts through.
