Lane reset wake ECO
===================

A lane held in reset keeps its ``fifo_flush`` high, and in the frozen design
that term holds the reader's control gate and the core activity gate open for
as long as the reset lasts (design review, row G7). The change gives each lane
reader a flag, ``flush_seen``, on its control clock, and lets the flush into the
two gate enables only while the flag differs from it:

::

  flush_seen   <= lane_flush & !frame_seen & !beat_valid
  flush_change  = lane_flush ^ flush_seen     (replaces lane_flush in control_active and wake)

The behaviour, the cycle counts and the reasons for the flag's clock and reset
are in the Specification, section Clocking, subsection Core activity gate,
paragraph Lane held in reset. The term ``!beat_valid`` came from the review
(design review, section Lane held in reset, row E1).

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``g7_lane_reset_wake.patch``
     - The RTL change, ``rtl/arb_lane_reader.sv`` only.
   * - ``g7_lane_reset_wake.tcl``
     - The change list, which the metal-only ECO stage
       (``flow/eco_metal.tcl``) sources on the base layout.

``make eco-src`` applies the patch with ``patch -p1`` to a copy of the sources
in ``build/eco_src``, whose design description names the copies, and sign-off,
the bench and the own checks read that copy. The frozen RTL stays as it is, so
the base layout is rebuilt from it. The testbench case ``lane_held_in_reset``,
the gate bench (``tb/arb_gate_tb.sv`` with ``tb/arb_gate_probe.sv``) and its
``[[extra_bench]]`` entry stand in the repository itself.

Logic in gates
--------------

The layout of release 1.3 carries a spare cluster beside each lane reader
(``spare_reader0_*`` to ``spare_reader3_*``) and one beside the activity gate
(``spare_gate_*``).
The names below follow that pattern, and the exact instance and net names come
from the final netlist. Lane N uses six cells of its own cluster, as the change
list ``g7_lane_reset_wake.tcl`` makes them:

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Spare cell
     - Function
     - Connections
   * - ``spare_readerN_inv_1``
     - INVx1
     - A: the inverted flush (``read_rst_n``) that feeds the control gate's
       enable pin, before that pin is cut. Its output is ``lane_flush``, taken
       near the reader. Taken at the reset synchronizer's gate instead, the
       extra wire made the flow's own setup at SS -4.4 ps on lane 2's flush
       paths into the reader.
   * - ``spare_readerN_nand2_0``
     - NAND2x1
     - A: ``QN`` of ``g_lane[N].u_reader.frame_seen`` (``!frame_seen``). B:
       ``QN`` of ``g_lane[N].u_reader.beat_valid``. Its output is
       ``frame_seen | beat_valid``.
   * - ``spare_readerN_nor2_0``
     - NOR2x1
     - A: the NAND2 output. B: the inverted flush that feeds the control
       gate's enable pin. Its output is
       ``lane_flush & !frame_seen & !beat_valid``.
   * - ``spare_readerN_flop``
     - SDFHx1
     - D: the NOR2 output. CLK: a leaf net of the reader's control clock (see
       below). SE: ``scan_en``. SI and QN: the scan chain (see below). QN
       (``!flush_seen``) also drives the XOR2.
   * - ``spare_readerN_xor2``
     - XOR2x1
     - A: the ``inv_1`` output. B: the flop's QN. Its output is
       ``!flush_change``.
   * - ``spare_readerN_buffer``
     - BUFx8
     - A: the XOR2 output. It drives the long net to the activity gate's
       enable tree at the north edge.

The flop keeps the polarity of every other register of the block (D is the next
state, QN its complement), so equivalence pairs it with the RTL register as it
pairs the others.

In the frozen netlist both enables are built as an AND of complemented terms
followed by an inverter, and each takes ``read_rst_n`` (``!lane_flush``) at
exactly one pin. Each of those pins is cut from ``read_rst_n``
and joined to ``!flush_change``: the control gate's pin to the XOR2 output, the
activity gate's pin to the buffer output. Every other load of ``lane_flush`` and
``read_rst_n`` stays where it is, so the flush acts on the FIFO and the reader
as before. In the synthesis netlist of the frozen RTL the pins are these, found
by tracing back from each gate's ``ENA`` pin to the lane's ``read_rst_n`` net
(the inverter after the AO21 that joins ``u_write_reset_core`` stage 2,
``scan_mode`` and the core reset). Every cell on the way from each pin to the
enable has one load, apart from the last inverter of the control enable, whose
second load is the reader's wake flop, as the RTL requires.
The table gives the pins of the frozen design's synthesis netlist. The change
list finds the pins of the routed base layout by the same trace, and on release
1.3's layout it found ``_112915_/A`` and ``_113605_/B`` for lane 0, as above.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Lane
     - Control gate enable
     - Activity gate enable
   * - 0
     - AND4 ``_112915_``, pin A
     - AND5 ``_113605_``, pin B
   * - 1
     - AND5 ``_106157_``, pin A
     - AND5 ``_113604_``, pin A
   * - 2
     - AND5 ``_113582_``, pin A
     - AND5 ``_113604_``, pin B
   * - 3
     - AND5 ``_105410_``, pin A
     - AND5 ``_113605_``, pin C

