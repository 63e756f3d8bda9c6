Register port, verdict, overflow and assertion faults
=====================================================

Release 1.5's RTL had four faults that show at the ports or in simulation.
Each was reproduced in a scratch bench outside the repository, built from the
main testbench, on release 1.5's RTL (commit 31c927e) and on the mended RTL
(commit 8528f2b). The testbench's own cases for them and the mended reference
model are separate changes (bench commit fc7f052). Those cases were also run
on the mended RTL, section Bench, synthesis and checks.

Register access across a core reset
-----------------------------------

**Cause.** The management side's acknowledge synchronizer ``u_ack_sync`` had
only the management reset. An acknowledge that the core raised shortly before
a core reset, even for one core cycle, still reached ``mgmt_ack``, while the
core reset undid the access and did not carry it out again. A write was lost
and a read returned the state from before the reset.

**Fix** (commit 0201b92). The core reset, held until the store is ready, reaches
the management side through ``u_core_reset_mgmt``. It resets ``u_ack_sync``
and ``access_req``, so the request rises again once the core is ready, and it
blocks the set term of ``mgmt_ack`` directly, because an acknowledge already
past the synchronizer would otherwise reach the pin one edge after the reset.
``mgmt_ack`` is the second entry of the reset crossing check's accepted list.

**Run.** The master raises ``mgmt_req`` for a write of ``TIMEOUT`` =
0x40000 + d or a read of ``CH_BASE[5]`` on a synchronized channel, and
``core_rst_n`` falls d/2 core cycles later and is held for 16 core cycles and
1 ps, or for 100 ns. With d from 0 to 47 every access overlaps the reset.
With d from 48 to 95, 108 of the 192 accesses are acknowledged before the
reset, and those must leave ``TIMEOUT`` at 4096 and the read at the old
base::

  31c927e, d 0-47:  192 accesses, 192 acknowledged after the reset, 57 of them before the store was ready (51 in reset), 28 writes lost, 29 stale reads
  31c927e, d 48-95: 192 accesses, 84 acknowledged after the reset, 84 of them before the store was ready (84 in reset), 42 writes lost, 42 stale reads
  8528f2b, d 0-47:  192 accesses, 192 acknowledged after the reset, 0 of them before the store was ready (0 in reset), 0 writes lost, 0 stale reads
  8528f2b, d 48-95: 192 accesses, 84 acknowledged after the reset, 0 of them before the store was ready (0 in reset), 0 writes lost, 0 stale reads

Verdict rule 9 near 2^31
------------------------

**Cause.** ``s2_wholly_below`` in the tracker took bit 31 of the end offset
alone, so a positive offset whose 32-bit end wraps counted as a duplicate.

**Fix** (commit 7c0486a). Rule 7 also needs a negative offset. Rules 8 and 9
and the unmark path already tested the sign of the offset.

**Run.** Eleven headers on a synchronized channel, each read back through all
eleven verdict counters. Four of them failed on 31c927e (offsets 0x7FFFFF80
with n = 200, 0x7FFFFFFF with n = 1 and 224, 0x7FFFFF20 with n = 224, each
counted in ``CNT_DUPLICATE`` instead of ``CNT_BEYOND``). The others (offset
224 with n = 1, 0x80000000, 0x80000001, 0xFFFFFF20 and 0xFFFFFFFF) passed on
both commits::

  31c927e: 11 cases, 8 wrong counter moves
  8528f2b: 11 cases, 0 wrong counter moves

Overflow counted at a lane reset
--------------------------------

**Cause.** The lane flush rises asynchronously to the core clock. The overflow
toggle receiver's ``u_sync.stage2`` and ``dst_level_seen`` could take it at
different edges, and after an odd number of overflow runs their difference
read as an event for one cycle. ``overflow_seen``, which only the core reset
clears, took it and ``CNT_OVERFLOW`` counted one more.

**Fix** (commit c0956f0). ``dst_event`` is a flop that the flush resets with the
two level flops. The Specification's rule on reset crossings now covers the
outputs of split registers.

**Run.** Lane 1 overflows in a burst of 2-beat packets on all lanes. Then, in
each of 8 rounds (16 on the mended RTL, with ``dst_event``), one more overflow
run is made where the count since the lane's reset is even, the lane reset
falls just after a core falling edge, and the chosen subset of the receiver's
flops is given, right after the first edge, the value that it would have
taken without the flush::

  31c927e: 8 late sets, 4 counted a run that never happened
  8528f2b: 16 late sets, 0 counted a run that never happened

The four failing sets on 31c927e are those in which exactly one of
``stage2`` and ``dst_level_seen`` is late.

Assertions in scan shift
------------------------

