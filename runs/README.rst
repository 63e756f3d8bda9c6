Runs
====

Each run that decided something has a record beside this table. Slack and
TNS are in picoseconds at the slow corner (SS, 0.63 V, 100 C) in the
functional mode, with 5% derates and the specification's uncertainty.
Placed figures use estimated parasitics and ideal clocks.

=====  ============================  ===========  ========  ======  =========  ========  ====  =================
Run    What                          Stage        WNS       TNS     Hold       Overflow  DRC   Area (cells, um2)
=====  ============================  ===========  ========  ======  =========  ========  ====  =================
1      First synthesis, 64 channels  synthesis    n/a       n/a     n/a        n/a       n/a   86,524 / 13,010
2      Synthesis, 48 channels        synthesis    n/a       n/a     n/a        n/a       n/a   81,578 / 12,330
3      Placement, 48 channels        detailed     +9.5      0       not run    n/a       n/a   92,629 placed
4      Turned descriptor table       detailed rt  n/a       n/a     n/a        n/a       361   stopped
5      First routed layout           final        +44.8     0       +6.9 func  3,296     0 rt  97,673 / 15,310
6      Unit clock gates, placed      detailed     -87.9     -815.6  not run    n/a       n/a   94,320 placed
7      Unit clock gates, routed      final        +69.2     0       +9.6 func  2,488     0 rt  81,821 cells
8      Shift repair, grid, core      final        +63.7     0       +8.1       1,325     0     103,195 / 15,708
9      LVT trees, threshold swap     final        +34.6     0       +8.5       1,362     0 rt  103,147 cells
10     Frozen RTL, more clock gates  final        +45.1     0       +8.1       3,275     0     104,436 / 15,918
11a    Restitch, shift D exception   global rt    +20.4     0       +14.6      743       n/a   not taken
11b    11a, read muxes in fences     final        +45.6     0       +5.4       4         0 rt  95,250 / 15,150
11c    11b, M6 derating 0.2          global rt    +5.5      0       +13.2      0         n/a   not kept
12a    Core gates at the root        final        +25.0     0       +2.2 flow  n/a       0 rt  102,933 cells
12b    Root gates held, 349 ps core  final        +40.1     0       +7.7 flow  n/a       0 rt  106,984 cells
12c    Recovery from 15 ps           final        +28.9     0       +2.7 flow  n/a       0 rt  104,397 cells
12d    SLVT below gates first        final        n/a       n/a     n/a        n/a       0 rt  104,412 cells
13     Closing run, release change   final        +40.4     0       +10.5      25        0     97,567 placed
14     Release run, commit 92ebe44   final        +44.0     0       +9.7       29        0     96,815 placed
15a    Run 14's flow, four threads   route        +20.5     0       +11.7      29        0 rt  not taken
15b    Routability-driven placement  route        +20.5     0       +11.7      29        0 rt  not taken
15c    Placement aim 0.9             route        +20.0     0       +13.1      29        0 rt  not taken
15d    Placement aim 0.8             route        +20.2     0       +12.5      108       0 rt  not taken
15e    Placement aim 0.7             route        +21.1     0       +13.7      73        0 rt  not taken
15f    Empty gap between pairs       route        +20.0     0       +13.2      36        0 rt  not taken
15g    Bank channels at 40%          global rt    n/a       n/a     n/a        2,972     n/a   not taken
15h    Write input below banks       route        +19.4     0       +13.4      97        0 rt  not taken
15i    15h with 15f                  global rt    n/a       n/a     n/a        120       n/a   not taken
15j    15a, placement seed 2         route        +15.8     0       +12.4      21        0 rt  not taken
15k    15a, placement seed 3         route        +20.3     0       +13.0      4         0 rt  not taken
15l    15a, placement seed 4         route        +20.5     0       +13.0      37        0 rt  not taken
15m    15a, placement seed 5         route        +13.2     0       +14.1      9         0 rt  not taken
16a    Activity gate, stock tree     cts          +4.8      0       n/a        n/a       n/a   not taken
16b    Free branch on own buffer     cts          +6.1      0       n/a        n/a       n/a   not taken
16c    Packer wake off dec_ready     cts          +17.3     0       n/a        n/a       n/a   not taken
16     Activity gate, trial          final        +32.2     0       +8.7 flow  61        0     97,502 cells
17     Release run, 7f8e2ed          sign-off     n/a       n/a     n/a        n/a       n/a   stopped
18     Release run, 082641e          gds          n/a       n/a     n/a        n/a       n/a   stopped
19     Release run, 76d8af7          final        +36.3     0       +11.1      0         0     97,420 placed
20     Release run, 5913254          final        +36.3     0       +11.1      0         0     97,420 placed
21     Release run, b79442e          final        +36.3     0       +11.1      0         0     97,420 placed
22     Spares, timing ECO stage      sign-off     +28.8     0       +12.5      0         0     not taken
23     Lane storage SLVT, deep       final        +20.7     0       +11.9      0         0 rt  not taken
24     Lane storage SLVT, gates      final        +48.8     0       +12.8      0         0     98,038 placed
25     Release run, edb22b5          sign-off     +48.8     0       +12.8      0         0     98,038 placed
26     Release run, ea5fd39          sign-off     +48.8     0       +12.8      0         0     98,038 placed
27     ECO G7 on run 25's base       sign-off     +48.2     0       +12.3      n/a       0 rt  98,038 placed
28     Release run, f14c670          sign-off     +48.2     0       +12.3      0         0     98,038 placed
29     ECO G8 on release 1.4         sign-off     +48.3     0       +12.4      n/a       0 rt  98,150 placed
30     Release run, 59cd021          sign-off     +48.3     0       +12.4      0         0     98,150 placed
31     Release run, abcbd17          sign-off     +48.3     0       +12.4      0         0     98,150 placed
32     Release 1.5 RTL as a new run  final        +24.6     0       +12.1      not read  0 rt  not taken
33     Release 1.6, medium effort    sign-off     +31.1     0       +11.8      not read  0 rt  not taken
34     Release 1.6, record run       sign-off     +41.8     0       +3.4       0         0     97,042 placed
35     Release run, 8a224de          sign-off     +41.8     0       +3.4       0         0     97,042 placed
36     Release 1.7 RTL, first runs   final        +27.9     0       +6.5       not read  0 rt  not taken
37     Release 1.7, record run       sign-off     +25.8     0       +10.7      0         0     98,273 placed
38     Release run, 8b27888          sign-off     +25.8     0       +10.7      0         0     98,273 placed
39     Chained packet case           bench        n/a       n/a     n/a        n/a       n/a   not a layout
40     Release 1.8, record run       sign-off     +32.5     0       +8.0       0         0     97,272 placed
41     Release run, 9a6ad81          sign-off     +32.5     0       +8.0       0         0     97,272 placed
=====  ============================  ===========  ========  ======  =========  ========  ====  =================

