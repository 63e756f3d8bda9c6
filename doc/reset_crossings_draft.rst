Reset crossings
~~~~~~~~~~~~~~~

Every reset is asserted asynchronously, so at the edge where it rises some of
the registers that take it can see it while others see it only at the next
edge, and any of them can go metastable and resolve either way. We list here
every signal whose assertion is asynchronous to the clock of a register that
takes it as data: at D, at an enable or select term, or at a clock gate's
enable. The asynchronous clears of the synchronizer flops are not in the list,
because they act on no edge.

Such a split is harmless when every register and clock gate that the signal
reaches is reset by it and the signal stays asserted for two edges or more. A
register is reset by it when its next state is a constant while the signal is
asserted, whatever the rest of the design holds, and a clock gate when its
enable is. At the second edge every such register then holds its reset value,
whichever edge it took. Registers that no reset sets to a constant (data
registers and macros) hold after a reset whatever they held before, as after
power-up, and the design does not use their content until it has written them
again. Any other register that the signal reaches keeps state that depends on
the split, and that is a fault.

A reset synchronizer output stays asserted from its input's fall until the
second edge of its clock after the input rises again, so it is held for two
edges or more, and each reset input has the minimum length of the table
above. The counts below are those that the own check
``reset_crossings`` printed for the synthesis netlist of the release 1.5
sources (G7 and G8 patches) and for the final netlist of release 1.4, in the
run record Reset crossing check.

.. list-table::
   :header-rows: 1
   :widths: 20 16 34 30

   * - Signal (source flop)
     - Asserted by
     - Taken as data by
     - At the first edge
   * - Core reset ``core_reset_n`` (``u_core_reset.stage2``)
     - ``core_rst_n``
     - In ``core_clk``: every core register with a reset, the lane FIFO read
       sides and the readers' ``flush_meta`` through the lane flush, the
       activity gate and 18 unit clock gates (every enable is 1 while it is
       asserted), and the window RAM's ``ce_in`` and ``addr_in``. 4,565
       registers, gates and macros in all.
     - Split, harmless. Every register with a reset is reset by it. 1,119
       register bits have no reset (the store writer's line registers, the
       release engine's and release reader's working registers, the free-list
       queue contents, ``u_tracker.s1_forward``) and the window RAM may see a
       read. None of them is used after a core reset before it is written.
   * - Management reset ``mgmt_reset_n`` (``u_mgmt_reset.stage2``)
     - ``mgmt_rst_n``
     - In ``mgmt_clk``: the 36 registers of the register port's management
       side. It reaches no core register.
     - Split, harmless. All 36 are reset by it.
   * - Lane write-side reset (``g_lane_reset[N].u_write_reset.stage2``)
     - ``laneN_rst_n``, the core reset, or ``store_ready`` low
     - In ``laneN_clk``: the 23 write-side registers of the lane FIFO (write
       pointer in binary and Gray, ``dropping``, ``write_open``, the read
       pointer synchronizers and the overflow level).
     - Split, harmless. All 23 are reset by it. ``write_open`` samples the
       reset alone, and every register it feeds is reset with it, so it only
       delays the end of the reset by one edge.
   * - Core reset in the lane clock (``g_lane[N].u_rx.u_fifo.u_read_reset_lane.stage2``)
     - the core reset
     - The same 23 registers in ``laneN_clk``, through ``write_rst_n``.
     - As the row above.
   * - Lane flush ``fifo_flush``, the reader's ``lane_flush``
       (``g_lane[N].u_rx.u_fifo.u_write_reset_core.stage2``)
     - the write-side reset (so ``laneN_rst_n``, the core reset or
       ``store_ready`` low) or the core reset in the lane clock
     - In ``core_clk``: the 23 read-side registers of the lane FIFO (read
       pointer in binary and Gray, the write pointer synchronizers, the
       overflow toggle receiver), the reader's ``flush_meta`` and the set term
       of the reader's ``beat_valid``.
     - Release 1.5: the FIFO registers are reset by it, ``flush_meta`` is the
       first stage of a two-flop synchronizer, and ``beat_valid`` is
       accepted by argument (below). Release 1.4: a fault. The raw flush
       reached 74 register bits and gates per lane, and 42 of them were not
       reset by it (``packet_live``, ``packet_closed``, ``pending``,
       ``req_valid``, ``next_requested``, ``asm_beats``, ``beat_valid``, the
       enables of the reader's control and low gates and of ``u_core_gate``
       among them). ``input_state`` returns to idle on the flush in every
       branch, so a packet in progress could lose its close. The G7 flag
       ``flush_seen`` had no reset.
   * - First stages (``*.stage1`` of the synchronizers above)
     - the same inputs
     - The D pin of their own second stage only.
     - Reset by it, and the second stage is cleared at the same time.

