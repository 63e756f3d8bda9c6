Resets run on the final netlist
===============================

Sign-off's gate simulation of the resets run failed on run 10's final
netlist from all four starts, with ``dec_valid`` high while ``core_rst_n``
was low during the run's random start. It passed on the RTL and on the
synthesis netlist. We rebuilt the failing simulation from sign-off's own
command lines for run 10 in a scratch folder, with the same netlist,
models and bench, and the seed-1 start gave the same errors::

  3040 ERROR resets: dec_valid not low during core reset
  ...
  45376 ERROR resets: dec_valid not low during core reset
  BENCH FAIL 32 errors

Cause
-----

A probe printed, at every edge of the core clock root, the reset
synchronizer's output, ``scan_mode``, ``scan_en``, the enable and output
of the packer's word gate, and the functional and scan inputs of the flop
behind ``dec_valid`` (``u_store.u_packer.out_word``, its valid bit).

=========  =========  =======  ===========  ==========  =========  =========
Time (ns)  scan_mode  scan_en  Core reset   Gate open   D (reset)  Scan in
=========  =========  =======  ===========  ==========  =========  =========
1.864      0          1        asserted     yes         0          1
3.040      0          1        asserted     yes         0          0
26.700     1          1        released     by scan_en  0          1
27.736     1          1        released     yes         1          0
=========  =========  =======  ===========  ==========  =========  =========

The gate is open through the whole reset, because its enable holds
``!rst_n``. The flop loads its scan input whenever ``scan_en`` was high at
the edge, so ``dec_valid`` follows the chain bit ahead of it (high at 3.04
ns). Flops take their reset synchronously, in the logic ahead of the D pin,
and the scan multiplexer that the layout puts in front of that pin bypasses
the reset while ``scan_en`` is high. In ``scan_mode`` the core is held out
of reset by design, and the shift at 26.7 ns loads a 1 that the word
control then holds. The RTL and the synthesis netlist have no scan
multiplexers, so there ``scan_en`` only opens the clock gates and the
reset still acts.

The bench drives ``scan_en`` at random through the whole random start,
including while ``scan_mode`` is low, which the chip never does: the
``func`` mode holds ``scan_en`` at 0. Sign-off holds only the inputs that
the netlist alone has, so it passes the bench's ``scan_en`` through.

Clock gates and reset
---------------------

Every ``arb_clock_gate`` in the RTL was read. Each gate whose clock reaches
a register with a reset has ``!rst_n`` of that register's own reset in its
enable (the unit gates of the slot manager, buffer writer and free list,
the engine and reader gates of the store, the lane readers' control gate,
the packer's word gate, the register block's access, event and counter
gates, the heap's two gates and the tracker's stage 1 and stage 3 gates).
The other gates clock storage without a reset (FIFO entries, packer slots,
carry and output data, reader data registers, the tracker's stage 2, the
slot manager's early table, chain links and cache, and the SRAM clocks).
The reset synchronizers clear asynchronously and stay out of the chains,
and a domain is back in reset as soon as ``scan_mode`` falls, because
their second stage stays cleared while the reset input is low. No RTL
change was needed.

Runs
----

Each run is the resets run (``+test=resets +seed=10``), with the bench
changed only in a scratch copy. The netlist runs start from the seed-1
random state.

====================================================  ===========  ==================
Bench                                                 RTL          Run 10 final
====================================================  ===========  ==================
As committed                                          pass         fail, 32 errors
``scan_en`` held at 0 through the random start        pass (4)     pass
``scan_en`` random only while ``scan_mode`` is high   pass (4)     fail, in scan_mode
The same, reset checks restarted while in scan_mode   pass (4)     not run
====================================================  ===========  ==================

(4) is the default start and three random starts. The third bench still
fails on the netlist because the shift sets ``dec_valid`` and ``mgmt_ack``
while their domains are held out of reset, which the two reset checks do
not expect. The last one counts a reset's cycles only while ``scan_mode``
is low. With only the ``dec_valid`` check restarted, the netlist run still
failed on ``mgmt_ack`` (4 errors), and the run with both checks restarted
was built but not run. The synthesis netlist and the other starts of the
netlist were not rerun with any changed bench.

Scan window in the bench (release 1.2)
--------------------------------------

The resets run failed again on the final netlists of runs 16 and 19, from
the random starts, with ``mgmt_rdata`` nonzero after a management reset and
before any access (design review T1). The bench judged the management port
whenever ``scan_mode`` was high, and its random start holds ``scan_mode``
high from 13 to 58.5 ns, where the management chain shifts bits into the
flops behind ``mgmt_rdata``. Commit e46411f makes every port check skip any
window with ``scan_mode`` high, except the resets run's capture case, and
restart with the reset settle count when it falls. ``mgmt_rdata`` must again
read 0 only after the next management reset (interface document, section
Scan mode).

We ran sign-off's gate simulation on that commit against run 19's synthesis
and final netlists, in a clone whose run list held only these runs::

  signoff run signoff/amaryllis_arb.toml --only gatesim -j 4 --out .../gs/out

=========================  =================  =================
Run                        Synthesis netlist  Final netlist
=========================  =================  =================
resets, seed 10            pass (4 starts)    pass (4 starts)
resets, seed 1             pass (4 starts)    pass (4 starts)
resets, seed 2             pass (4 starts)    pass (4 starts)
resets, seed 3             pass (4 starts)    pass (4 starts)
resets, seed 13            pass (4 starts)    pass (4 starts)
registers, seed 9          pass (4 starts)    pass (4 starts)
=========================  =================  =================

The four starts are sign-off's three random starts and all ones. The only
failing item was the pending row of the seed 10 run, which sign-off asks to
remove once nothing fails under it, and it is removed. The corrected check
still fails on a bad input: an RTL copy whose ``mgmt_rdata`` keeps its value
through a management reset fails the resets run with ``mgmt_rdata is
00000100 after a mgmt reset, before any access``, and that copy is now the
fault ``mgmt_rdata_reset`` of the sign-off configuration
(``runs/faults.rst``).
