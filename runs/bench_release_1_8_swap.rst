Swap and hold of the park entries (release 1.8)
===============================================

Commit 33ac03c gives each lane one park entry in
``rtl/arb_release_engine.sv``. Two of its paths had no bench run reaching
them:

* The swap (``park_swap``). The sequencer parks a lane's next packet while
  that lane's entry holds a run whose packet has ended and has not yet been
  taken up, and it takes that run up at once.
* The hold (``hold_run``, ``hold_chain``). The sequencer meets a run member or
  chained packet that still waits behind its lane's current packet (the
  writer's ``waiting`` record), with ``FREE_BLOCKS`` below 213, and stays in
  its state until the packet is current.

We looked for an input at the ports that reaches either path and found none.
No bench case was added, and the testbench is unchanged.

Why the paths are not reached
-----------------------------

Call the parked packet P (lane L) and the lane's next packet Q.

* Every idle cycle of the sequencer takes up an ended entry ahead of any new
  head, so the swap needs the sequencer to stay in one run or chain from the
  end of P until it meets Q. Inside a run or chain it moves only by an early
  table lookup or a chain link, never to a new ring head.
* A run member must be early at its verdict, so Q's verdict must come before
  that of the in-order packet whose run leads to Q (the filler). The filler's
  verdict moves the channel's base over every stored member, so a member that
  arrives after it is in order and goes to the ring.
* A chained packet hangs from the ring's last packet while the ring holds 32
  entries. The sequencer reaches that chain only after the 31 entries ahead of
  it are finished, and from then on the channel's new packets go to the ring.
  A packet chained while the sequencer is inside the chain therefore cannot
  occur.
* So both paths need Q's verdict, then the filler's verdict, then the
  sequencer taking the filler's ring head, all before P's end event. A ring
  head reaches the sequencer only after its own end (no cut-through while a
  run is parked). The window is the waiting record of lane L, which opens at
  Q's verdict and closes at P's end.
* The lane reader judges Q's header only after P's last beat has left the
  lane FIFO, and P's end follows in a few cycles. In every scratch trial
  below, Q's verdict came 0 to 5 ns after P's end, so lane L had no waiting
  record at all. A one-beat filler reached the sequencer 4 to 6 ns after its
  verdict when the sequencer was idle, and the filler's verdict comes at
  least two cycles after Q's. The record of the chained-packet waiting term
  (``bench_release_1_8_chain_wait.rst``) saw waiting records of at most 6
  cycles, with four busy lanes.

The scratch input
-----------------

The case was built in a scratch copy of the testbench only (not committed),
at the end of the ``reorder`` run. Each trial starts from a core reset with
new lane phases, ``dec_ready`` high.

* Lane 3 sends a 96-beat early packet (12 blocks) that waits for its filler
  for the whole trial. Lane 0 then sends four early four-beat members of
  channel X.
* Lane 1 sends a 64-beat early packet P of channel A and then the 192-beat
  early packet Q, X's next member. Lane 2 sends A's 32-beat filler four lane
  cycles after P's header. The open filler brings ``FREE_BLOCKS`` to 182 to
  204 when A's run meets P, so A's run is parked at P.
* Lane 3 sends 12 in-order packets of A, which stay in A's ring behind the
  parked run and hold their blocks.
* Lane 2 sends X's one-beat filler about 0 to 7 lane cycles (trial number
  modulo 8) before P's last beat.
* In the busy variant, lanes 0 and 3 also send 24 and 12 four-beat packets of
  two further channels around P's end.

A probe in a scratch copy of 33ac03c's ``rtl/`` printed every park, swap,
resume, hold and waiting record. Runs are simulator runs (see ``tools/``) of
the bench files in ``design.json`` with ``+test=reorder +park_trials=0
+swap_trials=16`` and the seed below.

====  =======  ======  ===========  ===========  =====  =====  ===============  =======
Seed  Variant  Trials  Parks at P   Parks at Q   Swaps  Holds  Waiting records  Q early
====  =======  ======  ===========  ===========  =====  =====  ===============  =======
3     quiet    16      16           0            0      0      0                5
33    quiet    16      16           0            0      0      0                5
21    busy     16      16           7            0      0      0                7
47    busy     16      16           5            0      0      0                6
====  =======  ======  ===========  ===========  =====  =====  ===============  =======

Every park was taken up again by a resume. Where Q was in order, the filler's
verdict came first. Where Q was early, A's entry was taken up 1 or 2 ns after
P's end, before the filler's ring head reached the sequencer. In the busy
variant X's run then met Q while lane 1 still sent it and parked it into the
free entry, which is the normal park and not the swap.

Probe lines of the first trial with Q early, seed 3 (times in ps, channel
45 is X, head 136 is P)::

  PROBE2 end lane 1 head 136 t=153676000
  PROBE resume lane 1 t=153677000
  PROBE2 verdict lane 1 ch 45 seq 21 kind V_EARLY t=153678000
  PROBE2 verdict lane 2 ch 45 seq 16 kind V_INORDER t=153683000

Mutants
-------

Each mutant is a copy of 33ac03c's ``rtl/`` with one line changed, run with
the testbench of 33ac03c. All twelve runs of ``design.json`` at their own
seeds printed ``BENCH PASS``, and every log was byte for byte the same as
that of the unchanged RTL.

===============================================  ===========  ==========================
Mutant                                           Twelve runs  Scratch case (seeds 3, 33)
===============================================  ===========  ==========================
none (33ac03c, probe copy for the scratch case)  12 of 12     32 of 32 trials pass
``park_swap`` tied to 0                          12 of 12     32 of 32 trials pass
``hold_run`` and ``hold_chain`` tied to 0        12 of 12     32 of 32 trials pass
===============================================  ===========  ==========================

Neither the bench nor the scratch case can tell these mutants from the RTL.
If the swap were reached with ``park_swap`` at 0, the ended run would be
overwritten and its packet would never leave.

Also seen
---------

* In the busy variant the reference model judged the headers of Q and X's
  filler in the order in which the testbench samples them. When the block
  judged them the other way round, ``CNT_INORDER`` and ``CNT_EARLY`` differed
  from the model by one (seed 21 trials 10 and 11, seed 47 trial 11). The model
  cannot order headers of one channel that reach two lanes within a few
  nanoseconds.
* Seed 47 trial 9 refused Q (``CNT_EARLY_FULL`` +1). Its verdict came one
  cycle after P's end, with the early share at exactly 48 blocks once P's
  unused reservation is returned. Whether the Interface (section Verdicts,
  space for an early packet) allows this refusal was not settled.

Not checked
-----------

* The bound on the waiting record is not proven. A waiting record longer than
  a ring head's time from verdict to sequencer would reach both paths, and
  none was seen here or in the chained-packet record.
* Marker ring entries (a SKIP over the gap) as the run's head were not tried.
  They reach the sequencer without an end, but need the same waiting record.
* No formal check, coverage, gate-level simulation or sign-off bench was run.
  The bench is unchanged, so its wall time was not measured.