Run 5's hold figure is the worst of func at the three corners; shift mode
misses hold by up to 91 ps and reset removal by up to 100 ps (see
``routing.rst``). From run 8 on, hold is the worst of both modes at the fast
corner, on extracted parasitics, and sign-off's except on run 9, whose
figures are the flow's own report. Overflow is global
routing's last report, which detailed routing then cleared; DRC is the
router's own check (``rt``) or the kit deck's markers outside the classes
that stock blocks break too. Runs 11a and 11c stop at global routing, with
the flow's own slack after threshold recovery; run 11b's slack is sign-off's
``--only slack``. Runs 15a to 15m give the route stage's own slack at
the slow corner, setup after threshold recovery and hold after repair, and the
first pass of global routing as overflow. Run 32 gives the flow's own timing
and run 33 sign-off's ``--only slack``. Run 36 gives the timing ECO stage's own
reading of run 36b. Runs 22 and 23 give the timing ECO stage's own
reading of the extracted routed layout, setup and hold; run 22's sign-off
run failed the clocks check and was stopped before its record.

The RTL is frozen at commit 2f473c1 (run 10), with a core of 253.64 x
181.17 um (45,952 um2) and a die of 255.80 x 183.33 um (46,895 um2) at
54% starting utilization with the scan flops. An RTL change from here on
names the report, review finding or failing test that asks for it.

