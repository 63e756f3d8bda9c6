Back end to GDS and the first whole sign-off run
================================================

The placed design of 48 channels was taken through clock trees, routing,
fill, GDS, views and the picture with ``make picture views`` on eight
threads, at commit 413ccdd's flow (about three minutes from synthesis to
picture). The whole ``signoff run`` on that layout took about 75 minutes
with four jobs.

Turned descriptor table (run 4)
-------------------------------

The plan turns the descriptor table so that its pins face north along the
south edge, and the free list likewise. The router stopped with 361 markers
at their pins: the macros' LEF blocks M1 to M4 over the whole outline, and
the M4 landing of a via (0.046 um) is wider than the 0.024 um pin, so a
turned pin column has no legal access. We stood both upright: the
descriptor table one output column in from the east edge with its pins
facing west, the free list on the south edge with its pins facing east.
The floorplan check holds the new orientations. The specification's
floorplan section still shows the turned table and must follow.

First routed layout (run 5)
---------------------------

==================  ==================  ==================  =============
Mode, corner        Worst setup         Worst hold          Failing
==================  ==================  ==================  =============
func, SS            +44.8 ps            +22.2 ps            0
func, TT            +232 ps             +13.9 ps            0
func, FF            +302 ps             +6.9 ps             0
shift, SS           +4.63 ns            -91 ps              91 hold
shift, TT           +4.80 ns            -82 ps              112 hold
shift, FF           +4.88 ns            -89 ps              345 hold
==================  ==================  ==================  =============

==========================  ==================  ==============
Clock tree, slow corner     Insertion           Skew
==========================  ==================  ==============
core registers              287 to 330 ps       39 ps
lane capture flops          111 to 117 ps       5 ps at most
management                  320 ps              1 ps
==========================  ==================  ==============

Hold repair added about 7,300 buffers, mostly on scan paths between
registers whose clocks arrive apart in shift mode. The clock trees use SLVT
buffers: with LVT the core tree's mean insertion was 372 ps against the
specification's 350 ps. Global routing left 3,296 tracks of overflow along
the east edge of the lane fences on the horizontal layers, which detailed
routing cleared (0 router markers). Static IR drop was 0.95% on VDD and
0.86% on VSS with bumps on a 43.2 um grid on M9.

Lines of the sign-off report::

  PASS  lvs          7 of 7 items passed
  PASS  crossings    9 of 9 items passed
  PASS  equiv        6 of 6 items passed
  FAIL  slack        39 of 45 items passed
        fail removal/shift/SS: -0.091279 ns (at least 0), mgmt_rst_n to u_mgmt_reset.stage2$_DFF_PN0_/RESETN
        fail hold/shift/SS: -0.086055 ns (at least 0), scan_in[9] to g_lane[3].u_rx.u_fifo.g_entry[0].word[7]$_DFF_P_/SI
        fail hold/shift/FF: -0.088506 ns (at least 0), g_lane[0].u_rx.u_fifo.g_entry[15].word[33]$_DFF_P_/QN to g_lane[0].u_reader.beat[33]$_DFF_P_/D
  PASS  power        9 of 9 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       25 of 25 items passed
  PASS  routing      6 of 6 items passed
  FAIL  bench        15 of 19 items passed
  ERROR mutants      0 of 1 items passed

Diagnosis of what failed:

* Shift-mode hold. In shift mode every domain runs on the scan clock, so
  the lane FIFO words reach the core readers with the lane storage clock
  about 100 ps ahead of the core's, ``scan_in`` reaches the first flop of
  each chain, and reset inputs reach their synchronizers. The flow repairs
  hold only in the functional mode; loading the second mode in the layout
  tool dropped the first mode's settings. Next: hold repair with both modes,
  or input delays on the reset inputs in shift mode that match how they
  are driven in test.
* DRC (the flow's deck, 69 of about 90 windows read when this was written):
  10,672 markers of V6.S.1-2-3 in the M6 to M8 via stacks of the power grid,
  and a few tens of M7.W.2, M4.S.2 (at bank pins), GCUT.AUX.1 and others.
  The grid's via cut pitch between M6 and the layers above needs the
  spacing the closing notes give.
* bench, coverage and mutants: three bench runs fail on the RTL (see the
  bench record), so coverage and mutants could not run.

Not run or not judged here: gate simulation, goals, faults and the record.