The routed netlist may carry repair buffers on these nets, so the ECO script
must repeat the trace on the final netlist and stop unless it finds exactly one
pin per lane and enable. Each cluster keeps its second NAND2, its second NOR2,
its first inverter, the AOI21, OAI21 and AO22, and the cluster beside the
activity gate stays unused.
The change list stops if the final netlist puts a pin on a gate whose output
has other loads; such a layout needs a new plan.

Clock
-----

The flop is clocked from the reader's gated control clock, below
``g_lane[N].u_reader.u_control_gate``, and not from the free branch. Its next
state differs from its state only while ``flush_change`` is 1, and
``flush_change`` opens both the control gate and the activity gate, so it gets
every edge it needs. It shares its clock with ``frame_seen``, which feeds its D
input, so that path and the scan path to the chain neighbours see the skew of
one leaf group. On the free branch it would add a clock pin that toggles
through every idle window.

The CLK pin joins ``frame_seen``'s own leaf net, and the change list first
traces that net back to ``u_control_gate`` and stops otherwise. One SDFHx1
clock pin adds little load to a leaf net.

Reset
-----

The flop has no reset pin and no reset term. The core reset holds
``lane_flush`` high, because the FIFO read side is reset with the core, and
clears ``frame_seen`` at its first edge, at which the control gate is open.
The flag is set at the second edge of every core reset, so it is known long
before the 16-cycle minimum reset ends, from any start state.

Scan
----

The flop joins the core chain right after ``frame_seen``: its SI takes
``frame_seen``'s QN net, and its QN drives the old link to the next flop, with
any hold buffers of that link left in front of the next flop. SE takes
``frame_seen``'s scan enable net. The next flop is whatever the stitching by
location put there; on release 1.3's layout, lane 2's flag comes before lane
1's ``frame_seen``. The chain
stays inside the core domain and its ends do not move. It grows by one flop,
which also changes its inversion count. The chain
definition in the layout and the scan shift check must take both.

Timing
------

The new paths are:

* ``frame_seen`` and ``beat_valid`` to the flop's D through NAND2 and NOR2,
  within the reader's control tree;
* the flop's QN through the XOR2 to the control gate's enable, the same kind
  of path as the reader's other registers to that gate;
* the flop's QN through the XOR2, the buffer and the wire to the activity gate
  at the north edge. It starts at a leaf of the gated tree, as the wake flops
  do, which have about 800 ps to that gate (Specification, section Clocking).
  It is the longest new path;
* ``u_write_reset_core`` stage 2 through the AO21 and the XOR2 to both enables,
  which replaces the path from the same flop through the inverter.

On the ECO layout the tightest has +63.0 ps of setup at SS and the tightest
hold +42.3 ps at FF (``tests/eco/g7_paths.tcl``, ``runs/eco_g7.rst``).

Testbench
---------

The case ``lane_held_in_reset`` syncs a channel for each lane and sends a
packet on each lane, so every frame reference is set, and checks that the
activity gate is closed on the idle block. It then holds one lane in reset
(drawn from the seed), and afterwards all four, while the other feeds send
idles:

* the enable of ``u_core_gate`` must be low after the third core edge from the
  last reset, and the gated clock must pass no edge in the next 1,500 core
  cycles, while each held lane sends a packet that the block must ignore;
* the single lane is released into an idle. The gate must pass exactly two
  edges and be closed again within 24 core cycles of the release. A packet then
  goes out on that lane and must leave within the cut-through band;
* the four lanes are released with a packet waiting on each, whose header goes
  out on the first lane edge that may carry it, and all four must leave;
* after each release every counter, the loss registers and ``FREE_BLOCKS`` are
  read back against the reference model, so a first header after the reset
  must count no lost frames. The bench's port checks run throughout.

The gate bench then holds a lane across a cut packet, a core reset and a scan
shift, and sweeps a reset over the edges after the first header that follows
an earlier reset, which meets that header in the beat register (finding E1).
The cases and their rules are in the run record Lane held in reset at gate
level, section Cases.

The gate has no port, so the case reads it through a probe. The main bench may
not reach inside the design, and ``design.json`` already lists twelve runs, the
most that sign-off takes. Sign-off also builds every bench against a flattened
netlist for mutants, where the RTL's hierarchical names do not exist (a first
gate bench that named ``bench.dut.u_core_gate`` stopped the mutants check with
"the bench does not build"). The case therefore runs with its gate checks in a
second bench, ``arb_gate_tb``, which instantiates the main bench and binds
``arb_gate_probe`` to every ``ICGx1_ASAP7_75t_R``, the clock gate cell of the
RTL. The layout resizes the clock gates, so the own check
``lane_reset_gate`` binds the probe to the netlist's clock gate cells as well
when it runs the case on a netlist. The one instance whose path names
``u_core_gate`` copies its enable and clock into the bench, and that path holds
in the RTL and in a flattened netlist. The case fails unless exactly one such
instance is found. Sign-off runs it from the ``[[extra_bench]]`` entry
(``+test=lane_held_in_reset +seed=14``). An extra bench counts for coverage and
mutants, but not at a release and not in gate-level simulation. The ECO's own
sign-off configuration needs the same entry.

