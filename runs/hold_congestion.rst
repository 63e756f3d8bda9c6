Hold buffers and routing congestion
===================================

Runs 11a and 11b take the frozen RTL (commit 2f473c1) through the flow with
three changes: the outline is fixed in the settings, the scan chains are
stitched again after the clock trees, and the lane FIFO read muxes join
their fences before global placement. Run 11b was routed to the final layout
and judged by sign-off's slack group alone.

Outline
-------

The floorplan no longer sizes the core from the cell area. The settings hold
671 rows of 4,697 sites, which the frozen RTL gives at 54% and 1.4:1, and the
floorplan prints the starting utilization and a line asking for it to be
recorded when it is more than a point from 54%. On the frozen RTL the placed
DEF is the same as run 10's, at 54.04%.

Hold buffers
------------

Run 10 holds 14,830 buffers named by hold repair (1,187 um2), more than the
11,600 we had estimated. ``flow/hold_classes.tcl`` takes the worst hold path
through each buffer in each mode, keeps the mode whose slack is lower, and
classes the path by its endpoint. On run 10's routed database, with
placement parasitics:

=============================  ==========  ===============  ==========
Class                          Run 10      Run 11b (route)  Area, run 10
=============================  ==========  ===============  ==========
scan_in, shift                 59          70               4.7 um2
scan link, shift               4,829       722              373.8 um2
scan link, func                3,033       467              229.2 um2
crossing, shift                2,114       0                180.2 um2
data pin of own domain, shift  1,792       3                147.8 um2
reset, shift                   34          31               3.0 um2
other, shift                   882         702              74.4 um2
data pin, func                 523         2,430            39.0 um2
other, func                    1,564       1,678            135.0 um2
total                          14,830      6,103            1,187 um2
=============================  ==========  ===============  ==========

The run 11b column is the route stage's own report before detailed routing,
on global-route parasitics. Data pins in func rise because the functional
mode now binds where shift mode used to.

We found two causes and treated each where it arises:

* Scan links. The chains were ordered by location after global placement, so
  a link often joined two leaves of the tree, or two gated branches, whose
  arrivals differ by tens of picoseconds. ``flow/scan_restitch.tcl`` stitches
  every chain again after the trees (called from ``flow/cts.tcl``, ahead of
  hold repair) over the same flops, leaf by leaf in falling arrival, with
  arrivals within 4 ps taken as equal so that the chain follows location
  there. A link then captures no later than it launches, except at leaf
  boundaries inside one 4 ps step. Links fall from 7,862 buffers to 1,189.
  The links that remain are mostly those boundaries.
* Data pins in shift mode. The scan flop's Liberty keeps an unconditional
  hold arc on D beside the arcs conditioned on SE, so the case analysis on
  ``scan_en`` did not stop the timer from checking hold on functional data
  pins in shift mode, crossings included. With SE at 1 the cell's next state
  is SI, so nothing on D is captured in shift. ``constraints/shift.sdc`` now
  sets a false hold path to the scan flops' D pins in that mode, with that
  reason. The route stage checks that every SE pin is at logic 1 in shift
  mode and stops otherwise; we saw it stop on a copy of the clock-tree
  database with one SE pin moved to an undriven net.

The rest is left to repair. The largest groups are real functional hold: the
bank and window RAM write data (about 1,650 buffers at run 11a's clock-tree
stage, the SRAMs' 50 ps hold) and the lane capture flops into the FIFO
entries (about 1,200), which the capture branches clock some 130 ps ahead of
the gated storage tree. Both are
set by the clock trees.

Routing congestion
------------------

Run 10's global routing left 3,275 tracks of overflow in two places, both on
the horizontal layers:

* along the east edge of the four lane fences (2,283), where the FIFO read
  muxes stood at full density. They joined their fences only after global
  placement, so legalization pushed them against the fence wall;
* over the south half of the descriptor table (about 990 on M6), where scan
  links stitched in strips by x and the slot manager's logic crossed the
  macro between its two sides.

The read muxes now join their fences before global placement
(``flow/global_place.tcl``), and the restitched chains no longer cross the
descriptor table. Run 11b's first global route ends at 8 tracks and the one
after repair at 4, each one track over on an M6 row under a power strap above
the banks. The picture of run 10's map was drawn from
``congestion.rpt`` with a throw-away script and is not kept.

Results
-------

==============================  ==================  ==================  ==================
Figure                          Run 10 (cdd3b75)    Run 11a (bcd09a5)   Run 11b (5c36168)
==============================  ==================  ==================  ==================
Hold buffers                    14,830              5,757               6,103
Hold buffer area                1,187 um2           not taken           498 um2
Hold buffer leakage, TT / SS    2.40 / 33.1 uW      not taken           1.02 / 14.1 uW
Overflow, first / repaired      3,275 / 3,241       749 / 743           8 / 4
Router markers, first pass      12,110              not routed          9,624
Wire length                     850 mm              not routed          727 mm
Setup, func, SS                 +45.1 ps            +20.4 ps (flow)     +45.6 ps
Hold, func, FF                  +9.5 ps             +14.6 ps (flow)     +12.0 ps
Hold, shift, FF                 +8.1 ps             (above)             +5.4 ps
Removal, shift, FF              +40.2 ps            not taken           +40.5 ps
Core insertion / skew, SS       335.8 / 39.9 ps     not taken           325.8 / 31.1 ps
Lane insertion, SS              113.5 to 114.2 ps   not taken           115.9 to 117.1 ps
Lane data spread, SS            42.3 ps             not taken           19.4 ps
Placed cells / movable area     104,436 / 15,918    not taken           95,250 / 15,150 um2
==============================  ==================  ==================  ==================

Setup, hold and removal of runs 10 and 11b are sign-off's (``--only slack``
for 11b). Run 11a's are the flow's own after threshold recovery on global
routes. Clock and spread figures are the own scripts'. Leakage is the
Liberty value of each buffer averaged over its input states, times the count.

Open
----

* Shift-mode hold at FF is +5.4 ps against run 10's +8.1 ps, at one endpoint:
  ``scan_in[14]`` into ``u_store.u_packer.skid_data[27]/SI``. Every other
  endpoint has +12.0 ps or more. A restitched chain starts at its latest leaf,
  so the path from the scan input meets the latest capture of its chain and
  rests on repair's 5 ps margin. A buffer in front of each chain's first scan
  input would lift it; it was not tried.
* Lane insertion is 115.9 to 117.1 ps, up to 3 ps later than run 10 though
  under 120 ps. We have not traced it; the fences now hold their read muxes
  from the start, which moves the capture flops and their branches.
* Global routing still reports 4 tracks of overflow. A lighter M6 derating
  (0.2) cleared them at global route (run 11c in the run table) but repair
  then ended at +5.6 ps of setup, so it was dropped.
* Not run on 11b: the rest of sign-off (DRC, LVS, electrical, exceptions, sdc,
  constrained, clocks) and the own scan shift, reset, SLVT and idle power
  scripts. The new shift-mode exception has not yet been through sign-off's
  exceptions check.
* Shift mode times no capture cycle. With ``scan_en`` at 0 and every domain on
  ``scan_clk``, the crossings no longer padded for shift could race in a
  tester's capture cycle; no mode checks that.
