Reset crossing check
====================

The own check ``reset_crossings`` (``signoff/checks/reset_crossings.py``,
target ``reset_crossings`` in ``signoff/own.mk``) reads a gate-level netlist
and the cell Liberty files. Its sources are the outputs of every flop with an
asynchronous clear or preset that can be asserted, and every input port that
asserts one (the reset pins). It traces each source through logic, in the
mode that the ``set_case_analysis`` lines of ``constraints/func.sdc`` set, to
the flop pins that reach the next state (D, and SE and SI unless the mode
hides them), the clock gates' enables and the macros' sampled pins. It then
sets the source to its asserted value, leaves every other input unknown and
evaluates the logic in three values, cell by cell. Each consumer is judged in
its own clock:

* the first stage of a two-flop synchronizer, when it samples resets alone and
  its output reaches exactly one flop's D in the same clock;
* a registered copy, when it samples resets alone and every register and gate
  it feeds is reset with it;
* reset by it, when its next state or enable is a constant;
* without reset, a register or macro that no source sets to a constant;
* otherwise not reset, which fails the check unless the accepted list
  (``signoff/checks/reset_crossings_accepted.toml``) names exactly that set of
  registers for that source and clock.

A missing file, a line it cannot parse, a cell in no Liberty file or a port
that reaches a clear without asserting it also fails the check.

Commands
--------

The release 1.5 synthesis netlist was made by ``make eco-synth THREADS=2``
from the ECO sources of commit 433fb7b (G7 and G8 patches, 83,074 cells).
Release 1.4's final netlist holds 98,045 cells and 568,726 fill, tap and
decap cells. The check ran on commit 72f5946::

  make reset_crossings CHECK_NETLIST=build/eco_synth/amaryllis_arb.v
  make reset_crossings CHECK_NETLIST=<final netlist of release 1.4>

Release 1.4, final netlist
--------------------------

