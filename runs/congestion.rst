Congestion over the bank row
============================

The four buffer banks stand in a row along the north edge, 84 um tall, with
the pair channels between banks 0 and 1 and between banks 2 and 3 and an
8 um gap between the pairs. The SRAM abstracts block M1 to M4 over their
whole outline and M8 carries only the supply straps, so M6 is the one
horizontal signal layer that crosses the row. The descriptor table is a
second such wall, 167 um tall, between the release logic and the east
output column.

Run 14 ended global routing with 29 overflows and detailed routing then
finished with none. We took main at commit ee09ac9 (the RTL and flow of run
14) from synthesis to the routed layout on four threads as run 15a. Global
routing gave the same overflows as run 14 at the same edges, so run 15a serves
as the reference for the trials below.

What the map shows
------------------

Of the 29 overflowing gcell edges, 28 are on M6 and one is on M3 in the
tracker column west of the window RAM. All 28 on M6 lie on the east or west
edge of a macro:

=================================  =========
Edge                               Overflows
=================================  =========
bank 0, east (pin) edge            5
bank 1, west (pin) edge            10
bank 1, east edge                  4
descriptor table, west (pin) edge  3
descriptor table, east edge        6
=================================  =========

Each is one track over, for example::

  violation type: Horizontal congestion
    srcs: net:_022152_ net:_022155_ net:_022205_ net:_022280_ net:_031177_ net:_031188_ net:_037787_
    comment: capacity:6 usage:7 congestion:1
    bbox = (136.8000, 100.3200) - (137.3700, 100.8900) on Layer -

``congestion.png`` shows the M6 demand of run 15a per gcell, from white
(empty) to blue (every track taken), with the macros outlined and the
overflowing edges in red. It was drawn from the router's gcell grid with a
script that is not kept. The M6 supply straps appear as the regular
horizontal lines.

Cause
-----

Over bank 1, M6 is full. Summed over the bank's rows, the router uses 95.5%
of the M6 tracks there (the straps' tracks count as used), against 75% over
bank 0, 83% over bank 2, 61% over bank 3 and 63% to 68% in the channels and
the gap. The gcells over a macro hold 9 of 9 tracks without counting as
overflow, so as far as we can see the 25% derating of M6 is not applied over
the SRAMs. The gcells at a macro edge are derated like any other (6 or 7 of 9
tracks), and every wire that crosses the bank must pass through them. The
overflow therefore sits on the edges and not over the banks.

We counted the routes that cross bank 1 on M6 at x = 145 um in the global
routing guides of run 15a: 656 nets.

* About 420 connect channel 0-1 to the gap between the pairs. The placer put
  the write input register (``g_input[].held``) and the lane readers' output
  registers in channel 0-1, and the write multiplexers and slot registers of
  banks 2 and 3 in the gap, halfway between their sources and the pins of
  banks 2 and 3 in channel 2-3. The 512 bits of lane lines thus cross bank 1.
* About 185 are the read data of banks 0 and 1, most of them on their way to
  the output packer, which the placer put in channel 2-3.
* About 50 are other nets.

The descriptor edges carry the packer's outputs to the decoder pins on the
east edge, which must all cross the table. So the cause is the data flow
across the bank row: both write and read data of the far pair cross bank 1
on the only layer open to them. Bank pin access and the cell density in the
channels are not the limit (M2 to M5 in the channels have free tracks).

Trials
------

Each trial took run 15a's synthesized netlist from the floorplan through
the route stage on four threads, unless it is marked as a route-only trial.
Route-only trials took run 15a's clock-tree database through global routing
alone. The slacks are the route stage's own reports in the functional mode at
the slow corner (setup after threshold recovery, hold after repair), not
sign-off's.

=====  ====================================================  ===================  =========  ======  ======  ========
Run    Change                                                First pass by layer  Repaired   Setup   Hold    Router
=====  ====================================================  ===================  =========  ======  ======  ========
14     release run (sign-off: setup +44.0, hold +9.7 at FF)  M3 1, M6 28 (29)     24         n/a     n/a     0
15a    none, main at ee09ac9                                 M3 1, M6 28 (29)     24         +20.5   +11.7   0
15b    routability-driven global placement                   M3 1, M6 28 (29)     24         +20.5   +11.7   0
15c    placement aimed at 0.9 of routing capacity            M6 29 (29)           22         +20.0   +13.1   0
15d    placement aimed at 0.8                                M2 19, M4 24,        57         +20.2   +12.5   0
                                                             M6 65 (108)
15e    placement aimed at 0.7                                M2 8, M4 12,         44         +21.1   +13.7   0
                                                             M6 53 (73)
15f    no cells in the gap between the pairs                 M6 36 (36)           33         +20.0   +13.2   0
15g    channels and gap held to 40% density                  M6 2,120 (2,972)     not run    n/a     n/a     stopped
15h    write input register in a region below the banks      M2 10, M3 1, M4 7,   82         +19.4   +13.4   0
                                                             M6 79 (97)
15i    15h with 15f                                          M2 16, M3 1, M4 13,  not run    n/a     n/a     stopped
                                                             M6 90 (120)
15j    15a with placement seed 2                             M6 21 (21)           14         +15.8   +12.4   0
15k    15a with placement seed 3                             M6 4 (4)             4          +20.3   +13.0   0
15l    15a with placement seed 4                             M4 1, M6 36 (37)     34         +20.5   +13.0   0
15m    15a with placement seed 5                             M6 9 (9)             3          +13.2   +14.1   0
=====  ====================================================  ===================  =========  ======  ======  ========

Route-only trials on run 15a's clock tree:

==================================================================  ==========
Change                                                              First pass
==================================================================  ==========
M6 derated by a further 0.15 over the banks                         2,895
M6 derated 0.15 everywhere                                          1
M6 derated 0.15 within 2 um of each macro and 0.25 elsewhere        35
the same, regions snapped to the gcell grid                         33
more congestion rounds (100 against 50)                             29
==================================================================  ==========

What the trials taught us:

* The placement seed alone moves the first pass between 4 and 37 overflows
  (15a and 15j to 15m), nearly all at the same macro edges. The placement
  aims (15c to 15e) move the count either way without moving the data flow,
  and run 15c's 22 repaired overflows are within what a changed placement
  gives by chance.
* The blockage of run 15f covered the middle of the gap only, because the
  end caps of its rows must stay free. It cut the nets that cross bank 1
  from 656 to 580, about 70 of them lane lines now running on to channel
  2-3, yet the overflow at the same edges rose to 36. Below some 50
  overflows the count follows the placement's chance more than the change.
* At 40% density in the channels (15g) the slot registers and the SRAM hold
  buffers no longer fitted beside the pins, and congestion and timing
  collapsed (setup -534 ps before repair). The route stage was stopped in
  detailed routing.
* With the write input register below the banks (15h) the lane lines came
  up from below the row, but the slot registers stayed in the gap and in
  channel 0-1, so 553 nets still cross bank 1 at x = 145 um: about 165 from
  below the row, about 165 between channel 0-1 and the gap and about 175
  bank reads. The region's west boundary added overflows beside it. Run 15i stopped in the lane input balance (no capture
  flop found behind ``lane3_data[63]``), which we did not trace.
