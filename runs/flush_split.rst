Lane flush split at its first core edge
=======================================

A lane's ``fifo_flush`` (``lane_flush`` at the reader) is the read side reset
of the lane FIFO. It rises with the lane reset, asynchronously to the core
clock. In release 1.4 the lane reader took it directly into many registers
and clock gate enables, so at the edge where it rises some of them could take
it and others not. If ``input_state`` takes it and the registers that close a
packet do not, the packet in progress is never closed and the lane takes no
header until a core reset. Release 1.5 takes the flush through a two-flop
synchronizer on the free core clock (``u_flush_sync``, output ``flush_sync``). The raw flush is left
only in the set term of ``beat_valid``, so that a beat read in the cycle after
the flush rises never enters the beat register.

Zero-delay simulation brings the flush to every register at the same edge, so
the main testbench cannot show the split. The own check ``flush_split`` runs
a bench with a model that makes it.

The model
---------

The split bench ``arb_flush_split_tb`` is the main bench with the model
``arb_flush_split`` bound to each of the four lane readers. The binds name
each reader by its instance path, because a bind on the module would also
reach the model's own reader. Nothing in the design changes.

* The model holds a shadow ``arb_lane_reader`` with the reader's inputs and
  the flush tied low. In every low phase of the core clock the reader's
  registers are copied into it, so at the next rising edge it computes what
  the reader would take with the flush still low.
* At the first core edge that finds the flush high, 50 ps after the edge,
  the registers chosen as late get the shadow's values (force and release).
  The others keep what they took with the flush high. Only this edge is
  split, and from the next edge on every register sees the flush.
* Clock gates are covered through the registers behind them. The shadow runs
  on the reader's own gated clock, which the flush can only open, so a
  register whose gate would have stayed shut with the flush low keeps its
  value in the shadow, and a late register keeps it too.
* Registers behind one data gate whose inputs do not take the flush move as
  one unit (``beat``, ``asm_low``, ``asm_high``, ``out_data`` and the three
  request fields). Every other register is a unit of its own.
* At every edge at which the flush is low, the shadow must come out equal to
  the reader in every register of the list. This checked 178,998 edges in the
  passing run. A scratch copy of the model that left ``input_state`` out of
  the copy stopped on the release 1.4 RTL with
  ``flush split model: lane 0, input_state differs from the shadow's``.

The model has 43 registers on release 1.4's reader and 45 on release 1.5's,
in 12 groups that follow the reader's sections:

=====================  ==========================================================
Group                  Registers
=====================  ==========================================================
beat register          ``beat_valid``, ``beat``
input state            ``input_state``
request                ``req_valid``, ``req_op``, ``pending``, the request fields
packet state           ``packet_live``, ``packet_closed``, ``packet_aborted``,
                       ``packet_verdict``, ``packet_beats``
next header            ``next_requested``, ``next_flushed``, ``next_verdict``
line assembly          ``asm_beats``, ``asm_first``, ``asm_last``, ``asm_error``,
                       ``asm_empty``, ``asm_low``, ``asm_high``
output line            ``out_valid``, ``out_first``, ``out_last``, ``out_two``,
                       ``out_error``, ``out_empty``, ``out_data``
packet end             ``finish_live``, ``finish_kind``, ``out_finishing``,
                       ``end_valid``, ``end_kind``
frame counter          ``frame_seen``, ``frame_last``, ``frames_lost``,
                       ``frames_lost_valid``
timeout and events     ``stall_count``, ``abort_event``, ``orphan_event``
flush flag             ``flush_seen``
free clock             ``wake_seen``, and in release 1.5 ``u_flush_sync.stage1`` and
                       ``flush_sync``
=====================  ==========================================================

The check adds the two synchronizer flops when the reader's source has them.

The sweep
---------

The same subsets run in each of three situations of the reader, on the lanes
in turn:

* none late and all late;
* each register late alone, and each early alone with the rest late;
* each group late alone, and each early alone;
* eight random draws, in which each register is late with a chance of one
  half and each bit of a multi-bit control register draws on its own.