**Cause.** Every assertion was enabled by its synchronized reset, which the
reset synchronizers hold high in scan mode.

**Fix** (commit 8528f2b). ``check_enable`` at the top is high only outside scan
mode once the core has been reset after it, and every assertion takes it
beside its reset. Synthesis of 8528f2b keeps none of it.

**Run.** After traffic, ``scan_mode`` and ``scan_en`` rise with the lane clocks
stopped and ``scan_clk`` at 100 MHz, for 4,000 cycles of random ``scan_in``.
The RTL has no chains, so at each scan cycle random values are also put into
``free_map``, the tracker's ``s3_valid``, ``s3_kind`` and ``s3_lane`` and lane
0's ``pending``, as the chains would. Then every domain is reset and traffic
is checked again. On 31c927e the simulation fails in the window on the free
list's ``block freed twice``, the heap's ``heap arrivals overflow`` and the
tracker's one verdict per grant, again and again. On 8528f2b no assertion
fires, ``check_enable`` is 0 in the window and after it until the reset and 1
after the reset, and the traffic after the reset passes the scoreboard.

Bench, synthesis and checks
---------------------------

The twelve runs of ``design.json`` in the simulator at two threads pass on both
commits. Nine print the same figures. Three differ, all from commit 0201b92,
whose register port raises a request after a core reset only once the
management side sees the store ready:

==============  ===================  ===================
Run             31c927e              8528f2b
==============  ===================  ===================
aborts          83,987 cycles        83,970 cycles
release         61,869 cycles        61,886 cycles
resets          103,990 cycles,      104,840 cycles,
                7,655 words          7,654 words
==============  ===================  ===================

The bench of commit fc7f052, with the cases for these faults, was run the same
way on the RTL of 8528f2b, together with its split bench (as the own check
``flush_split`` runs it, seed 15). All twelve runs pass, and the cases print
``CNT_BEYOND +3, CNT_DUPLICATE +1``, ``48 accesses, 0 acknowledged before the
store was ready, 0 writes lost, 0 reads of the old base``, ``4000 shift
cycles from power-up and 4000 after traffic`` and ``12 lane resets after an
odd number of overflow runs, 0 failed``. That split model makes one of the two
level flops late, and not ``dst_event``. The scratch runs above also made
``dst_event`` late.

Sign-off's bench on 8528f2b, with a copy of ``signoff/amaryllis_arb.toml``
outside the repository whose ``design`` is ``design.json``
(``--only design,bench -j 2``), gave ``PASS design 14 of 14`` and
``PASS bench 21 of 21``, with ``bench_intake_gbps=100`` and
``bench_latency_cycles=9``.

``make synth THREADS=2`` (on 31c927e the same synthesis script on its own
sources) and ``make reset_crossings CHECK_STAGE=synth``:

=========================================  ==============================  ==============================
Figure                                     31c927e                         8528f2b
=========================================  ==============================  ==============================
Cells after synthesis                      83,074                          82,651
``reset_crossings``                        PASS, 34 sources                PASS, 36 sources
Core reset consumers                       4,565                           4,569
Lane flush consumers, each lane            25                              26
=========================================  ==============================  ==============================

Before its accepted entry, the check failed on the mended RTL with
``FAULT u_core_reset_mgmt.stage2 (output of u_core_reset_mgmt) in mgmt_clk:
1 of 4 registers and gates take it and are not reset by it:
u_reg_port.mgmt_ack``. It passes on 31c927e, because its rule does not
cover the overflow receiver's split. The synthesis lint reports nothing on
either commit. On the RTL of 8528f2b the reset check that starts from unknown
registers passed (``6400 core and 747 management samples, 0 unknown``, and
seeds 2 to 4), as did ``flush_split`` (372 passes, 0 failed) and the RTL half
of ``lane_reset_gate``, each run on ``rtl/`` directly.

Not checked
-----------

* No layout, equivalence, gate-level simulation, coverage or mutant draw was
  run on the mended RTL, and none of the netlist halves of the own checks.
* The own check ``reset_crossings`` does not test the rule on the outputs of
  split registers. A scratch extension that lists, for each reset source,
  the registers with a reset of their own that read two or more registers
  the source resets through logic it leaves unknown, flagged
  ``u_registers.overflow_seen`` and ``u_registers.wake_seen`` of every lane
  on 31c927e and not on 8528f2b. On both it also listed the lane readers'
  registers behind ``fifo_valid`` (``beat_valid``, ``stall_count``,
  ``input_state``, ``packet_aborted``, ``packet_closed``, ``abort_event``,
  ``asm_error``, ``asm_last``, ``wake_seen``), which the Specification
  accepts by argument.
* The scratch benches are not committed.
