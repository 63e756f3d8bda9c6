Unit clock gates through CI and the back end
============================================

Commit 10f57f2 put one clock gate on the state registers of each of the
slot manager, buffer writer and free list, after the idle power script had
measured 46% on run 5's layout. We ran ``.ci/run`` on a clean clone of
commit 093a82d with an empty HOME (10 min 51 s, exit 0), then
``make route final`` in a copy of that clone (2 min for the clock trees and
routing on eight threads).

=================================  ===============  ===============
Figure                             Run 6 (placed)   Run 7 (final)
=================================  ===============  ===============
Cells after synthesis              81,821           81,821
Placed instances                   94,320
Worst setup, func, slow            -87.9 ps         +69.2 ps
Total negative setup slack         -815.6 ps        0
Worst hold, func                   not run          +9.6 ps
Equivalence with the RTL           EQUIVALENT
=================================  ===============  ===============

The placed worst path runs from the window RAM's read data through the
tracker's stage-1 compare into ``s2_below`` (about 30 cells), the risk the
design review named (R13). With ideal clocks at placement it misses by 88 ps;
after the clock trees and repair the routed layout meets the period with 69 ps
to spare. Global routing left 2,488 tracks of overflow on eleven nets around
the lane fences, which detailed routing cleared (0 violations).

The whole sign-off run was not repeated on this layout; run 5's record holds
the last one. The own scripts on run 7::

  FIGURE core_insertion_ps 335.2
  FIGURE core_skew_ps 127.3
  core_clock_tree: FAIL skew 127.3 ps over 80 ps
  FIGURE start_utilization_pct 57.72
  floorplan_outline: FAIL utilization 57.72%, not 54.0%
  idle_power_ratio: BENCH FAIL 366 errors (the workload on the final netlist)

The workload fails on the final netlist, as it did on the first final layout,
so the idle-to-load ratio could not be taken and the gates' effect on idle
power is not measured. The cause of the gate-level failure is not found.

Gate-level workload and idle power
----------------------------------

The 366 errors came from the own checks' simulations, not from the netlist.
They ran the bench at the simulator's default resolution of whole
nanoseconds, so every clock was rounded: ``FIGURE cycles 116689`` over
233,378 ns is exactly 2 ns a core cycle, and the lanes ran at 500 MHz
instead of 390.6. Every lane FIFO overflowed (``CNT_OVERFLOW`` 348, 247,
238 and 245) and the RTL failed the same way. With the bench's timescale
(commit b9942af) the workload passes on the RTL, the synthesis netlist and
run 7's final netlist. The 46.0% of the first final layout was taken with
the same rounded clocks and is withdrawn.

On run 7's final layout at the slow corner::

  load  standard cells 8.930 mW   SRAMs 4.770 mW
  idle  standard cells 3.050 mW   SRAMs 3.190 mW
  idle_power_ratio: 34.15% (limit 15%)

==========================================  ===========
Idle power of run 7                         mW
==========================================  ===========
Leakage (SLVT clock buffers 0.377)          0.906
Ungated core clock trunk, 127 buffers       0.873
Flops on free-running clocks                1.005
Lane clock branches                         about 0.20
Clock gate cells                            0.03
==========================================  ===========

The flops that still clock with the feeds idle are mostly the register
block (271 flops, 0.221 mW), the four lane readers (0.252 mW), the lane
receivers with their 73 capture flops each (0.228 mW), the heap (245 flops,
0.178 mW), the output packer and the tracker's synchronized flags. Gating
every core flop and the trunk would still leave about 1.41 mW, so the clock
trees' SLVT buffers must also go.

Sign-off's gate simulation, run in a copy without the resets run, passed
all nine other runs on the synthesis and final netlists from three random
starts and from all ones (72 runs, 50 minutes on two jobs). The scan shift
check stopped at the port buffers that the tree stage puts on the scan
outputs; it follows them since, and all 16 chains of run 7 shift.