The check fails, exit 1, and names the lane flush of each lane::

  ===============================================  =========  =========  =======================================
  source                                           clock      consumers  class
  ===============================================  =========  =========  =======================================
  g_lane[0].u_rx.u_fifo.u_read_reset_lane.stage1   lane0_clk  1          reset by it
  g_lane[0].u_rx.u_fifo.u_read_reset_lane.stage2   lane0_clk  23         reset by it (1 registered copy)
  g_lane[0].u_rx.u_fifo.u_write_reset_core.stage1  core_clk   1          reset by it
  g_lane[0].u_rx.u_fifo.u_write_reset_core.stage2  core_clk   74         FAULT (42 not reset, 1 without reset)
  g_lane[1].u_rx.u_fifo.u_read_reset_lane.stage1   lane1_clk  1          reset by it
  g_lane[1].u_rx.u_fifo.u_read_reset_lane.stage2   lane1_clk  23         reset by it (1 registered copy)
  g_lane[1].u_rx.u_fifo.u_write_reset_core.stage1  core_clk   1          reset by it
  g_lane[1].u_rx.u_fifo.u_write_reset_core.stage2  core_clk   74         FAULT (43 not reset, 1 without reset)
  g_lane[2].u_rx.u_fifo.u_read_reset_lane.stage1   lane2_clk  1          reset by it
  g_lane[2].u_rx.u_fifo.u_read_reset_lane.stage2   lane2_clk  23         reset by it (1 registered copy)
  g_lane[2].u_rx.u_fifo.u_write_reset_core.stage1  core_clk   1          reset by it
  g_lane[2].u_rx.u_fifo.u_write_reset_core.stage2  core_clk   74         FAULT (43 not reset, 1 without reset)
  g_lane[3].u_rx.u_fifo.u_read_reset_lane.stage1   lane3_clk  1          reset by it
  g_lane[3].u_rx.u_fifo.u_read_reset_lane.stage2   lane3_clk  23         reset by it (1 registered copy)
  g_lane[3].u_rx.u_fifo.u_write_reset_core.stage1  core_clk   1          reset by it
  g_lane[3].u_rx.u_fifo.u_write_reset_core.stage2  core_clk   74         FAULT (43 not reset, 1 without reset)
  g_lane_reset[0].u_write_reset.stage1             lane0_clk  1          reset by it
  g_lane_reset[0].u_write_reset.stage2             lane0_clk  23         reset by it (1 registered copy)
  g_lane_reset[1].u_write_reset.stage1             lane1_clk  1          reset by it
  g_lane_reset[1].u_write_reset.stage2             lane1_clk  23         reset by it (1 registered copy)
  g_lane_reset[2].u_write_reset.stage1             lane2_clk  1          reset by it
  g_lane_reset[2].u_write_reset.stage2             lane2_clk  23         reset by it (1 registered copy)
  g_lane_reset[3].u_write_reset.stage1             lane3_clk  1          reset by it
  g_lane_reset[3].u_write_reset.stage2             lane3_clk  23         reset by it (1 registered copy)
  u_core_reset.stage1                              core_clk   1          reset by it
  u_core_reset.stage2                              core_clk   4581       FAULT (4 not reset, 1123 without reset)
  u_mgmt_reset.stage1                              mgmt_clk   1          reset by it
  u_mgmt_reset.stage2                              mgmt_clk   36         reset by it
  core_rst_n                                       -          0          asynchronous pins only (2)
  lane0_rst_n                                      -          0          asynchronous pins only (2)
  lane1_rst_n                                      -          0          asynchronous pins only (2)
  lane2_rst_n                                      -          0          asynchronous pins only (2)
  lane3_rst_n                                      -          0          asynchronous pins only (2)

  reset_crossings: FAULT g_lane[0].u_rx.u_fifo.u_write_reset_core.stage2 (output of
  g_lane[0].u_rx.u_fifo.u_write_reset_core) in core_clk: 42 of 74 registers and gates
  take it and are not reset by it:
    g_lane[0].u_reader.abort_event
    g_lane[0].u_reader.asm_beats (2 bits)
    g_lane[0].u_reader.asm_empty (3 bits)
    g_lane[0].u_reader.asm_error
    g_lane[0].u_reader.asm_last
    g_lane[0].u_reader.beat_valid
    g_lane[0].u_reader.frame_last (3 bits)
    g_lane[0].u_reader.frames_lost (3 bits)
    g_lane[0].u_reader.next_flushed
    g_lane[0].u_reader.next_requested
    g_lane[0].u_reader.next_verdict (3 bits)
    g_lane[0].u_reader.packet_aborted
    g_lane[0].u_reader.packet_beats (8 bits)
    g_lane[0].u_reader.packet_closed
    g_lane[0].u_reader.packet_live
    g_lane[0].u_reader.packet_verdict (3 bits)
    g_lane[0].u_reader.pending
    g_lane[0].u_reader.req_op (2 bits)
    g_lane[0].u_reader.req_valid
    g_lane[0].u_reader.u_control_gate.u_icg
    g_lane[0].u_reader.u_low_gate.u_icg
    g_lane[0].u_reader.wake_seen
    u_core_gate.u_icg
  reset_crossings: FAULT u_core_reset.stage2 (output of u_core_reset) in core_clk: 4 of
  4581 registers and gates take it and are not reset by it:
    g_lane[0].u_reader.u_low_gate.u_icg
    ...
  without reset, g_lane[0].u_rx.u_fifo.u_write_reset_core.stage2 in core_clk, 1 without reset:
    spare_reader0_flop
  reset_crossings: FAIL 34 sources, 34 rows, 5 faults, 13 s

Lanes 1 to 3 list the same registers and ``input_state`` bit 0 as well. The
RTL returns ``input_state`` to idle on the flush in every branch, and the
check proves that for lane 0. In the other three lanes the evaluation, which
is exact per cell but not across reconvergent paths, leaves it unknown. The
core reset reaches the low gates only through the raw flush. The flop without
reset is the G7 flag ``flush_seen``, made from a spare cell.

Release 1.5, synthesis netlist
------------------------------

