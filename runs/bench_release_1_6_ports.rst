Port fault cases of release 1.6
===============================

Release 1.6 mends four faults that are seen at the ports and that no case of
the testbench caught on release 1.5. We added one case for each in
``tb/arb_tb_port_fault_cases.svh``. Three join runs of the main bench, and
the fourth needs a split model, so it joins the run of the split bench. No
run was added to ``design.json``.

=================  ===========================================  ===============================================
Run                Case                                         Judged by
=================  ===========================================  ===============================================
``errors``         verdicts near 2^31                           ``CNT_BEYOND`` +3 and ``CNT_DUPLICATE`` +1
``registers``      register access across a core reset          acknowledge time, ``TIMEOUT``, ``CH_BASE``
``resets``         scan shift from power-up and after traffic   no RTL assertion in shift, traffic afterwards
``flush_split``    lane reset after an odd number of overflows  ``CNT_OVERFLOW`` unchanged by the reset
=================  ===========================================  ===============================================

Cases
-----

**Verdicts near 2^31.** A channel is synchronized at a random base B, and
lane 0 sends headers at B + 0x7FFFFF80 (n = 200), B + 0x7FFFFFFF (n = 1 and
224) and B + 0x80000000 (n = 224). The first three are beyond the window and
the last is wholly below it. The reference model computed ``offset + n`` in
32 bits, as the tracker does, and so agreed with the fault. It now takes the
offset as signed and the sum without a wrap (Interface, section Verdicts).
Rules 8, 10 and 11 and the model's abort path have no such sum.

**Register access across a core reset.** For each of 48 steps, channel 20 is
synchronized at a random base and ``TIMEOUT`` is written to 0x1234. The
master then writes ``TIMEOUT`` = 0x40000 + step or reads ``CH_BASE[20]`` and
holds ``mgmt_req`` until ``mgmt_ack``. ``core_rst_n`` falls step/2 core
cycles after the request and is held for 16 core cycles and 1 ps or for
100 ns, so each pair of steps covers both half-cycle phases. The store is
ready on the eighth or ninth core edge after the release (Interface, section
Resets), so an acknowledge before the eighth edge fails. After the block is
ready again, the write must read back and the read must have returned 0.

**Scan shift.** Both shifts stop the core, mgmt and lane clocks low, raise
``scan_mode`` and then ``scan_en``, and run ``scan_clk`` at 100 MHz with
``scan_in`` drawn at random for 4,000 cycles. They leave through all resets
at their minimum lengths and then check ``ID``, ``TIMEOUT``, every counter
and traffic on four lanes. The RTL has no chains, so after traffic the
registers keep their functional state through shift and no assertion can see
arbitrary data. We therefore shift once from power-up as well, before any
clock edge of the ``resets`` run, where the registers hold the simulator's
start values while the reset synchronizers hold every domain out of reset.

**Lane reset after overflow runs.** Zero-delay RTL brings the lane flush to
every register at one edge. The split bench binds ``arb_overflow_split`` to
the overflow toggle receiver of each lane FIFO. At the first core edge of the
flush, 50 ps after the edge, it gives one flop the value it would have taken
with the flush low: ``dst_level_seen`` or the second synchronizer stage
(``u_sync.stage2``). This models the split that the Specification allows
(section Resets, Reset crossings) and nothing else. On each lane, bursts of
dropped one-beat packets on all four lanes raise ``CNT_OVERFLOW[L]`` by an
odd number since the lane's last reset. The lane reset then falls alone,
20 ps before a rising core edge, once with no flop late and once with each
flop late.

Results
-------

The main bench runs were made with the simulator in four states, two
threads, on the files of ``design.json`` and ``models/``, with the seeds of
``design.json``. The split bench ran as the own check ``flush_split`` runs
it, with seed 15. The bench is commit 567b0fd. Release 1.5 is the RTL of
commit 31c927e. The mended RTL is that bench merged in a scratch clone with
the four mends, commits 7c0486a (tracker), c0956f0 (overflow receiver),
0201b92 (register port) and 8528f2b (assertions).

On release 1.5:

