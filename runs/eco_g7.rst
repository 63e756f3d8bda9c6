Metal-only ECO G7
=================

Release 1.4 fixes design review G7, a lane held in reset that kept the core
clock's activity gate open, as a metal-only ECO on release 1.3's routed
layout. The RTL change is ``eco/g7_lane_reset_wake.patch``, the change list
``eco/g7_lane_reset_wake.tcl`` and the plan ``eco/g7_lane_reset_wake.rst``.
The flow rebuilds the base from the frozen RTL (``make base``), checks its
final DEF against ``runs/eco_base.sha256`` and applies the change list in the
metal-only ECO stage (``flow/eco_metal.tcl``, ``make final``). The figures
below come from run 27: that stage on the base rebuilt by run 25 (whose DEF
equals the recorded one, SHA-256 1db547a6...), at four and at eight threads
with the same DEF (SHA-256 89a2313f...), and partial sign-off runs of the
result (``--only frozen,equiv,rtl,structure,crossings`` and ``--only
size,placement,routing,power,slack,bench,clocks,electrical --record``), with
the own checks.

Change list
-----------

Per lane, six cells of the lane reader's spare cluster, 24 in all:

=========================  ========  ==============================================
Spare cell                 Cell      Connections
=========================  ========  ==============================================
``spare_readerN_inv_1``    INVx1     inverted flush at the control gate's pin in,
                                     ``lane_flush`` out
``spare_readerN_nand2_0``  NAND2x1   QN of ``frame_seen`` and of ``beat_valid``
``spare_readerN_nor2_0``   NOR2x1    the NAND2 and the inverted flush, to the flop
``spare_readerN_flop``     SDFHx1    ``flush_seen``, on ``frame_seen``'s clock
                                     leaf, on the scan chain behind it
``spare_readerN_xor2``     XOR2x1    ``!flush_change`` to the control gate's pin
``spare_readerN_buffer``   BUFx8     ``!flush_change`` to the activity gate's pin
=========================  ========  ==============================================

The stage found every pin by query, made 84 connections (60 of them after
cutting a pin from its old net), destroyed the
wires of the 46 nets that it touched and routed them again. Detailed routing
ended with no violation in four passes, and the router's own DRC and antenna
checks found nothing.

Frozen check
------------

Sign-off's ``frozen`` check compares the ECO layout with the rebuilt base
(``[frozen]`` in ``signoff/amaryllis_arb.toml``): ports, base layers (the
same cells in the same places, fill included), pin shapes, pin order and
outline kept, and V7, M8, V8 and M9 unchanged. M1 to M7 carry the grid's
rails and lower straps together with signal wiring, which a metal-only change
must move, so they are not frozen.

===================  =====
Figure               ECO
===================  =====
cells_added          0
cells_removed        0
cells_resized        0
cells_moved          0
nets_rerouted        47
===================  =====

``equiv`` (against the synthesis of the patched RTL), ``rtl``, ``structure``
and ``crossings`` passed in the same run.

Slack
-----

Sign-off's worst slack in picoseconds, before (run 25, release 1.3's layout)
and after (run 27):

=====================  =======  =======  ======
Check, mode, corner     Run 25   Run 27   Change
=====================  =======  =======  ======
setup, func, SS           48.8     48.2    -0.6
setup, func, FF          309.2    309.8    +0.6
hold, func, SS            35.6     35.6     0.0
hold, func, FF            12.8     12.3    -0.5
output hold, func, FF     58.6     58.0    -0.6
removal, shift, SS        78.4     77.5    -0.9
hold, shift, SS           33.8     34.0    +0.2
removal, shift, FF        31.6     31.0    -0.6
hold, shift, FF           12.8     12.3    -0.5
=====================  =======  =======  ======

The worst paths are those of release 1.3; the ECO moved each figure by less
than a picosecond. The ECO stage's own reading of the extracted layout gave
setup +36.1 ps before and after, and hold 13.4 ps before and 12.6 ps after.
The lane port skew at SS stayed within sign-off's 128 ps: 118.2 ps on lane 0
(run 25: 118.2 ps).

The new paths themselves (``tests/eco/g7_paths.tcl``, one corner a session on
the final layout with its extracted parasitics, run 27):

=========================================  ==============  ==============
Path                                       Setup, SS       Hold, FF
=========================================  ==============  ==============
into each flag's D, worst lane             +634.1 (0)      +42.3 (3)
through each XOR2 to the control gate      +261.4 (1)      +168.6 (3)
through each buffer to the activity gate   +63.0 (0)       +281.2 (3)
=========================================  ==============  ==============

Slack in picoseconds, with the worst lane in brackets. The tightest, lane 0's
flush from the core reset synchronizer to the activity gate's enable, has
63 ps.

Clocks, scan and power
----------------------

Own checks of run 27 on the ECO layout, against release 1.3's layout (run 25,
or the base of run 27 where marked):

===============================================  ===================  ===================
Figure                                           Release 1.3          ECO
===============================================  ===================  ===================
Core insertion / skew at SS                      330.2 / 32.2 ps      334.6 / 36.3 ps
Latest core sink                                 a bank SRAM's clock  lane 0's flag
Lane insertion / skew / spread at SS, worst      117.4 / 4.4 / 43.0   117.4 / 4.4 / 43.0
Scan flops on chains / chain 2 (base, run 27)    21,546 / 1,497       21,550 / 1,501
Unused spare flops off the chains                28                   24
SLVT share of cells                              0.69%                0.69%
Idle ratio / with lane 0 held (base, run 27)     14.07% / 19.38%      14.05% / 14.06%
``lane_reset_gate``, RTL / netlist (base)        fails                passes
===============================================  ===================  ===================

The four flags hang on lane readers' leaf nets and add four sinks to the core
tree. The added pin and wire slowed lane 0's reader leaf, whose sinks now
arrive at up to 334.6 ps (lane 0's flag), against release 1.3's latest sink,
a bank SRAM's clock pin at 330.2 ps. Skew rose by 4.1 ps, within 350 and
80 ps. All four
flags went onto chain 2, which holds the four ``frame_seen`` registers, and
``scan_shift`` shifted all 16 chains end to end.

Idle power with and without a lane held in reset is in
``idle_power_lane_reset.rst``: 19.38% on the base layout with lane 0 held,
14.06% on the ECO layout, and 14.05% without a held lane (release 1.3:
14.07%). The gate bench's lane reset cases on the ECO netlist are in
``lane_reset_gate.rst``.

Not run or not checked
----------------------

* The ECO touched no slew or capacitance limit, and the timing ECO stage was
  not run on it: it stands before the base in the flow.
* Run 27's sign-off runs were partial. Run 28, the release run of commit
  f14c670, rebuilt the same ECO layout (the same DEF) and signed it off as a
  whole: ``SIGNOFF PASS amaryllis_arb: 31 passed; not applicable: antenna,
  rebuilt, levels``, with ``frozen`` judged (the figures above), every slack
  figure of run 27, and every own check passing (``closing.rst``, Run 28).
* The power grid's M1 to M7 are not frozen, because they carry signal
  wiring that the change moves; ``base_layers`` holds the cells and fill, and
  V7 to M9, the grid's own layers, are frozen.
