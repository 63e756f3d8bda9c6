Functional ECO G8
=================

Release 1.5 fixes design review G8, the lane flush taken as data by the lane
reader, as a functional ECO on release 1.4's routed layout. The RTL change is
``eco/g8_lane_flush_sync.patch``, the change list
``eco/g8_lane_flush_sync.tcl`` and the plan ``eco/g8_lane_flush_sync.rst``.
The flow rebuilds release 1.3's base from the frozen RTL (``make base``,
checked against ``runs/eco_base.sha256``), applies G7's metal-only change
(``make metal``), checks that layout against ``runs/eco_metal.sha256``
(release 1.4's final DEF, SHA-256 89a2313f...), applies G8's change list in
the functional ECO stage (``flow/eco_functional.tcl``, ``make func``), runs
the timing ECO stage on the result and writes the final layout
(``flow/eco_final.tcl``, ``make final``). The figures below come from the
layout of commit 34ad965, built at eight threads in the working tree, and
from partial sign-off runs of it.

Change list
-----------

Per lane (stage log, ``build/func/eco_functional.log``):

=====  ===========  ==========  =========  =====================  =========================
Lane   Flush pins   Flush pins  Stages     Chain: after the flop  Valid gate
       kept (FIFO)  moved       apart
=====  ===========  ==========  =========  =====================  =========================
0      22           15          1.8 um     lane 0's write-pointer  spare cells of reader0,
                                           synchronizer, bit 4     13.3 um from the flop
1      18           14          0.9 um     lane 1's write-pointer  new cells (reader1 lies
                                           synchronizer, bit 1     46.4 um away)
2      21           12          0.6 um     lane 2's overflow edge  new cells (reader2 lies
                                           flop                    34.8 um away)
3      17           15          1.2 um     lane 2's write-pointer  spare cells of reader3,
                                           synchronizer, bit 2     5.1 um from the flop
=====  ===========  ==========  =========  =====================  =========================

The kept pins are the FIFO's own read-side reset terms (read pointer,
write-pointer and overflow synchronizers), whose logic ends only at FIFO
registers. The moved pins are the reader's uses of the flush, among them the
G7 flag's gate, the XOR of ``flush_change`` and the terms of ``fifo_read``,
which also reach the FIFO's read pointer through ``rd_read``. Lane 3's
synchronizer joins the core chain of the nearest scan flop on the free core
clock, which is one of lane 2's FIFO flops; every core flop shifts on
``scan_clk`` alike.

The stage added 24 logic cells (per lane two SDFHx1 stages, an INVx1 between
them, an INVx2 and a BUFx4f for the moved pins, and for lanes 1 and 2 an
INVx1 and an AOI21x1 for the valid gate) and 9 one-site fillers, removed 148
fillers and nothing else, connected four spare cells (``inv_0`` and ``aoi21``
of clusters reader0 and reader3), and routed 67 nets again. Detailed routing
ended with no violation, and the timing ECO stage found nothing to fix
(setup +36.1 ps at SS, hold +12.0 ps at FF on its own extraction).
