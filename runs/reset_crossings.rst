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
one cycle they hold a combination that neither edge gives. A register that
another source resets and that takes this combination keeps it after the
source is released. The check therefore also lists, for each source, the
registers that another source resets (a constant next state or an asserted
clear under that source) whose next state can follow two or more registers
that the traced source resets. With the source asserted and every register
unknown, it follows each register that the source resets through the logic
whose output can still change with it. A register found this way is counted
as ``combined`` in the row of its clock and fails the check unless a
``[[combined]]`` entry of the accepted list names it. An entry may cover part
of the registers of a source and clock, and an entry that names a register
the check no longer finds fails.

Registers without reset, clock gates and macros are not judged by this part.
The existing classes cover the first two. A register without reset is listed
as such and is not used until it is written again, and a gate that the source
reaches is judged by its own enable.

Two entries per lane flush take the Specification's argument for a stale
``fifo_valid`` (section Resets):

* the stall counter and the registers that its timeout sets
  (``stall_count``, ``input_state``, ``abort_event``, ``packet_aborted``,
  ``packet_closed``, ``asm_error``, ``asm_last``, 27 bits);
* the reader's ``wake_seen``.

The release 1.6 netlist was made by ``make synth THREADS=2`` on commit
b2097cb (83,515 cells), the release 1.5 netlist by the same command in a
copy of commit 31c927e (83,074 cells). The check ran on commit 2a5757f::

  make reset_crossings CHECK_NETLIST=build/synth/amaryllis_arb.v CHECK_STAGE=synth
  make reset_crossings CHECK_NETLIST=<31c927e netlist> CHECK_STAGE=r15

Release 1.5 is the bad input. Its lane flush reaches the register block
through the two level flops of the overflow receiver, and the check names
``overflow_seen`` and ``wake_seen`` of ``u_registers`` for every lane, exit
1::

  g_lane[0].u_rx.u_fifo.u_write_reset_core.stage2  core_clk   25  FAULT (2 combined, 1 synchronizer, 28 combined, accepted)
  reset_crossings: FAULT g_lane[0].u_rx.u_fifo.u_write_reset_core.stage2 (output of
  g_lane[0].u_rx.u_fifo.u_write_reset_core) in core_clk: registers that another source
  resets follow two or more registers that it resets (2 bits):
    u_registers.overflow_seen from g_lane[0].u_rx.u_fifo.u_overflow.dst_level_seen,
      g_lane[0].u_rx.u_fifo.u_overflow.u_sync.stage2
    u_registers.wake_seen from g_lane[0].u_rx.u_fifo.u_overflow.dst_level_seen,
      g_lane[0].u_rx.u_fifo.u_overflow.u_sync.stage2
  reset_crossings: FAULT accepted entry u_core_reset_mgmt.stage2 in mgmt_clk matches no source
  reset_crossings: FAIL 34 sources, 34 rows, 5 faults, 36 s

The entry for ``mgmt_ack`` names a source that release 1.5 does not have, so
it adds the fifth fault. In release 1.6 both registers follow the registered
``dst_event`` alone, and the check passes, exit 0::

  g_lane[0].u_rx.u_fifo.u_write_reset_core.stage2  core_clk   26  accepted by argument, not proved (1 synchronizer, 28 combined, accepted)
  u_core_reset.stage2                              core_clk   4583  reset by it (4 synchronizers, 1128 without reset)
  reset_crossings: PASS 36 sources, 36 rows, 0 faults, 49 s

The accepted list of commit 62bd72a, whose wake entry also named the
control gate and ``u_core_gate``, makes the check fail on release 1.6 with 8
faults (the script run directly with ``--accepted`` on a copy of that list).
Per lane the entry names two gates that the check no longer finds, and
``wake_seen`` is then left open.

Before this change the part judged every register and gate that the source
does not reset, with or without a reset of its own. At commit 82f8e8e it failed
release 1.6 with 14 faults, none of them a register that another source
resets:

=============================================  ======  ==============================================
Source                                         Faults  Registers and gates listed
=============================================  ======  ==============================================
lane flush (``u_write_reset_core``)            4       ``beat`` (72 bits, no reset), loaded from the
                                                       split ``read_bin``, and its gate
                                                       ``u_beat_gate``
lane write-side reset and core reset in the    8       the 16 FIFO entry gates ``g_entry[N].u_gate``
lane clock                                             of the lane
core reset                                     1       53 clock gates and 7,234 bits without reset
                                                       (6,370 in the store, the readers' ``beat`` and
                                                       ``flush_seen``, the tracker's pipeline,
                                                       ``u_registers.access_rdata``)
management reset                               1       ``u_reg_port.access_addr``, ``access_wdata``
                                                       and ``access_we`` (45 bits, no reset)
=============================================  ======  ==============================================

=========================  =============================  ============================
Netlist                    check at 82f8e8e               check at 2a5757f
=========================  =============================  ============================
release 1.5, 31c927e       FAIL, 15 faults, 37 s          FAIL, 5 faults, 36 s
release 1.6, b2097cb       FAIL, 14 faults, 51 s          PASS, 0 faults, 49 s
lane flush row, lane 0,    73 combined open, 30 accepted  28 combined, accepted
release 1.6
=========================  =============================  ============================

The run time is unchanged because every register that a source resets is
still traced. The core reset alone resets about 3,400 registers.

Not checked for this part:

* The evaluation is exact per cell but not across reconvergent paths, so a
  listed register may not really be able to follow two of the registers. No
  listed register was confirmed in simulation.
* A clock gate whose enable follows two split registers can pass or withhold
  one edge for the registers behind it. Such gates are not judged here, and
  the 53 unit gates, the FIFO entry gates and the beat gates found by the
  broader scope were not examined further.
* Registers without reset that follow a split, such as the readers' ``beat``
  loaded from the split read address, rest on the argument that they are not
  used before they are written again.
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
