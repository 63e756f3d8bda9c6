Lane held in reset
==================

This text joins the Specification, section Clocking, subsection Core activity
gate, after the paragraph "Why no register misses an edge". Two sentences of
that subsection change with it (see the end).

**Lane held in reset.** A feed that is down holds its ``laneN_rst_n`` low,
often through the whole overnight session, and the lane's ``fifo_flush``
(``lane_flush`` at the reader) stays high all that time. The flush itself needs
only a few core edges. The FIFO read side is reset on the free branch. Of the
reader registers that the flush changes, every one except the frame reference
``frame_seen`` holds another term of ``control_active`` high until it has
settled: ``beat_valid``, ``input_state``, the abort of a packet in progress with
its unmark request and its end to the store, ``abort_event`` and
``stall_count``. The reader therefore takes the flush into its gates only until
a flag has followed it:

::

  flush_seen   <= lane_flush & !frame_seen     (reader control clock)
  flush_change  = lane_flush ^ flush_seen

``flush_change`` takes the place of ``lane_flush`` in ``control_active`` and as
the reader's direct wake term. ``lane_flush`` stays everywhere else, so the FIFO
is flushed on both sides, a packet in progress is aborted as in section Aborts,
and the tracker and the store see the same requests and ends in the same cycles
as before.

* **Assertion.** ``lane_flush`` rises asynchronously with the pin, so
  ``flush_change`` rises at once and both the reader's control gate and the
  activity gate pass the next edge. ``frame_seen`` clears at that edge. The flag
  sets at the first edge at which ``frame_seen`` is already clear, and
  ``flush_change`` falls. The reader's wake flop keeps the activity gate open
  for one more edge.
* **Held.** With the flag set, the lane adds nothing to ``core_active``. Beats
  at the lane pins are ignored by the FIFO's write side, which is in reset, so
  they wake nothing either.
* **Release.** ``fifo_flush`` falls two to three core cycles after the lane's
  write side leaves reset. ``flush_change`` rises again, the control gate passes
  one edge, which clears the flag, and the wake flop holds the activity gate
  open for one edge more. The lane thus wakes the core when its reset ends, and
  the next reset finds the flag clear.

With every other lane, the tracker, the store and the register port idle, the
activity gate passes these edges. Edge 1 is the first rising edge of
``core_clk`` that finds ``fifo_flush`` high, which in the RTL is the first edge
after ``laneN_rst_n`` falls. For the release it is the first edge after
``fifo_flush`` falls.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Case
     - Edges passed
     - Enable low from
   * - Reset asserted, lane between packets, a header taken since its last
       reset
     - 1 to 3
     - after edge 3
   * - Reset asserted, lane between packets, no header since its last reset
     - 1 and 2
     - after edge 2
   * - Reset released
     - 1 and 2
     - after edge 2

The rule to verify is: with the lane between packets and every other unit
idle, the enable of ``u_core_gate`` is low after the third rising edge of
``core_clk`` that finds ``fifo_flush`` high, and it stays low while the reset is
held. When several lanes are reset, the count starts at the last of them. A
packet in progress is aborted first, and its abort keeps the gates open through
the reader's own terms and the tracker's and the store's handling of the cut
packet, as any packet does. The gate then closes as it does after any packet.

**Clock of the flag.** The flag is a reader register on the control clock
(``u_control_gate``'s output), not a free flop. Its next state differs from its
state only while ``flush_change`` is 1, because it sets only while
``frame_seen`` is clear and ``frame_seen`` cannot be set while ``lane_flush`` is
high (the edge at which the flush arrives is taken below). ``flush_change`` is
a term of ``u_control_gate``'s enable and a direct term of the activity gate's
enable, so the flag gets every edge that it needs.
Sharing the clock of ``frame_seen`` also means that it sets only at an edge that
the reader's registers received. A flush that asserts too late for the gate
latches at one edge is taken by both at the next. A free flop would toggle its
clock pin through every idle window.

**Reset.** The flag has no reset term. ``lane_flush`` is high whenever the core
is in reset, because the FIFO read side is reset with the core, and
``frame_seen`` clears at the first edge of the core reset, at which the control
gate is open (its enable holds ``!rst_n``). The flag is set from the second
edge on, well inside the 16 cycles of the shortest core reset, and from a random
start as well.

**Scan.** The flag is a scan flop of the core domain, on one of the eleven core
chains next to the reader's other control registers.

**Asynchronous assertion.** The reader's registers sample ``lane_flush``
directly in the frozen design too, so at the edge at which the flush arrives
some of them may take it and others not. Two cases concern the flag:

* ``frame_seen`` is set at that edge by a header request while the flag sets.
  The request is then in flight and keeps the control gate open, so
  ``frame_seen`` and the flag both clear at the next edge, and the flag sets
  again at the edge after.
* The flag samples the flush while ``frame_seen`` is clear and resolves late.
  Only the reader's control gate and the activity gate see their enables move,
  and at that edge no register behind either gate has a next state that
  differs from its state, so a shortened pulse changes nothing.

**Changes elsewhere in the subsection.**

* In the wake table, the lane reader's direct terms become ``fifo_valid`` and
  ``flush_change``.
* The sentence on the reset synchronizers reads: "the reset synchronizers'
  assertion enters as ``!core_reset_n`` and, through ``flush_change``, as
  ``lane_flush``."

The count of wake flops (17) and of free flops (147) does not change. The
Interface document does not change, since nothing differs at the ports.
