Hand-off views of release 1.8
=============================

Release 1.8 is a new layout from synthesis, so the figures that the
integration notes give for the chip were taken again, from run 40, the
layout that release run 41 rebuilds. Run 40 is release 1.8's RTL (33ac03c)
through the flow of commit cabe9cf, with the timing ECO's hold aim and six
threshold recovery passes. Its final DEF has SHA-256 707b376c..., and its
hand-off folder's ``MANIFEST`` names commit cabe9cf. Release 1.7's figures
come from run 38's layout (final DEF 7e2eb31f...) and its hand-off folder,
whose ``MANIFEST`` names commit 8b27888.

What was read and run
---------------------

Most figures were read from run 40's build, without running the flow again.
The hand-off check ended ``handoff_compare: pass, 60 figures within 3.0 ps``
and the lane report ``lane_clock_table: pass``. The figures came from:

* clock arrivals, port slacks and clock path credits from the hand-off check
  (``make handoff-check``), and the port budgets at the pins from the
  constraints that it wrote for the parent,
* lane slacks and capture flop arrivals from the lane report,
* chain lengths and inversions from the own check ``scan_shift``,
* power and IR drop from sign-off's power and IR checks, and the power of
  each SRAM from the instance power that the IR check was fed,
* sign-off slacks from the endpoint slacks that its timing wrote for each
  mode and corner,
* the spare reach from ``make spare-reach`` on the final DEF.

The sign-off run on run 40's layout ran the layout and timing checks
alone and ended::

    SIGNOFF PARTIAL amaryllis_arb (not signed off): 21 passed; not applicable: record; not run: lock, design, bench, coverage, mutants, gatesim, frozen, antenna, rebuilt, levels, goals, faults

The own check ``scan_shift`` that followed it ended ``scan_shift: pass, 16
chains`` with 21,614 flops. The other own checks were still running when
these figures were read.

A scratch script traced each scan chain from its scan output through the
scan inputs of its flops to its scan input, counting flops and inverters.
On run 38's netlist it gave the lengths and inversions that ``scan_shift``
had reported for run 38, and on a copy of run 40's netlist with one scan
input moved to another net by hand it counted 21,611 flops. On run 40's
netlist it gives the same lengths and inversions as ``scan_shift``.

Short scratch scripts compared the two releases: the ``PINS`` sections of
both final DEFs, both LEFs pin by pin and without their ``RECT`` lines, and
both corners' Liberty models by pin, related pin and timing type. Each
reported no difference on a file compared with itself, and one difference on
a copy with one pin altered by hand (``dec_ready`` moved by 0.096 um in the
DEF, put on M6 in the LEF, and its hold arc made ``hold_falling`` in each
Liberty model). Between the releases they report::

    def:     pins 566 / 566, only in first 0, only in second 0, differ 237, moved 237
    lef:     pins 566 / 566, only in one 0, differ 237, differ without RECT lines 0, outside the pins same
    slow:    pins 566 / 566 (564 signal), arcs 1064 / 1064
             pins that differ 0, pin and related pin pairs whose arcs differ 0 of 535
    fast:    pins that differ 0, pin and related pin pairs whose arcs differ 0 of 535

The masked registers of the Scan section and the spare cells were counted
by instance name in both netlists and DEFs.

The spare reach, from ``make spare-reach`` on run 40's final DEF::

    spare_reach: 28 clusters, 364 spare cells, 96908 other cells
    spare_reach: distance to the nearest cluster, max 55.6 um, 99% within 42.8 um, 90% within 34.2 um, 105 cells beyond 50 um

The placement log gives the two grid points without a cluster::

    spares: grid_2_1 dropped, within half a pitch of wake
    spares: grid_3_1 dropped, within half a pitch of reader0

Run 38 had dropped ``grid_1_2`` and ``grid_2_2`` instead, near ``wake`` and
``reader3``, and ``grid_3_1`` served the north-west corner. In run 40 that
corner falls to ``reader0``, whose centre lies 16 um east and 9 um south of
the dropped point. Of the 105 cells beyond 50 um, 104 lie along the north
edge between x = 47 and 62 um (hold and rebuffer cells among them) and one
lies 50.2 um from ``grid_3_3``. No limit binds the reach, and the Specification's spare rule
gives a run over 50 um the cluster's ``BUFx8``.

Release 1.7 against release 1.8
-------------------------------

Timing figures are the block's own timing at SS unless marked FF.

================================================  ====================  ====================
Figure                                            Release 1.7 (run 38)  Release 1.8 (run 40)
================================================  ====================  ====================
``dec_*`` pins, y (um)                            1.84 to 182.22        1.55 to 181.36
``mgmt_*`` pins, x (um)                           51.37 to 78.92        58.48 to 75.85
``scan_clk``, ``scan_en``, ``scan_mode``, x (um)  20.65, 20.56, 11.44   11.44, 20.65, 20.56
pins moved, of 566                                                      237
``core_clk`` earliest / latest (ps)               248.0 / 327.2         262.4 / 349.9
lane clocks, latest (ps)                          240.6 to 252.9        237.6 to 253.2
``mgmt_clk`` earliest / latest (ps)               282.0 / 333.8         299.6 / 354.4
capture flops, SS (ps)                            112.5 to 115.9        111.7 to 117.5
``dec_ready`` setup slack (ps)                    53.0                  33.4
``dec_*`` output clock path credit (ps)           29.6                  26.3
worst setup slack (ps)                            22.5                  23.7
worst hold slack, FF (ps)                         12.0                  12.3
Liberty signal pins / arcs                        564 / 1,052           564 / 1,052
flops on scan chains                              21,666                21,614
masked flops                                      411                   411
spare clusters / cells                            28 / 364              28 / 364
spare reach, max / cells beyond 50 um             50.5 um / 3           55.6 um / 105
SRAM / block power (mW)                           14.86 / 20.54         14.86 / 20.44
static IR drop ``VDD`` / ``VSS``                  1.33% / 1.48%         1.36% / 1.43%
sign-off setup, SS / hold, FF (ps)                +25.8 / +10.7         +32.5 / +11.1
sign-off ``shift`` hold, FF (ps)                  +10.7                 +8.0
================================================  ====================  ====================

The outline, the obstructions, the supply straps and every pin's side and
layer are unchanged. Every ``dec_*`` and ``mgmt_*`` pin moved, and
``scan_clk``, ``scan_en`` and ``scan_mode`` on the north edge and seven
``scan_out`` pins on the south edge traded places among themselves. Both
models have the same pins and arcs, each between the same pins.

The latest ``core_clk`` register arrival, 349.9 ps at SS, lies 0.1 ps inside
the Specification's 350 ps core insertion limit in this timing.

Not checked
-----------

* The hand-off check, the lane report and the spare reach were not run
  again. Their figures are those of run 40's own logs.
* Sign-off's bench, gate simulation, coverage, mutant and fault checks
  were not run on run 40, and its own checks other than ``scan_shift`` (the
  idle power ratio and the core clock tree among them) were not read. They
  are left to release run 41.
* Sign-off's timing reads the decoder output slacks higher than the
  router's timer on the same layout, by up to 47.1 ps, and the
  ``dec_ready`` hold slack by about 30 ps. The cause was not looked into.
* The masked register list was checked by name and count. Its completeness
  rests on release 1.8's RTL changes, which lie in the store alone (release
  engine, free list, slot manager and buffer writer), and no check traces
  the capture paths of the netlist.
* The delivered SDC files were not compared between the releases.
* DRC still covers 99 of the die's 494 windows.
