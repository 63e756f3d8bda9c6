Lane flush synchronizer ECO
===========================

A lane's flush (``fifo_flush``, ``lane_flush`` at the reader) is its FIFO's
read-side reset. It rises asynchronously to the core clock, and up to release
1.4 the lane reader took it directly as data in ``input_state``, the request,
abort, orphan and skip terms, ``next_flushed``, the frame reference, the G7
flag and the enables of its control gate, its beat, request and line gates and
the activity gate. At the edge at which it rises some of those registers can
take it and others not. If ``input_state`` takes it and the registers that
close a packet do not, the packet in progress is never closed and the lane
takes no header until a core reset (design review, row G8).

The change takes the flush into each reader through a two-flop synchronizer on
the free core clock (``arb_sync`` instance ``u_flush_sync``), and the reader
uses the synchronized flush everywhere:

::

  u_flush_sync.stage1 <= lane_flush         (free core clock)
  u_flush_sync.stage2 <= u_flush_sync.stage1, whose output is flush_sync
  beat_valid set term: fifo_read & !lane_flush

The FIFO keeps its own read-side reset. Its read registers take the flush at
the first core edge, and where they split on it the read side can show a valid
beat from a stale pointer for one cycle. The raw flush therefore stays in one
term, the set of ``beat_valid``: a single flop and no clock gate, whose two
outcomes at the first edge are those of a flush one edge later or earlier. The
order of events, the inventory of every reset-domain crossing and the rule the
design keeps are in the Specification, section Resets, subsection Reset
crossings.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``g8_lane_flush_sync.patch``
     - The RTL change, ``rtl/arb_lane_reader.sv`` only, applied after G7's.
   * - ``g8_lane_flush_sync.tcl``
     - The change list, which the functional ECO stage
       (``flow/eco_functional.tcl``) sources on release 1.4's layout.

Logic in gates
--------------

The flush is the output of one gate, the only load of the inverted output of
``g_lane[N].u_rx.u_fifo.u_write_reset_core.stage2``. Through buffers and
inverters it reaches two kinds of pin: those whose logic ends only at the
FIFO's registers (the read pointers, the write-pointer and overflow
synchronizers), which are the FIFO's own read-side reset and stay, and all
others, which are the reader's uses and move. The change list tells them apart
by tracing each pin's logic forward to the registers and clock gates it
reaches, a register or gate on the pin itself included. A moved pin must end
only in the reader, at the activity gate, or at the FIFO's read pointer
through ``fifo_read``, which the reader computes and which takes
``flush_sync`` in the RTL; the stage stops otherwise. So does it when the two
stages of a synchronizer lie more than 5 um apart. Sign-off's ``equiv`` then
proves the final netlist equal to the resynthesized patched RTL, register by
register.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Cell
     - Function
     - Connections
   * - ``g_lane[N].u_reader.u_flush_sync.stage1`` (new)
     - SDFHx1
     - D: the flush. CLK, SE: those of the nearest scan flop on a leaf of the
       free core clock. SI: that flop's ``QN``.
   * - ``eco_g8_laneN_stage_inverter`` (new)
     - INVx1
     - The first stage's ``QN`` to the second stage's D. The scan flop has
       only ``QN``, and the inverter keeps each stage holding the value of
       its register in the RTL, which the equivalence check pairs.
   * - ``g_lane[N].u_reader.u_flush_sync.stage2`` (new)
     - SDFHx1
     - D: the inverter. SI: the first stage's ``QN``. Its ``QN``
       (``!flush_sync``) takes over the chain link that left the neighbour
       flop.
   * - ``eco_g8_laneN_flush_inverter`` (new)
     - INVx2
     - ``flush_sync`` to every moved pin that took the flush true.
   * - ``eco_g8_laneN_flush_buffer`` (new)
     - BUFx4f
     - ``!flush_sync`` to every moved pin that took it inverted.
   * - ``spare_readerN_inv_0`` or ``eco_g8_laneN_valid_inverter``
     - INVx1
     - The inverted next state of ``beat_valid``.
   * - ``spare_readerN_aoi21`` or ``eco_g8_laneN_valid_gate``
     - AOI21x1
     - A1: the flush. A2: ``fifo_read`` (the beat gate's enable). B: the
       inverter. Its output drives ``beat_valid``'s D:
       ``D & !(lane_flush & fifo_read)``.

Release 1.4's synthesis also used the raw flush, which is high whenever the
core is in reset, as the reset of some reader registers, and let the FIFO's
read pointer take its reset through gates that it shares with ``fifo_read``.
The synchronized flush does neither, and the equivalence check of the first
layout without the gates below listed exactly those registers:
``frame_seen``, ``frames_lost_valid``, ``input_state[1]`` and
``orphan_event`` in every lane, ``frame_last`` and ``frames_lost`` in lane 3,
and bits of ``read_bin`` and ``read_gray`` in every lane. Each of them, in
every lane, now takes its reset explicitly again:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Cell
     - Function
     - Connections
   * - ``eco_g8_laneN_reset_inverter`` (new)
     - INVx2
     - The core reset as the flush gate takes it (high in reset) to
       ``core_reset_n``.
   * - ``eco_g8_laneN_read_reset_inverter`` (new)
     - INVx2
     - The raw flush to the read side's ``read_rst_n``.
   * - ``eco_g8_laneN_reset_gate_0`` to ``_19`` (new)
     - AND2x2
     - The old next state and ``core_reset_n`` into the D of ``frame_seen``,
       ``frames_lost_valid``, ``input_state[1]``, ``orphan_event``,
       ``frame_last[2:0]`` and ``frames_lost[2:0]``, and the old next state
       and ``read_rst_n`` into the D of ``read_bin[4:0]`` and
       ``read_gray[4:0]``, each beside its flop.

Each lane's flops, inverters and buffer go beside the gate that forms the flush.
No spare cluster holds two flops, and the two stages of a synchronizer must sit
side by side, so these are new cells. The valid flag's gate comes from the
reader's own spare cluster where that lies within 15 um of ``beat_valid``
(lanes 0 and 3), and from two new cells beside the flop where it does not
(lanes 1 and 2, 46 and 35 um away), because ``fifo_read`` is among the
reader's tightest inputs.

Placement and routing
---------------------

The stage (``make func``) starts from release 1.4's final layout as the flow
rebuilds it and stops with a plain message unless its DEF matches
``runs/eco_metal.sha256``. A new cell goes into the nearest run of adjacent
plain fillers of its own threshold that is wide enough; those fillers are
removed and a one-site remainder is filled again. No placed cell moves, and
the stage stops if one did, or if anything but the covered fillers went. It
writes the list of removed fillers to ``build/func/displaced_fillers.txt``.
Sign-off's ``[frozen]`` placement check passes fillers by, so they need no
exception there; a first configuration that listed all 140 failed for naming
changes that the check does not count. Only the touched nets are routed
again, by incremental global and detailed routing, and the timing ECO stage
then runs on the result, as it does on every routed layout.

Scan
----

The two flops join the chain of the nearest scan flop on the free core clock,
right behind it and in front of its old successor, and take its clock leaf.
Chain lengths grow by two at each of the four insertion points; the scan
shift check reads the chains from the netlist.
