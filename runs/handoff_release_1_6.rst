Hand-off views of release 1.6
=============================

Release 1.6 is a new layout from synthesis, so the figures that the
integration notes give for the chip were measured again on run 34's layout
(final DEF SHA-256 11e737b1...) and its hand-off folder, whose ``MANIFEST``
names commit 46dd690 with local changes. Release 1.5's figures come from the
final layout of run 31 (DEF bed1f9c0...) and its hand-off folder.

What was run
------------

We ran the steps of ``make handoff-check`` and ``make lane-report`` one by
one through the router's Tcl with one thread, on run 34's final DEF, SPEF and
hand-off folder, with the scripts and constraints of commit 8665dd8 (the same
as 46dd690 in ``signoff/``, ``constraints/`` and ``flow/``) and the output in
a scratch folder. Make itself was not run, because this worktree's build
folder holds no layout. The block timing script ran once more on run 31's
final layout for the release 1.5 column.

The rest was read from the files:

* pin positions from the ``PINS`` section of both final DEFs,
* pins and timing groups of both corners' Liberty models, by pin, related pin
  and timing type,
* both LEFs compared without their ``RECT`` lines,
* chain lengths from the own check ``scan_shift`` on run 34's final netlist,
* the masked registers of the Scan section and the spare cells, counted by
  instance name in run 34's netlist and DEF.

The checks passed::

    handoff_lef: 564 signal pins, 2 supply pins
    FIGURE handoff_decoder_pins_um 146 65.39 182.22
    handoff_lef: pass
    handoff_gds: 272 cells, empty: fakeram7_2048x39 fakeram7_256x32 fakeram7_64x256 fakeram_256x128
    handoff_compare: pass, 60 figures within 3.0 ps
    lane_clock_table: pass
    scan_shift: 16 chains traced, 21576 flops, longest 1501

The models read the clock arrivals within 0.3 ps of the block's own timing,
and the input slacks within 1.2 ps. At the outputs they read less by the
clock path credit (25.5 ps for ``dec_*`` and 45.2 ps for ``mgmt_*`` at SS).

Release 1.5 against release 1.6
-------------------------------

Timing figures are the block's own timing at SS unless marked FF.

==========================================  ====================  ====================
Figure                                      Release 1.5 (run 31)  Release 1.6 (run 34)
==========================================  ====================  ====================
``dec_*`` pins, y (um)                      1.93 to 182.22        65.39 to 182.22
``mgmt_*`` pins, x (um)                     38.12 to 75.85        53.96 to 78.83
``scan_clk``, ``scan_en``, x (um)           15.18, 20.65          8.27, 11.44
pins moved, of 566                                                231
``core_clk`` earliest / latest (ps)         245.2 / 334.8         243.5 / 333.4
lane clocks, latest (ps)                    246.8 to 265.9        235.1 to 252.5
``mgmt_clk`` earliest / latest (ps)         283.8 / 336.3         278.3 / 329.1
``dec_ready`` setup slack (ps)              88.7                  30.2
worst setup slack (ps)                      36.1                  30.2
worst hold slack, FF (ps)                   12.7                  11.8
Liberty pins / timing groups                566 / 1,064           566 / 1,064
flops on scan chains                        21,558                21,576
spare clusters / cells                      28 / 364              29 / 377
==========================================  ====================  ====================

The lane pins, ``core_clk``, ``core_rst_n``, ``scan_mode``, the other scan
pins and the supply straps kept their places. The LEFs differ only in the
rectangles of the moved pins. Both models have the same pins and the same
arcs, 1,052 of them plus a pulse width and a period check on each of the six
clocks.

``dec_ready`` is now the worst setup path of the block in this timing. Run
31's sign-off read 48.3 ps of setup against 36.1 ps here, so the router's
timer reads this block lower than sign-off does.

Not checked
-----------

* Sign-off's timing of run 34 was still running, so the figures above are
  the router's timer only.
* Run 35 rebuilds the layout from a clean clone. If its final DEF differs from
  run 34's, these figures must be measured again.
* The masked register list was checked by name and count. Its completeness
  rests on reading release 1.6's RTL changes, which add only a reset
  synchronizer (``u_core_reset_mgmt``, not a scan flop) across domains, and no
  check traces the capture paths of the netlist.
* The reach of the spare cells and the power and IR figures of the
  integration notes were not measured again.