::

  70548300 ERROR errors: verdicts near 2^31 (base 5ef1ed9f): CNT_BEYOND +0 and CNT_DUPLICATE +4, expected +3 and +1
  63472936 ERROR registers: CH_BASE read, core reset 17.0 core cycles after the request, held 18.817 ns: acknowledged 20.0 ns after core_rst_n fell, 1.2 ns after its release, before the store was ready
  64223224 ERROR registers: TIMEOUT write, core reset 18.0 core cycles after the request, held 100.000 ns: acknowledged 18.8 ns after core_rst_n fell, 81.2 ns before its release, before the store was ready
  64308300 ERROR registers: TIMEOUT write, core reset 18.0 core cycles after the request, held 100.000 ns: TIMEOUT reads 4096 after the acknowledged write of 00040024
  gate access across a core reset: 48 accesses, 14 acknowledged before the store was ready, 6 writes lost, 8 reads of the old base, 0 acknowledged before the reset, 21156 core cycles
  ERROR: rtl/arb_store.sv:476: no free block for an accepted packet
         Time: 6700  Scope: arb_tb.dut.u_store
  ERROR: rtl/arb_lane_reader.sv:629: [ProcAssertFail] immediate assertion failed
  235048300 ERROR flush_split: overflow split, lane 0, dst_level_seen late: CNT_OVERFLOW[0] went from 8 to 9 across the lane reset, after 5 overflow runs
  245768300 ERROR flush_split: overflow split, lane 0, u_sync.stage2 late: CNT_OVERFLOW[0] went from 22 to 23 across the lane reset, after 13 overflow runs
  gate lane reset after overflow runs: 12 lane resets after an odd number of overflow runs, 8 failed, 99864 core cycles

In the ``resets`` run, 132,138 assertion failures came from 12 RTL files
between 6.7 ns and 40,026.7 ns, all inside the shift from power-up, and none
afterwards. The shift after traffic passes on release 1.5. Of the 14 early
acknowledges, 12 came while ``core_rst_n`` was still low. All came from
resets 17 to 23.5 core cycles after the request, because the core raises its
acknowledge about 18 ns after the request and earlier resets fall before it.
The Verilator build of the sign-off bench failed from 16.5 cycles on.

================================  ==========================  ==========================
Case                              Release 1.5 RTL             Mended RTL
================================  ==========================  ==========================
verdicts near 2^31                fails (+0 / +4)             passes (+3 / +1)
access across a core reset        fails (14, 6, 8)            passes (0, 0, 0)
shift from power-up               fails (132,138 failures)    passes (no failure)
shift after traffic               passes                      passes
overflow split, 12 lane resets    fails (8 of 12)             passes (0 of 12)
flush split sweep, 372 passes     0 failed                    0 failed
other nine main bench runs        pass                        pass
================================  ==========================  ==========================

In the sign-off bench (``signoff run COPY --only bench -j 2``, with a copy of
``signoff/amaryllis_arb.toml`` that names ``design.json``), release 1.5 with
this bench failed the ``errors`` and ``registers`` runs and passed the other
ten. On the mended RTL all twelve runs passed (``PASS bench 21 of 21 items
passed``). The new cases add about 1.9 s to the twelve runs: ``errors`` took
1.62 s instead of 1.11 s, ``registers`` 1.40 s instead of 0.80 s and
``resets`` 3.32 s instead of 2.53 s, each against a build of commit 31c927e
at the same load.

Not checked
-----------

* The sign-off bench builds the RTL with Verilator, whose registers start at
  zero, and there the shift from power-up passes on release 1.5. Run on the
  same build with ``+verilator+rand+reset+2`` added, the ``resets`` run stops
  at 7 ns on ``arb_window_tracker.sv:471``, and on the mended RTL it passes.
  No run of ``design.json`` asks for random start values, so sign-off's bench
  check does not catch this fault.
* Coverage, mutants and gate simulation of the new cases on a netlist were
  not run.
* ``make flush_split`` was not run. The runs above used the same sources,
  define and seed directly. ``signoff/own.mk`` now names the new model.
* The overflow split model lets one of the two level flops be late. A flop
  that a mend adds to the receiver, such as a registered event, is not among
  the late flops.