Records
-------

* ``first_synthesis.rst``: runs 1 and 2, the cell count and the channel count.
* ``placement.rst``: run 3, the placed design and its picture ``placed.png``.
* ``routing.rst``: runs 4 and 5, the back end to GDS and the first whole
  sign-off run.
* ``clock_gates.rst``: runs 6 and 7, the RTL with unit clock gates taken
  from a clean checkout through CI and on to the final layout.
* ``closure.rst``: runs 8 to 10, shift-mode repair, the core size, the grid
  vias, the clock trees, idle power and the lane input balance.
* ``signoff.rst``: run 10's whole sign-off run, excerpts of its report and
  the own scripts' figures on it.
* ``gatesim_resets.rst``: the resets run on run 10's final netlist, the
  scan enable in its random start, and the scan window of the bench's port
  checks on run 19's netlists.
* ``hold_congestion.rst``: runs 11a to 11c, the fixed outline, hold buffers by
  class, the restitched scan chains, the shift-mode exception on data pins and
  the fence congestion.
* ``idle_power.rst``: runs 12a to 12d, with the idle power breakdown of
  run 10 and the fixes tried against it.
* ``closing.rst``: runs 13, 14 and 17 to 38, the closing runs from a clean clone
  through ``make release-run``, with run 10 beside them, and the layouts of
  release 1.3.
* ``spares.rst``: the spare clusters of release 1.3, plan against placed,
  their reach and leakage, with the picture ``spares.png``.
* ``timing_eco.rst``: the timing ECO stage on release 1.3's routed layout and
  on copies with planted misses, slew and capacitance among them, and its
  setup margin.
* ``handoff.rst``: the hand-off views of run 10 read back as the chip would
  read them, against the block's own timing, and the same check on runs 14 and 19.
* ``equivalence.rst``: equivalence without the don't-care on x, the slot
  manager's bounded lookups.
* ``congestion.rst``: runs 15a to 15m, the global routing overflow over the
  bank row, its cause and the placement and routing trials against it, with
  the M6 demand map ``congestion.png``.
* ``audit_time.rst``: the constraint audit's time on run 14's layout, the
  split shift-mode exception on data pins and the sign-off patience.
* ``activity_gate.rst``: runs 16a to 16c and 16, the core activity gate from
  the clock tree trials to the final layout.
* ``gate_bench.rst``: the six cases of the core activity gate, now in the
  main testbench, and the faults that each one catches.
* ``lane_reset_gate.rst``: the lane held in reset on the release 1.4 RTL and
  netlist, the gate bench's probe on a resized clock gate, and the cases with
  a lane held across a cut packet, a core reset, scan shift and the first
  header after a reset.
* ``faults.rst``: the faults of the sign-off configuration, one bad input
  for each own check and one for the bench's management reset check.
* ``bench.rst``: the top-level bench on the RTL by commit, up to the release
  change, with the heap fix, the closing-beat misses, the scan controls,
  both mutant draws, the port cases of release 1.2, the lane FIFO full
  check of release 1.3 and the bench time of release 1.5.
* ``idle_power_lane_reset.rst``: the idle power check's idle windows with a
  lane held in reset, first lane 0 and then each of the four lanes, on
  release 1.3's layout and on the ECO layout of release 1.4.
* ``reset_and_verdict_faults.rst``: four RTL faults of release 1.5 (a register
  access across a core reset, verdict rule 9 near 2^31, an overflow counted at
  a lane reset, assertions in scan shift), each shown on release 1.5's RTL and
  on the mended RTL, with the bench, synthesis and reset crossing figures.