The check passes, exit 0::

  ===============================================  =========  =========  =================================================
  source                                           clock      consumers  class
  ===============================================  =========  =========  =================================================
  g_lane[0].u_rx.u_fifo.u_read_reset_lane.stage1   lane0_clk  1          reset by it
  g_lane[0].u_rx.u_fifo.u_read_reset_lane.stage2   lane0_clk  23         reset by it (1 registered copy)
  g_lane[0].u_rx.u_fifo.u_write_reset_core.stage1  core_clk   1          reset by it
  g_lane[0].u_rx.u_fifo.u_write_reset_core.stage2  core_clk   25         accepted by argument, not proved (1 synchronizer)
  g_lane[1].u_rx.u_fifo.u_read_reset_lane.stage1   lane1_clk  1          reset by it
  g_lane[1].u_rx.u_fifo.u_read_reset_lane.stage2   lane1_clk  23         reset by it (1 registered copy)
  g_lane[1].u_rx.u_fifo.u_write_reset_core.stage1  core_clk   1          reset by it
  g_lane[1].u_rx.u_fifo.u_write_reset_core.stage2  core_clk   25         accepted by argument, not proved (1 synchronizer)
  g_lane[2].u_rx.u_fifo.u_read_reset_lane.stage1   lane2_clk  1          reset by it
  g_lane[2].u_rx.u_fifo.u_read_reset_lane.stage2   lane2_clk  23         reset by it (1 registered copy)
  g_lane[2].u_rx.u_fifo.u_write_reset_core.stage1  core_clk   1          reset by it
  g_lane[2].u_rx.u_fifo.u_write_reset_core.stage2  core_clk   25         accepted by argument, not proved (1 synchronizer)
  g_lane[3].u_rx.u_fifo.u_read_reset_lane.stage1   lane3_clk  1          reset by it
  g_lane[3].u_rx.u_fifo.u_read_reset_lane.stage2   lane3_clk  23         reset by it (1 registered copy)
  g_lane[3].u_rx.u_fifo.u_write_reset_core.stage1  core_clk   1          reset by it
  g_lane[3].u_rx.u_fifo.u_write_reset_core.stage2  core_clk   25         accepted by argument, not proved (1 synchronizer)
  g_lane_reset[0].u_write_reset.stage1             lane0_clk  1          reset by it
  g_lane_reset[0].u_write_reset.stage2             lane0_clk  23         reset by it (1 registered copy)
  g_lane_reset[1].u_write_reset.stage1             lane1_clk  1          reset by it
  g_lane_reset[1].u_write_reset.stage2             lane1_clk  23         reset by it (1 registered copy)
  g_lane_reset[2].u_write_reset.stage1             lane2_clk  1          reset by it
  g_lane_reset[2].u_write_reset.stage2             lane2_clk  23         reset by it (1 registered copy)
  g_lane_reset[3].u_write_reset.stage1             lane3_clk  1          reset by it
  g_lane_reset[3].u_write_reset.stage2             lane3_clk  23         reset by it (1 registered copy)
  u_core_reset.stage1                              core_clk   1          reset by it
  u_core_reset.stage2                              core_clk   4565       reset by it (4 synchronizers, 1119 without reset)
  u_mgmt_reset.stage1                              mgmt_clk   1          reset by it
  u_mgmt_reset.stage2                              mgmt_clk   36         reset by it
  core_rst_n                                       -          0          asynchronous pins only (2)
  lane0_rst_n                                      -          0          asynchronous pins only (2)
  lane1_rst_n                                      -          0          asynchronous pins only (2)
  lane2_rst_n                                      -          0          asynchronous pins only (2)
  lane3_rst_n                                      -          0          asynchronous pins only (2)

  accepted by argument, not proved: g_lane[0].u_rx.u_fifo.u_write_reset_core.stage2 into
  g_lane[0].u_reader.beat_valid in core_clk. The raw flush only blocks the set term. ...
  reset_crossings: PASS 34 sources, 34 rows, 0 faults, 8 s

The four synchronizers under the core reset are the readers' ``flush_meta``,
which the core reset reaches through the lane flush. The registered copy in
each lane write side is ``write_open``. The 1,119 bits without reset are the
store writer's line registers (880 bits), the release engine's and release
reader's working registers, the free-list queue and walker,
``u_store.u_packer.pending_slot`` and ``u_tracker.s1_forward``. The window
RAM's ``ce_in`` and ``addr_in`` also take the core reset with unknown values.

============================  ==========================  ==========================
Lane flush, per lane          Release 1.4, final          Release 1.5, synthesis
============================  ==========================  ==========================
registers and gates reached   74                          25
not reset by it               42 (43 in lanes 1 to 3)     1 (``beat_valid``,
                                                          accepted)
