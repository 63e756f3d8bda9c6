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
