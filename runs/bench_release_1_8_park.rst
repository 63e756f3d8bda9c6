Bench case for a second run behind a parked one (release 1.8)
=============================================================

Release 1.7 parks a run whose member or chained packet is still being
written only while no other run is parked. A second such run is read behind
its writer whatever the buffer holds, and the output then waits on that
lane while three full lanes fill the buffer. Commit b4cc3c4 replaces the
single set of park registers in ``arb_release_engine.sv`` with a table of
nine entries, so a second run is parked as well. The bench had no case for
two waiting channels. The new case is placed in
``tb/arb_tb_park_cases.svh`` and is called at the end of the ``reorder``
run. No run was added.

The case
--------

Each trial starts from a core reset. Every lane clock is 1 to 50 ppm fast
against the core and shifted by 0 to 2.56 ns, ``TIMEOUT`` keeps its reset
value, and the 15 channels are synchronized by a SKIP each.

* Lane 3 sends a 192-beat early packet (seq = base + 1), which waits for its
  filler for the whole trial. ``FREE_BLOCKS`` must then read 232.
* ``dec_ready`` goes low and lane 2 sends 56 four-beat packets of channel W
  back to back. 40 core cycles after the last header, lane 1 sends a
  192-beat packet C of W, which finds the ring full and is chained.
* ``dec_ready`` rises 25 core cycles after C's header. C's turn comes while
  lane 1 still sends it, and W waits for C's end.
* Once 176 beats of C are taken, lane 0 sends a 192-beat early packet M of
  channel Y and lane 3 sends Y's four-beat filler 4 lane cycles later. Y's
  run meets M while lane 0 still sends it.
* Lanes 1 (after C), 2 and 3 (after the filler) send 120 four-beat packets
  each, back to back on four channels a lane.

M is sent back to back in one trial and at the pace in the other (one idle
lane cycle after every 24th beat). A trial passes when every packet leaves
exactly once and whole, ``CNT_INORDER_FULL``, ``CNT_EARLY_FULL``,
``CNT_BEYOND``, ``CNT_ABORT``, ``CNT_LOST_MSGS``, ``LOSS_CHANNEL`` and
``LOSS_SEQ`` do not move, and the counters and ``FREE_BLOCKS`` then agree
with the reference model. Order within each channel and ``dec_error`` are
checked by the scoreboard. ``FREE_BLOCKS`` is polled over the register port
throughout. A failed trial resets the core before the next.

Two plusargs serve scratch runs: ``+park_trials=N`` runs N trials of each
variant (1 in the bench), and ``+park_after_chained`` holds M and its
filler until C has left the output, which is the control input.

Results
-------

Each row below is from simulator runs (see ``tools/``) of the bench files in
``design.json`` with ``+test=reorder +seed=3 +park_trials=4``, four lane
phase sets a variant, on a copy of the commit's ``rtl/`` and ``models/``
with the testbench of 6a0f48c. Commit 0356122 changes only a comment, and
the bench's own form gave the same lines on it.

============================  =========  ==============================================================
RTL, M back to back           Trials     Seen
============================  =========  ==============================================================
release 1.7 (f23defb)         0 of 4     ``CNT_INORDER_FULL`` +5, +4, +4, +4, ``CNT_EARLY_FULL`` +65 to
                                         +83, 70 to 89 of 419 packets never left, ``FREE_BLOCKS`` down to
                                         47, C and M whole, no abort or loss
mended (b4cc3c4)              4 of 4     nothing refused, every packet whole, ``FREE_BLOCKS`` down to 128
============================  =========  ==============================================================

============================  =========  ==============================================================
RTL, M at the pace            Trials     Seen
============================  =========  ==============================================================
release 1.7 (f23defb)         0 of 4     ``CNT_INORDER_FULL`` +4 in each, ``CNT_EARLY_FULL`` +69 or +70,
                                         74 or 75 of 419 packets never left, ``FREE_BLOCKS`` down to 26,
                                         C and M whole, no abort or loss
