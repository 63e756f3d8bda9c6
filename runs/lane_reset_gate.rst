Lane held in reset at gate level
================================

The own check ``lane_reset_gate`` runs the gate bench (``arb_gate_tb``) with
``+test=lane_held_in_reset +seed=14`` twice: on the patched RTL of
``build/eco_src`` with the SRAM and clock gate models, and on the netlist of
the checked stage with cell models made from Liberty. Each run prints one line
with its verdict and the gate counts that the bench prints. A run that does
not build, stops early or ends without ``BENCH PASS`` fails.

Probe on a netlist
------------------

The bench binds its probe to ``ICGx1_ASAP7_75t_R``, the clock gate cell of
the RTL wrapper. The layout resizes every clock gate. In the final netlist of
release 1.4 the activity gate ``u_core_gate.u_icg`` is an
``ICGx8DC_ASAP7_75t_SL``, and no ``ICGx1`` is left (115 ``ICGx4_ASAP7_75t_L``,
16 ``ICGx4_ASAP7_75t_SL``, 7 ``ICGx8DC_ASAP7_75t_L`` and one
``ICGx8DC_ASAP7_75t_SL``). On a netlist the case therefore stopped with::

  ERROR lane_held_in_reset: the gate bench found 0 activity gates to probe

The check now writes a small module that binds the same probe to every clock
gate cell that the netlist uses, and simulates it as a second top. The bench
itself is unchanged for the RTL, where sign-off builds it.

Cases
-----

The case holds one lane and then all four in reset, as before. The gate bench
then runs four more cases, which the main bench leaves out because its resets
run has no room left in the bench time. Every count is in rising edges of
``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Case
     - What happens
     - Pass rule
   * - mid-packet
     - The reset falls on the ninth beat of a 24-beat in-order packet and is
       held for 400 cycles, while the lane sends a packet that must be
       ignored.
     - The cut packet leaves with ``dec_error``, the enable is low within 60
       cycles of that, and no gated edge passes while the lane is held.
   * - core reset
     - A lane is held, then a 16-cycle core reset.
     - The enable is low by the end of a 60-cycle window after
       ``core_rst_n`` rises, with no access in it, and no gated edge passes
       in the next 400 cycles.
   * - scan shift
     - A lane is held, 100 shift cycles with random ``scan_in``, then the exit
       through the resets with that lane still held.
     - As for the core reset, counted from the last reset that rises.
   * - first header
     - After an earlier reset the lane sends one header, and the reset falls
       just after the n-th core edge after the one that samples the header,
       for n from 0 to 9.
     - A header dropped before its verdict (no abort counted) leaves the lane
       between packets, so the enable is low after the third edge. A cut
       packet closes as any packet does. The passes that drop the header
       come before the ones that cut it, and there is at least one of each.

In every case the held lane is released into an idle, and the gate must pass
exactly two edges and close within 24 cycles (the Specification gives two
edges for a release). The first packet after the release must leave within
the cut-through band and, in the first header sweep, add nothing to
``CNT_FRAMES_LOST``. The counters, the loss record and ``FREE_BLOCKS`` are then
read back against the reference model.

The first header sweep finds the edge at which the flush meets the header in
the beat register from the ports alone. A header is requested only from the
beat register, so the last pass that drops it is that edge. A temporary
monitor of the reader's registers in a scratch copy, not kept, showed
``beat_valid`` and ``header_here`` set with ``next_requested`` and
``frame_seen`` clear at that edge for seed 14. In zero-delay RTL and in a
netlist without delays the flush reaches every reader register at the same
edge, so the asynchronous race of finding E1 (AMARYLLIS-ARB design review,
section Lane held in reset) itself cannot be shown here. The sweep shows that no pass leaves ``frame_seen`` set.

Results
-------