* ``reset_crossings.rst``: the reset crossing check on release 1.4's final
  netlist (the lane flush fails in every lane) and on the release 1.5
  synthesis netlist, with its bad inputs, and its test of registers that
  another source resets and that combine two registers a source resets, on
  the release 1.5 and 1.6 synthesis netlists.
* ``interface_release_1_6.rst``: the port outcomes that the Interface and the
  Specification gained for release 1.6, each with the RTL reading or the
  scratch simulation behind it.
* ``hold_bound.rst``: the pace a lane must keep while the output waits on it,
  with the scratch reproductions on release 1.5 and after the change, the
  bench cases that change and the synthesis figures.
* ``bench_release_1_6_load.rst``: the bench cases of release 1.6 for a run
  released behind a decoder stall and for one channel on four full lanes at
  free lane phases, on release 1.5's RTL and on the mended slot manager.
* ``inorder_reserve.rst``: in-order packets refused at four full lanes
  while early packets wait, on release 1.5 and after the mend, with the
  synthesis slack of the new space paths.
* ``bench_release_1_6_space.rst``: the cases of in-order space against held
  early packets and of lane stalls under a cut-through packet, failing on
  release 1.5's RTL.
* ``hold_space.rst``: in-order packets refused under a healthy or late-stopping
  cut-through packet with the early share held, before and after the space
  rule of the line reader, with the bench trials and synthesis figures.
* ``handoff_release_1_6.rst``: the hand-off views of run 34, release 1.6's
  new layout, read back against its own timing, with its pins, clock
  arrivals, Liberty models and scan chains against release 1.5's.
* ``handoff_release_1_7.rst``: release 1.7's hand-off figures read from run
  38 against run 35, and the spare reach of run 38's layout.
* ``handoff_release_1_8.rst``: release 1.8's hand-off figures read from run
  40 against run 38, and the spare reach of run 40's layout.
* ``bench_release_1_7_space.rst``: a healthy 192-beat packet beside three
  full lanes (block idle, ``dec_ready`` low, early share held) and a lane that
  stops beside the held early share, on release 1.6's RTL and on the mended
  RTL.
* ``bench_release_1_7_runs.rst``: a run member still being written beside
  three full lanes, and two runs that meet such members together, on release
  1.6's RTL, on the RTL without the space cut and with the parked run.
* ``bench_release_1_8_park.rst``: a second run member read behind its writer
  while a chained packet's channel waits, beside three full lanes, on release
  1.7's RTL and on the mended RTL.
* ``bench_release_1_8_cut.rst``: an in-order packet on an idle block beside an
  early packet that waits for its filler, 48 trials on release 1.7's RTL and
  on the mended RTL.
* ``bench_release_1_8_discard.rst``: a discard that ends while the free list
  walks another lane's discard, cut by a start beat or by lane resets, on
  release 1.7's RTL and on the mended RTL.
* ``bench_release_1_8_chain_wait.rst``: why the ``park_chain`` mutant of
  release 1.7 cannot be reached on release 1.8, and what the chained-packet
  case checks now.
* ``bench_release_1_8_swap.rst``: the park entry swap and the hold of a packet
  still waiting behind its lane's current packet, which no input at the ports
  was seen to reach, with the scratch trials and the mutants that the bench
  cannot tell from the RTL.

These files are generated from a final layout. ``signoff.csv`` holds run
40, ``lane_clocks.rst`` and ``routed.png`` run 41, whose final DEF is run
40's. ``idle_power_report.rst`` is generated from release
1.4's ECO layout, with the spare cells in a row of their own and the idle
window with lane 0 held in reset beside the normal one. ``spares.png`` is
generated from the placed layout of run 24:

* ``signoff.csv``: sign-off's main figures, written by ``make signoff``
  through ``--record``. A release run compares its figures with them.
* ``lane_clocks.rst``: the lane clocks and inputs at SS and FF, generated by
  ``make lane-report``.
* ``idle_power_report.rst``: idle and load power by group, generated by
  ``make power-report``.
* ``routed.png``: the final layout, drawn from its DEF by
  ``flow/picture_placed.tcl`` in OpenROAD.
