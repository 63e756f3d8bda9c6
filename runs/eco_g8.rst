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

=====  ===========  ==========  =========  ======================  =========================
Lane   Flush pins   Flush pins  Stages     Chain: after the flop   Valid gate
       kept (FIFO)  moved       apart
=====  ===========  ==========  =========  ======================  =========================
0      22           15          1.8 um     lane 0's write-pointer   spare cells of reader0,
                                           synchronizer, bit 4      13.3 um from the flop
1      18           14          0.9 um     lane 1's write-pointer   new cells (reader1 lies
                                           synchronizer, bit 1      46.4 um away)
2      21           12          0.6 um     lane 2's overflow edge   new cells (reader2 lies
                                           flop                     34.8 um away)
3      17           15          1.2 um     lane 2's write-pointer   spare cells of reader3,
                                           synchronizer, bit 2      5.1 um from the flop
=====  ===========  ==========  =========  ======================  =========================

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

A first version of the change list, without the reset gates below, gave a
layout that sign-off's ``equiv`` failed: 44 registers' next states differed
from the resynthesized patched RTL (``frame_seen``, ``frames_lost_valid``,
``input_state[1]`` and ``orphan_event`` in every lane, ``frame_last`` and
``frames_lost`` in lane 3, and bits of ``read_bin`` and ``read_gray`` in
every lane), and ``rtl`` listed the same 44. Release 1.4's synthesis had let
the raw flush, which is high whenever the core is in reset, stand in for those
registers' reset, and had given the FIFO's read pointer its reset through
gates that it shares with ``fifo_read``. With the synchronized flush on those
pins neither holds. The change list now gates the next state of all 20 such
registers of each lane with the core reset (reader) or the raw flush (read
pointer), 80 AND2 gates in all. Before that, a second stage that held the
complement of ``flush_sync`` (the scan flop has only QN) had left the pairing
of the two synchronizers open; an inverter between the stages mended it.

With the gates (final DEF SHA-256 bed1f9c0..., the same in the working build
and in the release run's clean build of commit 59cd021) the stage added 112
logic cells and 9 one-site fillers,
removed 404 fillers, and routed 238 nets again; detailed routing ended with
no violation, and the timing ECO stage found nothing to fix (setup +36.1 ps
at SS, hold +12.7 ps at FF on its own extraction).

Frozen check
------------

Sign-off's ``frozen`` check compares the final layout with release 1.4's
layout as the flow rebuilds it (``[frozen]`` in
``signoff/amaryllis_arb.toml``): ports, placement (no start cell moved or
removed), pin shapes, pin order and outline kept, and V7, M8, V8 and M9
unchanged, as 1.4 froze them. The placement item passes fillers by, so the
404 covered fillers need no exception; a first configuration that listed the
140 of the first layout failed for naming changes that the check does not
count. Figures of the partial run on the layout of commit 34ad965
(``--only equiv,rtl,frozen``):

===================  =====
Figure               G8
===================  =====
cells_added          112
cells_removed        0
cells_resized        0
cells_moved          0
nets_rerouted        244
===================  =====

``equiv`` (against the synthesis of the patched RTL, 21,594 registers) and
``rtl`` passed in the same run.

New paths
---------

The new paths (``tests/eco/g8_paths.tcl``, one corner a session on the
final layout of commit 34ad965 with its extracted parasitics; the worst of
the four lanes, with that lane in parentheses):

=================================================  ============  ============
Path                                               Setup, SS     Hold, FF
=================================================  ============  ============
into the first stage's D                           +739.2 (0)    +67.0 (1)
first stage to second stage                        +988.5 (1)    +28.5 (2)
second stage through the inverter (true copy)      +219.7 (2)    +68.5 (0)
second stage through the buffer (inverted copy)    +235.2 (3)    +48.3 (0)
through the valid gate into ``beat_valid``         +233.0 (3)    +52.2 (1)
=================================================  ============  ============