mended (b4cc3c4)              4 of 4     nothing refused, every packet whole, ``FREE_BLOCKS`` down to 129
============================  =========  ==============================================================

The early refusals follow the in-order ones. Once a load channel's packet is
refused, its later packets lie beyond the gap and wait as early packets
until the early share is full. In every failed trial the number of load
channels with a missing packet equals the rise of ``CNT_INORDER_FULL``.

With ``+park_after_chained`` added, all 8 trials passed on both commits,
with ``FREE_BLOCKS`` down to 147 on f23defb and 144 on b4cc3c4. Seeds 21 and
33 with one trial a variant gave ``CNT_INORDER_FULL`` +4 in all four trials
on f23defb and passed on b4cc3c4.

The bench's own form (seed 3, one trial a variant) on f23defb::

  second run behind a parked one, back to back, trial 0 (lanes 46.4 6.0 27.2 2.1 ppm fast, ...): CNT_INORDER_FULL +5, CNT_EARLY_FULL +83, CNT_BEYOND +0, FREE_BLOCKS minimum 47, chained packet left with 192 of 192 beats, early packet with 192, 89 of 419 packets never left, first of each channel: ch 28 seq 8249; ch 31 seq 8439; ch 34 seq 8739; ch 35 seq 8839; ch 32 seq 8542;
  second run behind a parked one, at the pace, trial 0 (lanes 25.0 27.4 14.1 25.0 ppm fast, ...): CNT_INORDER_FULL +4, CNT_EARLY_FULL +70, CNT_BEYOND +0, FREE_BLOCKS minimum 48, chained packet left with 192 of 192 beats, early packet with 192, 75 of 419 packets never left, first of each channel: ch 33 seq 8686; ch 34 seq 8784; ch 35 seq 8884; ch 32 seq 8587;
  BENCH FAIL 6 errors

With the testbench of 6a0f48c on b4cc3c4's ``rtl/`` and ``models/``, the
twelve runs of ``design.json`` all print ``BENCH PASS`` in the simulator.

Wall time
---------

``signoff run signoff/amaryllis_arb.toml --only bench`` on a clone of
6a0f48c (the case as committed, with the comment change of 0356122 not yet
made) with b4cc3c4's ``rtl/`` gave ``PASS bench 21 of 21 items passed``
and ``rtl_simulation_s`` 36.3 against the 40 s budget. The same command on
a clone of b4cc3c4 (release 1.7's testbench) gave 21 of 21 and 32.8. The
``reorder`` run took 5.8 s and 5.5 s in the two, and the twelve runs' own
wall times added up to 43.0 s and 43.7 s, on a machine with a load average
of 7 to 10. These figures move with the load by more than the case adds.

The same Verilator binary, run three times each way with and without the
two trials (``+park_trials=0``), took 4.43, 4.53 and 4.63 s against 3.20,
3.93 and 3.49 s, and 174,174 core cycles against 149,590. The two trials
therefore add about 24,600 core cycles and 0.7 to 1.2 s.

The RTL as released
-------------------

The park entries were rebuilt after these runs, one entry a lane in place of
the nine-entry table of b4cc3c4 (commit 33ac03c). The scratch trials ran
again on that RTL with this bench in the simulator
(``+test=reorder +park_trials=4`` at seeds 3, 21 and 33): 24 of 24 trials
passed, every one with ``CNT_INORDER_FULL`` +0 and 0 of 419 packets left
behind.

Not checked
-----------

* The bench was not run in Verilator on release 1.7's RTL. The failures
  above were seen in the simulator only.
* That C is chained and that W waits for C's end are not seen from the
  ports. The case follows the input that brought out the fault, and no
  probe inside the block was used.
* The bench holds one trial a variant. The 16 scratch trials and the other
  seeds were not added, for the time budget.
* Coverage, mutants and gate-level simulation were not run.