Commit 82bac28 on the layouts of release 1.4 (final, the metal-only ECO) and
release 1.3 (base), ``make lane_reset_gate`` and, for the bad inputs,
``make lane_reset_gate CHECK_STAGE=base GATE_RTL_DIR=.`` (the frozen RTL and
release 1.3's netlist). The lines are cut after the first figures.

::

  lane_reset_gate: PASS RTL of build/eco_src: 40976 core cycles; lane 1 held in reset: enable low after 3 core edges; lane 1 released: 2 edges passed, enable low after cycle 8; ...
  lane_reset_gate: PASS netlist build/final/amaryllis_arb.v: 40976 core cycles; lane 1 held in reset: enable low after 3 core edges; lane 1 released: 2 edges passed, enable low after cycle 8; ...
  lane_reset_gate: FAIL RTL of .: 20 errors, first: 875044 ERROR lane_held_in_reset: lane 1 held in reset: activity gate enable still high after 8 core edges, expected low after 3; ...
  lane_reset_gate: FAIL netlist build/base/amaryllis_arb.v: 20 errors, first: 875044 ERROR lane_held_in_reset: lane 1 held in reset: activity gate enable still high after 8 core edges, expected low after 3; ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (seed 14)
     - Patched RTL
     - ECO netlist
   * - one lane held, enable low after
     - 3 edges
     - 3 edges
   * - release into an idle
     - 2 edges, low after cycle 8
     - 2 edges, low after cycle 8
   * - mid-packet, enable low after the cut packet left
     - 2 edges
     - 2 edges
   * - core reset, enable last high after ``core_rst_n`` rose
     - cycle 14
     - cycle 14
   * - first header sweep, dropped and cut passes
     - 5 and 5, beat register at 4 edges
     - 5 and 5, beat register at 4 edges

The patched RTL also passed with bench seeds 1 to 8, where the beat register
edge was 4 or 5 edges after the sampling edge.

Coverage and mutants
--------------------

Commit 82bac28 (the later commits change documents only), ``signoff run
signoff/amaryllis_arb.toml --only coverage,mutants -j 4`` with draw 1 and
with ``--seed 2``, each in its own output folder. The figures in brackets are the main bench's alone, which is
what binds at a release.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - This commit
   * - coverage, lines
     - 98.495%
     - 98.497% (1,769 of 1,796)
   * - coverage, branches
     - 98.759%
     - 98.759% (716 of 725)
   * - mutants, draw 1, all and control
     - 28 of 30, 19 of 20
     - 28 of 30 (28), 20 of 20 (19)
   * - mutants, draw 2, all and control
     - 27 of 30, 17 of 20
     - 28 of 30 (27), 17 of 20 (17)

The gate bench catches the free list's ``unit_wake`` held on in draw 1 and
lane 3's ``frames_lost_valid`` held at 1 in draw 2. The survivors are those of
release 1.2, and none lies in the new flag logic:

* draw 1: the ``!rst_n`` term of the store's ``reader_wake``, and ``!beat_end``
  stuck at 1 in lane 0's ``header_cut``. The second turns a one-beat packet
  whose requested header meets a flush into a cut packet, which the Interface
  (section Resets) allows, so no port test can tell it apart;
* draw 2: the release reader's ``candidate_line[n] < block_end``, the clock of
  lane 3's FIFO entry gate, lane 1's ``req_op == OP_UNMARK``, the free list's
  ``queue_count >= 2`` and the chain tail's ``!stage.marker``.

Not checked
-----------

* The asynchronous race of finding E1, as above. It needs a reset that falls
  inside the sampling window of the reader's registers, which no zero-delay
  simulation has. A scratch copy of the patched RTL with the flag's earlier
  form (``lane_flush && !frame_seen``) also passes the whole case, with the
  beat register pass closing after two edges instead of three, so the case
  does not tell the E1 term apart.
* The ECO's specification text still gives the flag as
  ``lane_flush & !frame_seen``, and its table has no row for a header that
  waits in the beat register when the flush comes (three edges here).
* The netlist runs without delays and from unknown values, so the timing of
  the new paths to the gate enables is left to sign-off timing.
* The Specification gives no count for a gate after a core reset or a scan
  exit with a lane held. The bench allows the 60 cycles that an idle block
  takes to close the gate, as in its other closing checks.
* The gate bench runs at a release neither on RTL nor on a netlist. This check
  is the only gate-level run of the case.

Release 1.5
-----------

Release 1.5's reader takes the flush through two flops of its own, so it
sees the flush two core edges after the flush rises, and the activity gate
opens and closes two edges later. The case used to count edges up to the
first one that found the enable low. With the synchronizer that is the first
edge after the reset, before the flush has reached the reader, and the run
failed with ``the flush passed no edge to the core``. The case now counts up
to the edge after which the enable stays low through the whole window (8
edges after a reset, 60 after a cut packet), and ``HELD_CLOSE_EDGES`` is 5,
the worst case below.

We ran the RTL half of ``make lane_reset_gate`` (seed 14) and the same bench
at seeds 1 to 8 on commit b9e4cc9, on the patched RTL and on release 1.4's
RTL (the copy with the first patch alone, as in the flush split record). The
netlist half needs release 1.5's layout, which does not exist yet, and was not
run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (seeds 1 to 8 and 14)
     - Release 1.4 RTL
     - Release 1.5 RTL
   * - lane held between packets, a header taken since its last reset,
       enable low after
     - 3 edges
     - 5 edges
   * - lane held with no header since its last reset (seed 1, the lane held
       before shift), enable low after
     - 2 edges
     - 4 edges
   * - first header dropped before its verdict, enable low after
     - 2 or 3 edges
     - 4 edges
   * - first header sweep, dropped and cut passes
     - 5 and 5 (7 seeds), 6 and 4 (2 seeds)
     - 4 and 6 (6 seeds), 5 and 5 (3 seeds)
   * - release into an idle, edges passed
     - 2
     - 2
   * - release into an idle, enable last high in core cycle
     - 7 or 8
     - 9 or 10
   * - mid-packet, enable low after the cut packet left
     - 2 edges
     - 2 edges
   * - core reset with a lane held, enable last high after ``core_rst_n``
       rose
     - 14 or 15 cycles
     - 16 or 17 cycles

A release still passes two edges, and the last open cycle moves from 8 to 10
inside the 24-cycle window, so ``HELD_RELEASE_EDGES`` and
``HELD_RELEASE_WINDOW`` stay as they were. Counted from the first edge that
finds ``fifo_flush`` high, as the Specification counts (section Clocking, Core
activity gate), the enable of release 1.5 is low after edge 5 with a header
taken since the last reset and after edge 4 without. For the release the RTL
gives edges 3 and 4 after ``fifo_flush`` falls, with the enable low after edge
4. The bench measures the release from ``laneN_rst_n`` only, so that count is
read from the RTL and not measured.

With ``HELD_CLOSE_EDGES`` at 3 the patched RTL fails
(``all lanes held in reset: activity gate enable low after 5 core edges,
expected low after 3`` and the first header sweep's ``enable low after 4 core
edges, expected 3``), and the frozen RTL still fails with ``GATE_RTL_DIR=.``
(``lane 1 held in reset: activity gate enable still high after 8 core edges,
expected low after 5``). Release 1.4's RTL passes with the new count and the
old figures.