That is 124 subsets on release 1.5 and 120 on release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Situation
     - How the bench reaches it at the flush's first edge
   * - packet in progress
     - A 24-beat in-order packet is cut after its ninth beat at the pins,
       while the reader is inside it and reads a body beat at that edge.
   * - header waiting
     - A one-beat packet and a 16-beat one behind it. The second header is
       requested as soon as the first packet's verdict returns, and the
       flush comes while it waits in the beat register with
       ``next_requested`` set.
   * - lane idle
     - Between packets, with a header taken since the lane's last reset.

The reset falls 50 ps after a falling core edge, so the next rising edge is
the flush's first. It lasts 8 lane cycles (20.5 ns), the minimum of the
Specification (section Resets). After the release the lane sends a 5-beat in-order packet,
which must leave within 400 core cycles. The bench then waits until every
accepted packet has left and reads the lane's four counters and
``FREE_BLOCKS``, and at the end of each situation every counter and the loss
record. The scoreboard, the reference model and the port checks of the main
bench run throughout. A failed pass is followed by a core reset, because a
lane that took no header stays so until one.

Results
-------

Commit bb5c630, with ``THREADS=2`` on a machine at a load of 12; the passing
run below was repeated after the synchronizer became an ``arb_sync`` instance
(its stages ``u_flush_sync.stage1`` and ``stage2`` in the model), on the
merge of this check with commit e7f837c, with the same summary and 47.8 s of
wall time. The release 1.4 sources are a copy of ``rtl/``, ``tb/``, ``models/`` and ``design.json``
with the first patch of ``eco/`` alone:

::

  mkdir -p build/release_1.4 && cp -r rtl tb models design.json build/release_1.4/
  patch -s -p1 -d build/release_1.4 < eco/g7_lane_reset_wake.patch
  python3 flow/eco_sources.py build/release_1.4
  make flush_split SPLIT_RTL_DIR=build/release_1.4
  make flush_split

On release 1.4's RTL the check fails. These are its first lines, without the
lists of failed subsets:

::

  flush_split: FAIL RTL of build/release_1.4: 35 errors, first: 4278300 ERROR flush_split: packet in progress, lane 2, input_state late alone: CNT_ABORT[2] is 3, expected 2 to 2
    5355016 ERROR flush_split: packet in progress, lane 3, input_state early alone: the lane took no header after its reset (ch 35 seq 2016 n 2 (5 beats, lane 3) never left)
    11893576 ERROR flush_split: packet in progress, lane 2, packet_closed late alone: the lane took no header after its reset (ch 34 seq 3035 n 2 (5 beats, lane 2) never left)
    47068300 ERROR flush_split: packet in progress, lane 0, abort_event late alone: CNT_ABORT[0] is 15, expected 16 to 16
    48008300 ERROR flush_split: packet in progress, lane 1, abort_event early alone: CNT_ABORT[1] is 2, expected 1 to 1
    53448300 ERROR flush_split: packet in progress, lane 2, group input state late: CNT_ABORT[2] is 4, expected 3 to 3
    packet in progress: 120 subsets, 15 failed; registers the flush changed at its first edge: beat_valid, beat, input_state, packet_closed, packet_aborted, asm_last, asm_error, frame_seen, abort_event
    header waiting: 120 subsets, 18 failed; registers the flush changed at its first edge: beat_valid, beat, input_state, packet_closed, packet_aborted, asm_last, asm_error, frame_seen, abort_event
    header waiting: the header started its packet at the first edge in 120 passes and waited past it in 0
    lane idle: 120 subsets, 0 failed; registers the flush changed at its first edge: frame_seen, wake_seen

On release 1.5's RTL it passes:

