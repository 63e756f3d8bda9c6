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
the last one. The idle power script on it is recorded below where it
finished.