The main bench runs the same case after the ``resets`` run, without the probe,
so its traffic and port checks count at a release and in gate-level
simulation as well. It catches a flush that never opens the gates through the
frame counter, because the packet that a held lane sends in reset moves the
frame number on.

Verification
------------

The gate bench, built with Verilator as sign-off builds it, on a copy with the
bench patch alone and on a copy with both patches:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Frozen RTL
     - Patched RTL
   * - ``+test=lane_held_in_reset +seed=14``
     - BENCH FAIL, 4 errors
     - BENCH PASS
   * - Same, seeds 1, 2 and 3
     - not run
     - BENCH PASS

The frozen RTL fails where the gate should close::

  ERROR lane_held_in_reset: lane 1 held in reset: activity gate enable still high after 8 core edges, expected low after 3
  ERROR lane_held_in_reset: lane 1 held in reset: 1499 edges of the gated clock while the lanes were held in reset
  ERROR lane_held_in_reset: all lanes held in reset: activity gate enable still high after 8 core edges, expected low after 3
  ERROR lane_held_in_reset: all lanes held in reset: 1499 edges of the gated clock while the lanes were held in reset

The patched RTL passes with the counts of the Specification text::

  gate lane 1 held in reset: enable low after 3 core edges
  gate lane 1 released: 2 edges passed, enable low after cycle 8
  gate all lanes held in reset: enable low after 3 core edges
  BENCH PASS

A copy whose probe looks for a misspelt instance name fails as it should::

  ERROR lane_held_in_reset: the gate bench found 0 activity gates to probe
  BENCH FAIL 1 errors

Sign-off on the patched copy (``signoff run signoff/amaryllis_arb.toml`` from
its root, each with its own ``--out``). The first figure of each mutant draw
counts every bench, the second (in brackets) the main bench alone, which is
what binds at a release.

.. list-table::
   :header-rows: 1
   :widths: 34 28 38

   * - Check
     - Frozen design
     - Patched copy
   * - ``--only design,bench``
     - pass, 12 runs
     - pass, 14 of 14 and 21 of 21 items
   * - ``--only coverage`` (lines, branches)
     - 98.495%, 98.759%
     - 98.497%, 98.759%
   * - ``--only mutants``, draw 1, overall and control
     - 27 of 30, 19 of 20
     - 27 of 30, 20 of 20 (27, 19)
   * - ``--only mutants --seed 2``, overall and control
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20 (27, 17)

The gate bench catches two survivors of release 1.2 (Top-level bench on the
RTL, section Port cases, subsection Results), both with no effect at the
ports: in draw 1 the free list's clock enable held on
(``'!rst_n || !store_ready' stuck at 1`` in ``unit_wake``), which keeps the
activity gate open on an idle block, and in draw 2 lane 3's
``frames_lost_valid`` held at 1 in the register block's event clock enable. Draw 2 also draws a mutant in the new logic, lane 3's
``flush_change`` stuck at 0, which the main bench's ``resets`` run catches
through the frame counter. The other survivors are those of release 1.2: in
draw 1 the lane 3 read-pointer synchronizer reset, the release reader's
``!rst_n`` term and ``!beat_end`` in the lane 0 reader's ``header_cut``, in
draw 2 the release reader's line reservation compare, the lane 3 FIFO entry
clock, the lane 1 reader's ``req_op == OP_UNMARK``, the free list's
``queue_count >= 2`` and the chain tail's ``!stage.marker``.

The gate-level change was tried on the synthesis netlist of the frozen RTL
(``build/synth/amaryllis_arb.v`` of the frozen design), not on a layout: the
five cells of each lane added as above but with the flush taken at its own net
(no ``inv_1``), the eight pins of the table moved, and
the result compared with the patched RTL by the equivalence checker, as
``make equiv`` runs it (scan enable held at 0, the synthesis stages as hints):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Netlist against the patched RTL
     - Verdict
   * - frozen synthesis netlist with the ECO
     - equivalent (exit 0), 3 min 21 s on three threads
   * - frozen synthesis netlist as it is
     - not proven (exit 2), 9 points rest on registers without a partner

That trial predates the ``!beat_valid`` term. The ECO on release 1.3's routed
layout, its sign-off, the scan shift check with the longer chain, the gate
simulation of its netlist and idle power with a lane held in reset are
recorded in ``runs/eco_g7.rst``, ``runs/lane_reset_gate.rst`` and
``runs/idle_power_lane_reset.rst``.