Two more signals were examined and are not crossings:

* ``store_ready`` (``u_store.u_free_list.store_ready``) is a core flop. In
  the core it goes to each reader's ``fifo_read``, to the register block and
  to the free list's own wake, all in ``core_clk``. It reaches the lane clocks
  only through the asynchronous clear of ``g_lane_reset[N].u_write_reset``,
  the same way as the reset pins, so the write-side reset above is what the
  lane clock sees.
* The activity gate's enable ``core_active`` is the OR of ``!core_reset_n``
  and the wakes of the readers, the tracker, the store and the register
  block. In release 1.5 every wake term comes from core flops (``wake_seen``,
  ``fifo_valid`` from the FIFO pointers, ``flush_change`` from
  ``flush_sync`` and ``flush_seen``), so ``!core_reset_n`` is its only
  asynchronous term. In release 1.4 the raw flush reached it through
  ``flush_change``.

The reset pins themselves reach only the asynchronous clears of two
synchronizer flops each.

The raw flush in ``beat_valid``
+++++++++++++++++++++++++++++++

In release 1.5 the reader takes the flush through ``flush_meta`` and
``flush_sync`` on the free core clock, and uses ``flush_sync`` everywhere
except in one term: ``beat_valid`` is set only on ``fifo_read && !lane_flush``.
The FIFO's read registers take the flush at its first edge, and where they
split on it the read side can show a valid beat from a stale pointer in the
next cycle, before ``flush_sync`` rises. The raw term keeps that beat out of
the beat register. At the first edge ``beat_valid`` either takes a beat that
was read before the flush or drops it with the flush, and both are outcomes
that a flush arriving one edge earlier or later would give. From the second
edge the raw flush is certainly seen, so nothing from the half-reset read side
enters. The term reaches this one flop and no clock gate. This argument is
not proved by the check, which accepts exactly this register for the flush of
each lane.

The other users of ``fifo_valid`` (``fifo_read``, the stall counter, the
control gate's enable and the reader's wake) can see that stale valid for one
cycle too. ``fifo_read`` then moves a read pointer that the flush holds at
zero, the stall counter is off by one cycle in a packet that ``flush_sync``
aborts, and a gate that opens for one cycle only costs power.

Shortened clock pulses
++++++++++++++++++++++

A clock gate's latch is open while its clock is low. An enable that rises
asynchronously just before a rising edge can leave the latch late, and the
gated clock then gives a narrow or late pulse, on which some registers behind
the gate can capture and others not. In release 1.5 this can only happen
where the core reset reaches an enable: the activity gate and the 18 unit
gates, whose enables rise with ``!core_reset_n`` (directly or through the
``!rst_n`` term of each unit's enable). It happens once, at the edge where the
reset is asserted, and is harmless for the same reason as the split above. The
registers behind those gates that have a reset are reset at the following
edges, which the gates pass in full while the reset is held. A macro clock
below the activity gate can take the narrow pulse too, and a RAM word written
by it is not read after a core reset before it is written again. In release
1.4 the raw flush also reached the enables of the activity gate and of each
reader's control and low gates, with values that depend on other state, at
every lane reset while the core runs. In release 1.5 those enables take
``flush_sync``.

Rule
++++

The design keeps this rule, and the own check ``reset_crossings`` holds the
final netlist to it:

* A signal asserted asynchronously to a clock is taken as data in that clock
  only if it is a reset synchronizer output (or logic of such outputs and
  constants), is held for two edges or more, and resets every register and
  clock gate that it reaches.
* Otherwise it enters that clock through a two-flop synchronizer, and only the
  second stage is used (the lane flush into the reader).
* A register that samples resets alone is either such a first stage or a
  delayed copy whose loads are all reset with it (``write_open``).
* Into another clock a reset goes only to the asynchronous clear of that
  clock's reset synchronizer (``store_ready`` and the core reset into the lane
  write-side reset, the core reset into ``u_read_reset_lane``, the write-side
  reset into ``u_write_reset_core``).
* A register without a reset is allowed where the design does not use its
  content until it has been written again after the reset. The reset check
  that starts from unknown registers shows this for the core reset.
* An exception is listed with its argument in the check's accepted list. The
  raw flush into ``beat_valid`` is the only one.