::

  flush_split: PASS RTL of build/eco_src: 45 registers in the model, 372 passes, 0 failed, shadow checked at 178998 edges, 188435 core cycles
    packet in progress: 124 subsets, 0 failed; registers the flush changed at its first edge: beat_valid, u_flush_sync.stage1
    header waiting: 124 subsets, 0 failed; registers the flush changed at its first edge: beat_valid, u_flush_sync.stage1
    header waiting: the header started its packet at the first edge in 124 passes and waited past it in 0
    lane idle: 124 subsets, 0 failed; registers the flush changed at its first edge: u_flush_sync.stage1

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (seed 15)
     - Release 1.4 RTL
     - Release 1.5 RTL
   * - failed subsets, packet in progress
     - 15 of 120
     - 0 of 124
   * - failed subsets, header waiting
     - 18 of 120
     - 0 of 124
   * - failed subsets, lane idle
     - 0 of 120
     - 0 of 124
   * - registers the flush changed at its first edge
     - 9 (packet in progress and header waiting), 2 (lane idle)
     - ``beat_valid`` and ``u_flush_sync.stage1``, only ``u_flush_sync.stage1`` on an idle lane
   * - wall time of ``make flush_split``
     - 37.3 s
     - 42.9 s

The log names every failed pass. With a packet in progress they are
``input_state`` late alone and early alone, ``packet_closed`` late alone,
``abort_event`` late alone and early alone, the groups input state (late and
early), packet state (late), line assembly (late) and timeout and events
(late and early), and random draws 0, 2, 6 and 7. With a header waiting they
are the same eleven, ``asm_last`` late alone and random draws 0, 1, 2, 3, 6
and 7. The failures are of four kinds:

* ``input_state`` takes the flush while ``packet_closed`` or ``asm_last``
  misses it (``input_state`` early alone, ``packet_closed`` late alone, the
  packet state and line assembly groups late). The cut packet is never
  closed, and the lane takes no header until the core reset. In the header
  waiting situation the same happens to the packet that the waiting header
  starts at that edge.
* ``input_state`` misses the flush while ``abort_event`` takes it. The abort
  is raised at both edges, and ``CNT_ABORT`` counts the cut twice.
* ``abort_event`` misses the flush while ``input_state`` takes it, and the cut
  is not counted.
* In random draw 3 with a header waiting, the packet that the header starts
  is closed by the flush while ``packet_aborted`` and ``asm_error`` miss it.
  It leaves as a whole one-beat packet without ``dec_error``, and the
  scoreboard reports ``ch 35 seq 31415 n 2 (16 beats, lane 3) left with 1
  beats``.

In both situations that fail, the packet itself holds the reader's control
gate open, so each failure listed is a split that a netlist can produce.

What the model leaves out
-------------------------

* A late register takes the flush exactly one edge late. Metastability that
  lasts past that edge is not modeled.
* Only the reader's registers are split. The FIFO's read side (its read
  pointer and its synchronizers) is reset at the same edge in every pass, so
  the stale beat that the raw flush keeps out of ``beat_valid`` never
  appears, and that term is not tested here.
* Registers choose on their own, also behind a gate that only the flush
  opens (the control gate on an idle lane of release 1.4). A register that is
  early behind a late gate cannot occur in a netlist, so on an idle lane the
  sweep holds some subsets that a netlist cannot produce. It passes there.
* The bits of one register move together, except in the random draws.
* The shadow's next state is taken as the late value because the activity
  gate passes every edge that a unit gate needs, which the RTL assertion on
  the activity gate checks in every run.
* On an idle block a requested header waits one cycle, so in every pass the
  waiting header started its packet at the flush's first edge. A header that
  still waits after that edge needs contention at the store. A scratch probe,
  not kept, found it twice in 8,000 core cycles of release 1.5's RTL with all
  four lanes loaded, and the sweep does not reach it. On release 1.5 that
  case can change only ``u_flush_sync.stage1``.
* The first header after an earlier reset, waiting in the beat register with
  ``frame_seen`` clear (AMARYLLIS-ARB design review, section Lane held in
  reset, row E1), is not one of the situations.
* The flush falls on a core edge through the read side's reset synchronizer,
  so its release is not split.
* One bench seed, zero-delay RTL, no netlist. The model names the reader's
  registers, so a register added to the reader must be added to the model.
