Hand-off views of release 1.7
=============================

Release 1.7 is a new layout from synthesis, so the figures that the
integration notes give for the chip were taken again from run 38, the release
run of commit 8b27888 (final DEF SHA-256 7e2eb31f..., the same as run 37's).
Its hand-off folder's ``MANIFEST`` names commit 8b27888. Release 1.6's
figures come from run 35's layout (final DEF 11e737b1..., the same as run
34's) and its hand-off folder.

What was read and run
---------------------

Most figures were read from run 38's build and release log, without running
the flow again:

* clock arrivals, port slacks and clock path credits from the hand-off check
  (``make handoff-check``), and the port budgets at the pins from the
  constraints that it wrote for the parent,
* lane slacks and capture flop arrivals from the lane report and the own
  check ``lane_clock_table``,
* chain lengths and inversions from the own check ``scan_shift``,
* power and IR drop from sign-off's power and IR checks, and the power of
  each SRAM from the instance power that the IR check was fed,
* sign-off slacks from its report.

Short scratch scripts compared the two releases: the ``PINS`` sections of
both final DEFs, both LEFs pin by pin and without their ``RECT`` lines, and
both corners' Liberty models by pin, related pin and timing type. Each
reported one difference on a copy with one pin or timing type altered by
hand, and none on a file compared with itself. The masked registers of the
Scan section and the spare cells were counted by instance name in both
netlists and DEFs.

The script of ``make spare-reach`` (``flow/spare_reach.py``) was run on
both final DEFs, because this worktree's build folder holds no layout::

    spare_reach: 28 clusters, 364 spare cells, 97909 other cells
    spare_reach: distance to the nearest cluster, max 50.5 um, 99% within 42.1 um, 90% within 34.6 um, 3 cells beyond 50 um

Run 35's layout gave 29 clusters, a maximum of 50.1 um and one cell beyond
50 um. The placement log of run 38 gives the missing grid cluster::

    spares: grid_1_2 dropped, within half a pitch of wake

Release 1.6 against release 1.7
-------------------------------

Timing figures are the block's own timing at SS unless marked FF.

==========================================  ========================  ====================
Figure                                      Release 1.6 (run 35)      Release 1.7 (run 38)
==========================================  ========================  ====================
``dec_*`` pins, y (um)                      65.39 to 182.22           1.84 to 182.22
``mgmt_*`` pins, x (um)                     53.96 to 78.83            51.37 to 78.92
``scan_clk``, ``scan_en``, x (um)           8.27, 11.44               20.65, 20.56
pins moved, of 566                                                    234
``core_clk`` earliest / latest (ps)         243.5 / 333.4             248.0 / 327.2
lane clocks, latest (ps)                    235.1 to 252.5            240.6 to 252.9
``mgmt_clk`` earliest / latest (ps)         278.3 / 329.1             282.0 / 333.8
``dec_ready`` setup slack (ps)              30.2                      53.0
worst setup slack (ps)                      30.2                      22.5
worst hold slack, FF (ps)                   11.8                      12.0
Liberty signal pins / arcs                  564 / 1,052               564 / 1,052
flops on scan chains                        21,576                    21,666
masked flops                                411                       411
spare clusters / cells                      29 / 377                  28 / 364
SRAM / block power (mW)                     16.88 / 23.40 (run 10)    14.86 / 20.54
static IR drop ``VDD`` / ``VSS``            1.60% / 1.68% (run 10)    1.33% / 1.48%
==========================================  ========================  ====================

The outline, the obstructions, the supply straps and every pin's side and
layer are unchanged. Both models have the same pins and arcs, each between
the same pins, plus a pulse width and a period check on each of the six
clocks. ``dec_ready`` is no longer the block's worst setup path. Sign-off's
worst, +25.8 ps, runs from the window RAM into the tracker.

Not checked
-----------

* The hand-off check and the lane report were not run again. Their figures
  are those of run 38's own logs.
* Sign-off's timing reads the decoder output slacks 18 to 28 ps higher than
  the router's timer on the same layout. The cause was not looked into.
* The masked register list was checked by name and count. Its completeness
  rests on release 1.7's RTL changes, which lie in the store alone, and no
  check traces the capture paths of the netlist.
* DRC still covers 99 of the die's 494 windows.