clock gates reached           6, 3 not reset              none
synchronizer first stages     none                        1 (``flush_meta``)
verdict                       FAULT                       accepted by argument
============================  ==========================  ==========================

Bad inputs
----------

Each bad input is a copy of the release 1.5 synthesis netlist with one D pin
moved to the raw flush of lane 0 (the net at ``flush_meta``'s D) by
``tests/faults/raw_flush_data.py``::

  cp build/eco_synth/amaryllis_arb.v build/checks/bad/frame_seen.v
  python3 tests/faults/raw_flush_data.py build/checks/bad/frame_seen.v \
    "g_lane[0].u_reader.frame_seen" "g_lane[0].u_reader.flush_meta"
  make reset_crossings CHECK_NETLIST=build/checks/bad/frame_seen.v

With ``frame_seen`` taking the raw flush, the register is reset by it but
samples it alone, and a register it feeds is not::

  g_lane[0].u_rx.u_fifo.u_write_reset_core.stage2  core_clk   26  FAULT (2 not reset, 1 synchronizer)
  reset_crossings: FAULT g_lane[0].u_rx.u_fifo.u_write_reset_core.stage2 (output of
  g_lane[0].u_rx.u_fifo.u_write_reset_core) in core_clk: g_lane[0].u_reader.frame_seen
  samples it alone, and 1 of the registers and gates it feeds are not reset with it:
    g_lane[0].u_reader.frames_lost_valid
  reset_crossings: FAIL 34 sources, 34 rows, 2 faults, 9 s

With ``flush_sync`` taking the raw flush (a one-flop synchronizer), the check
lists the 42 register bits and gates that ``flush_sync`` does not reset,
which are exactly those that the raw flush left unreset in lane 0 of release
1.4, and fails with 4 faults.

The check also failed, exit 1, on a copy with one unparsable line
(``reset_crossings: FAIL unparsed statement 'garbage line here'``), on a copy
with one inverter renamed to a cell that no Liberty file holds (``FAIL cells
in no Liberty file: INVx1_ASAP7_75t_Q``) and on a missing netlist (``FAIL
[Errno 2] No such file or directory``), which is also what it prints in a
build folder without a final layout.

Combined registers
------------------

Two registers that a source resets can take it at different edges, and for
one cycle they hold a combination that neither edge gives. The check
therefore also lists, for each source, the registers and clock gates that it
does not reset (reset by another source or by none) whose next state or
enable can follow two or more registers that it resets. With the source
asserted and every register unknown, it follows each register that the
source resets through the logic whose output can still change with it. A
register or gate found this way is counted as ``combined`` in the row of its
clock and fails the check unless a ``[[combined]]`` entry of the accepted
list names it. An entry may cover part of the registers of a source and
clock, and an entry that names a register the check no longer finds fails.
Macros are not judged.

Two entries per lane flush take the Specification's argument for a stale
``fifo_valid`` (section Resets):

* the stall counter and the registers that its timeout sets
  (``stall_count``, ``input_state``, ``abort_event``, ``packet_aborted``,
  ``packet_closed``, ``asm_error``, ``asm_last``);
* the reader's ``wake_seen``, its control gate and the activity gate
  ``u_core_gate``.

The release 1.6 netlist was made by ``make synth THREADS=2`` on commit
b2097cb (83,515 cells), the release 1.5 netlist by the same command in a
copy of commit 31c927e (83,074 cells). The check ran on commit 82f8e8e::

  make reset_crossings CHECK_NETLIST=build/synth/amaryllis_arb.v CHECK_STAGE=synth
  make reset_crossings CHECK_NETLIST=<31c927e netlist> CHECK_STAGE=r15

Release 1.5 is the bad input. Its lane flush reaches the register block
through the two level flops of the overflow receiver, and the check names
``overflow_seen``, ``wake_seen`` and the event gate of ``u_registers`` for
every lane::

  g_lane[0].u_rx.u_fifo.u_write_reset_core.stage2  core_clk  25  FAULT (76 combined, 1 synchronizer, 30 combined, accepted)
  reset_crossings: FAULT g_lane[0].u_rx.u_fifo.u_write_reset_core.stage2 (output of
  g_lane[0].u_rx.u_fifo.u_write_reset_core) in core_clk: 76 registers and gates that it
  does not reset follow two or more registers that it resets:
    g_lane[0].u_reader.beat (72 bits) from g_lane[0].u_rx.u_fifo.read_bin (4 bits)
    g_lane[0].u_reader.u_beat_gate.u_icg from g_lane[0].u_rx.u_fifo.g_sync[0].u_write_gray.stage2, ...
    u_registers.overflow_seen from g_lane[0].u_rx.u_fifo.u_overflow.dst_level_seen,
      g_lane[0].u_rx.u_fifo.u_overflow.u_sync.stage2
    u_registers.u_event_gate.u_icg from (the same two)
    u_registers.wake_seen from (the same two)
  reset_crossings: FAIL 34 sources, 34 rows, 15 faults, 37 s

In release 1.6 these three follow the registered ``dst_event`` alone, and
the three lines are gone. The check still
fails on release 1.6, on registers and gates that no entry covers:

* per lane flush, the beat register ``beat`` (72 bits), loaded from the FIFO
  at the split read address ``read_bin``, and its gate ``u_beat_gate``, whose
  enable is ``fifo_read``. The Specification does not argue these;
* per lane write-side reset and per core reset in the lane clock, the 16 FIFO
  entry gates ``g_entry[N].u_gate``, whose enables follow the write pointer,
  ``dropping``, ``write_open`` and the read pointer synchronizer;
* for the core reset, 53 clock gates and 7,234 bits of registers without
  reset in the store (6,370), the readers' ``beat`` and ``flush_seen``,
  the tracker's pipeline and ``u_registers.access_rdata``;
* for the management reset, ``u_reg_port.access_addr``, ``access_wdata`` and
  ``access_we`` (45 bits), from ``access_req`` and ``mgmt_ack``.

=========================  ===============================  ===============================
Netlist                    check at b2097cb                 check at 82f8e8e
=========================  ===============================  ===============================
release 1.5, 31c927e       FAIL, 1 fault (the ``mgmt_ack``  FAIL, 15 faults, 37 s
                           entry matches no source), 5 s
release 1.6, b2097cb       PASS, 0 faults, 5 s              FAIL, 14 faults, 51 s
lane flush row, lane 0     accepted (25 and 26 consumers)   76 and 73 combined open,
                                                            30 accepted
=========================  ===============================  ===============================

The check at b2097cb was a copy of that commit's script and accepted list
run outside the repository. Both versions print the same consumer counts.
The entry for ``mgmt_ack`` names a source that release 1.5 does not have,
so it adds one fault there in both columns.

The new part takes most of the run time now (51 s and 248 MB on release 1.6,
measured with ``/usr/bin/time``), because the core reset alone resets about
3,400 registers, each of which is traced.

Not checked for this part:

* The evaluation is exact per cell but not across reconvergent paths, so a
  listed register may not really be able to follow two of the registers. No
  listed register was confirmed in simulation.
* Macros are not judged, so a RAM pin that follows a split (the window RAM's
  ``ce_in`` and ``addr_in`` under the core reset) is not listed.
* The final netlist of release 1.6 does not exist yet. Sign-off's fault table
  has no entry for this part.

Run time
--------

On release 1.4's final netlist the check took 14.1 s of wall time and 254 MB,
and on the synthesis netlist 10.5 s and 207 MB, with the machine loaded at
about 11 by other runs. Parsing the netlist takes most of it.

Not checked
-----------

* The final netlist of release 1.5 did not exist yet, so ``make
  reset_crossings`` with its default ``CHECK_NETLIST`` was not run on it.
* The check judges the first edge only. What a split register feeds at the
  second edge (the stale FIFO beat for one cycle, the narrow clock pulse at
  the core reset's first edge) is argued in the specification, section
  Resets, and was not simulated.
* Registers without reset are accepted on the argument that the design does
  not use them until they are written again. The reset check from unknown
  registers supports that for the core reset only.
* Metastability is taken to resolve within one cycle, as for every
  synchronizer of the design. No MTBF figure was computed.
* Sign-off's fault table has no entry for this check. The fault script is
  ready for one, with ``release = true`` since it edits the final netlist.
