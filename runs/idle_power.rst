Idle power breakdown
====================

The idle power check compares standard-cell power in the workload's idle
window (feeds sending idles, no packets) with its load window, at SS, from
the workload's own activity on the final netlist. It now also breaks both
windows down by group: each clock domain's tree above its gates, the gates
and the tree below them, registers by RTL unit, hold buffers, other logic
and leakage by threshold flavour. ``make idle_power_ratio`` prints the
breakdown and writes it to ``build/checks/final/power/breakdown.rst``, and
``make power-report`` writes ``runs/idle_power_report.rst`` from the same
windows, with the SRAMs listed apart as an estimate. The committed report was
run 10's when these runs were made and is now run 14's.

The totals are now read to four digits. With three, the load total of
13.3 mW had a step of 0.1 mW, and run 10 read 18.64% where the groups give
18.71% (load 8.520 mW, idle 1.594 mW).

Where the idle power goes (run 10)
----------------------------------

======================================  ===========  =======
Group                                   Idle uW      Share
======================================  ===========  =======
Core tree above the gates (116 cells)   659.0        41.3%
Lane trees above the gates              211.8        13.3%
Lane FIFO registers (200 free)          136.8        8.6%
Lane capture registers (292, all free)  110.2        6.9%
Logic (leakage only)                    176.6        11.1%
Core tree below the gates (leakage)     63.1         4.0%
Hold buffers (leakage only)             32.8         2.1%
Clock gates, all domains                43.1         2.7%
Other registers, mgmt and scan trees    160.5        10.0%
======================================  ===========  =======

Leakage is 414.6 uW of the 1,593.9 uW, 26%: 210.3 uW RVT, 116.0 uW LVT and
88.3 uW SLVT. Of the core trunk's 647 uW of switching and internal power,
463 uW is in its SLVT buffers (32 BUFx12f), which the trunk loop in
``flow/cts.tcl`` turns SLVT nearest the root first. Below the gates nothing
toggles in the idle window. The window RAM's clock is not gated, and its
model draws 2.4 mW with the feeds idle, outside the ratio.

To reach 15% the idle power must fall by at least 372 uW where a saving
also lowers the load (trunk, leakage), or by 316 uW where it does not (the
lane capture and FIFO registers and their branches, 459 uW together).

Runs
----

Every run starts from run 10's placement (commit cdd3b75 of the flow, RTL of
commit 2f473c1) and changes one thing.

=====  ==========================================  ========  ========  =========  ============  ============
Run    Change                                      Load mW   Idle mW   Ratio      Core ins. ps  Hold buffers
=====  ==========================================  ========  ========  =========  ============  ============
10     none (breakdown at commit ae9a154)          8.520     1.594     18.71%     335.8         14,830
12a    57 core gates moved to the root             8.430     1.490     17.67% *   not taken     13,559
12b    the same, held FIRM through the tree        8.707     1.570     18.03%     349.4         17,217
12c    threshold recovery from 15 ps, margin 12    8.508     1.586     18.64%     not taken     14,830
12d    SLVT below the gates before the trunk       8.517     1.572     18.45%     338.7         14,815
=====  ==========================================  ========  ========  =========  ============  ============

\* three-digit totals (commit d3789bc); its groups add up to 17.53%.

* **Gates at the root (12a, 12b).** Core gates whose enable had 360 ps of
  setup slack on ideal clocks (57 of 72) were placed beside the core clock
  mux. The tree builder moved them back among their registers (12a), so
  12a's figures are only the builder's variation on a slightly different
  placement. Held FIRM (12b), they stayed, but the builder then put 145
  cells above the gates (622 uW), the latest core register came to
  349.4 ps and hold repair added 2,400 buffers. We dropped it. An own trunk
  built with ``-clk_nets`` was not tried, because gated branches are then
  not balanced.
* **Threshold recovery (12c).** A bar of 15 ps and a margin of 12 ps with
  four passes moved 1,609 SLVT and 4,207 LVT cells, but saved only 7.6 uW of
  leakage and left 12.3 ps of setup on the global routes. Not kept.
* **SLVT below the gates (12d).** The trunk loop turned the buffer nearest
  the gate below the latest register's gate first (104 below, 40 above,
  against 84 above on run 10). The trunk fell from 659 to 621 uW, but the
  SLVT buffers below the gates leak 32 uW more, so idle fell by 22 uW only.
  The core insertion rose to 338.7 ps against run 10's 335.8 ps, which the
  lane and core rule (no worse than run 10) does not allow. Lanes stayed at
  113.5 to 114.2 ps. Not kept. Its route also stopped in
  ``flow/lane_balance.tcl`` because hold repair put more than five cells in
  front of ``lane3_valid``'s capture flop; a search depth of 16 let it
  through, and that change was not kept either.

No flow change is kept, and the ratio stays at 18.71% (run 10). The best
measured figure is 18.45% (run 12d, not kept).

Not done
--------

* The lane capture and FIFO storage gates in the RTL were not merged: the
  branch that adds them had no commit for them by the end of this work.
  They act on the largest part of idle power that does not also fall under
  load (459 uW), and are the likeliest way to 15%.
* The hold buffer fix of the placement work had not landed. Hold buffers
  leak 32.8 uW in idle but draw 822.7 uW under load, so fewer of them raise
  the ratio a little.
* Sign-off's ``slack,clocks`` ran on run 12d only, which is not kept:
  slack passed 45 of 45 items, and the clocks group had not finished when
  this record was written. Runs 12a to 12c had no sign-off timing; their
  slack in the run table is the flow's own final report. Runs 12a and 12c
  had no core clock script.