* Derating more over the banks shows that the crossing demand is real: with
  a further 15% of the M6 tracks over the banks taken away, 2,895 tracks
  overflow. A lighter
  derating near the macros alone moved the overflow to the boundaries of the
  derating regions.
* Only a lighter derating of M6 everywhere nearly clears it (one overflow
  at 0.15), as run 11c had found at 0.2. It was not taken.

No change is kept, and the flow is as in run 14. Run 15a's 29 overflows
remain, each one track over on an edge that still has free tracks, and
detailed routing clears them. Seed 3 gives the lowest count (4) but is not
taken, because any change to the netlist or the settings draws the placement
anew.

Fix on the activity gate layout
-------------------------------

Run 16's layout, with the activity gate, ended global routing with 61
overflows at M6 derated 0.25. On its clock tree database we then routed with
M6 alone derated less, since M6 is the one horizontal layer that crosses the
bank row and each crossing wire must pass a derated gcell at a bank's edge:

===========  ===============================  ===============  ==========
M6 derating  Global route, last pass          Route-stage      Detailed
                                              setup / hold ps  violations
===========  ===============================  ===============  ==========
0.25         61 (run 16)                      +20.0 / +13.9    0
0.15         2, one on M4 and one on M6       +20.5 / +13.1    0
0.10         0 after 11 extra passes          +20.4 / +13.1    0
===========  ===============================  ===============  ==========

``flow/route.tcl`` now derates M6 by 0.10 and the other signal layers by 0.25.
The lighter derating costs no slack here, unlike run 11c, where the M6
derating was raised. The release run's figure is in the run table.

Open
----

* At the stock derating the overflow is limited by the wires that cross
  bank 1 on M6, about 650 of them, more than the derated gcells at its edges
  take. The lighter M6 derating leaves those gcells full. Clearing it
  needs the far pair's write data and the near pair's read data to reach
  their channels from the south. We see two ways that have not been tried: a fence per pair channel
  that holds that pair's write multiplexers and slot registers, with the
  write input register below the gap, or a placement region for the output
  packer's read side below the row. Either changes the write and read paths'
  lengths and must be judged on timing.
* Not run on any trial: the final stage, sign-off and the own checks. The
  setup and hold above are the route stage's reports and are not comparable
  with run 14's sign-off figures.
