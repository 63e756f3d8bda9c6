AMARYLLIS-ARB integration notes
===============================

``amaryllis_arb`` is delivered as one hard block of 255.80 x 183.33 um in
ASAP7, with its supply pins on M9 and signal pins on M4 and M5 at its edges.
These notes give what the chip needs to place, connect, clock and test it.
The behaviour at the ports is in the Interface document and the design in the
Specification.

The figures below are those of release 1.8, whose layout is a new run of
the flow from synthesis of release 1.8's RTL (section Release 1.8). They
come from run 40, the layout that release run 41 rebuilds. Every figure was
read from run 40's build: the pin positions from its final DEF and LEF, the
clock arrivals, lane slacks and port budgets from its hand-off check and
lane report, the scan chains from the own check ``scan_shift``, and the
power and IR figures from sign-off's power and IR checks. The reach of the
spare cells was measured on its final DEF
(``runs/handoff_release_1_8.rst``).

Views
-----

``make handoff`` writes every view from the final layout into
``build/handoff/``, with a ``MANIFEST`` that names the commit and the
checksum of each file. Nothing there is committed.

==============================  ==============================================
File                            Content
==============================  ==============================================
``amaryllis_arb.gds``           layout, with the SRAMs as empty references
``amaryllis_arb.lef``           abstract: pins, supply straps, obstructions
``amaryllis_arb_slow.lib``      timing model at SS, 0.63 V, 100 C, ``func``
``amaryllis_arb_fast.lib``      timing model at FF, 0.77 V, 0 C, ``func``
``amaryllis_arb.v``             final netlist
``amaryllis_arb_slow.spef``     parasitics for SS
``amaryllis_arb_fast.spef``     parasitics for FF
``amaryllis_arb_func.sdc``      delivered constraints, functional mode
``amaryllis_arb_shift.sdc``     delivered constraints, scan shift
==============================  ==============================================

Each timing model was written in a session with its own corner alone, from
the functional constraints without ``set_driving_cell``, so that neither the
other corner's delays nor the block's own port drivers are counted in. The
two SPEF files are one extraction written twice, because ASAP7 has one set
of extraction rules. The SRAMs have no layout in this kit, so the chip's GDS
merge must supply them or keep them as black boxes, as our own LVS does.

The models' delay arcs (clock to output and the clock tree paths) carry no
derate, and their setup and hold arcs already carry the block's 5%. The
parent must therefore derate the block instance's cell delays by 5% early
and late, as it derates its own cells, and must not add a check derate.
``make handoff-check`` reads the views this way and compares them with the
block's own timing of the same layout (``runs/handoff.rst``,
``runs/handoff_release_1_8.rst``).

The delivered constraints are the committed SDC of each mode as the layout
resolved it. Their decoder and register port budgets name a register of the
block as reference pin, so a flat timing of the chip must prefix it with the
block's instance path. Their driving cells name no library, so each corner
takes its own.

Outline and pins
----------------

The die is 255.80 x 183.33 um, with the core 1.08 um inside it on every
side. The abstract blocks M1 to M9 over the whole die, so the chip routes no
wire across the block. Signal pins are 0.024 um wide, on M4 along the west
and east edges and on M5 along the north and south edges.

========================================  =====  =========================================
Pins                                      Side   Position (um, from the south-west corner)
========================================  =====  =========================================
``lane0_*`` (75)                          west   y 137.29 to 181.98, clock at 160.24
``lane1_*`` (75)                          west   y 91.98 to 136.67, clock at 114.92
``lane2_*`` (75)                          west   y 46.67 to 91.36, clock at 69.61
``lane3_*`` (75)                          west   y 1.40 to 46.09, clock at 24.35
``dec_*`` (146)                           east   y 1.55 to 181.36
``core_clk``, ``core_rst_n``              north  x 127.93 and 128.89
``mgmt_*`` (81)                           north  x 58.48 to 75.85
``scan_clk``, ``scan_mode``, ``scan_en``  north  x 1.16 to 38.03, 19 pins in all
``scan_in[7:0]``, ``scan_out[7:0]``       north  x 1.16 to 38.03, with the three above
``scan_in[15:8]``, ``scan_out[15:8]``     south  x 1.16 to 38.03 (16 pins)
``VDD``, ``VSS``                          M9     twelve straps each, see Power
========================================  =====  =========================================

The lanes are in lane order from north to south, and each lane's pins spread
over its quarter of the core height with the data bits above and below the
clock, reset, valid and control pins. The receive block must line up its
four lanes along the west edge in the same order. The decoder pins spread
over the whole east edge, and the register port's pins lie west of
``core_clk`` on the north edge.

Clocks
------

The six functional clocks are asynchronous to each other. Every functional
clock pin drives a clock multiplexer placed at the pin, which ``scan_mode``
switches to ``scan_clk``. The block's constraints allow 3% of each period as setup
uncertainty and 10 ps as hold uncertainty, so the chip's jitter and its own
skew to the sending or receiving block must fit inside those.

===============  ============  ==========================  =========================================
Clock            Frequency     Source                      What the block expects
===============  ============  ==========================  =========================================
``core_clk``     850 MHz       chip clock tree             free-running in ``func``, low in ``shift``
``laneN_clk``    390.625 MHz   receive block, forwarded    launches its lane's data on the rising edge,
                               with its lane's data        see Port budgets
``mgmt_clk``     100 MHz       management clock            free-running while the register port is used
``scan_clk``     100 MHz       tester                      low in ``func``
===============  ============  ==========================  =========================================

The block's clock arrival at its registers, from the edge at the pin with a
``BUFx4_ASAP7_75t_R`` driving the pin, is the figure that the chip's clock
tree balances against. The timing models give the same figures within 0.4 ps.

================  ===================  ===================
Clock             SS, earliest/latest  FF, earliest/latest
================  ===================  ===================
``core_clk``      262.4 / 349.9 ps     157.3 / 215.2 ps
``lane0_clk``     88.0 / 252.8 ps      54.0 / 154.7 ps
``lane1_clk``     88.4 / 237.6 ps      54.3 / 144.9 ps
``lane2_clk``     89.4 / 240.1 ps      54.9 / 145.9 ps
``lane3_clk``     89.2 / 253.2 ps      54.8 / 152.5 ps
``mgmt_clk``      299.6 / 354.4 ps     160.6 / 189.4 ps
================  ===================  ===================

A lane clock's registers include its FIFO storage behind the entry gates. Its
73 capture flops alone see 111.7 to 117.5 ps at SS and 67.7 to 72.7 ps at FF,
with at most 3.9 ps of skew within a lane.

Port budgets
------------

Lane inputs are timed at the pins against their own forwarded clock: a lane
input must change no earlier than 0.30 ns and settle by 1.28 ns after the
rising edge of its clock at the pins, and it is captured on the next rising
edge. Against that window the lanes keep the following slack, so the block
itself needs a narrower window than the budget.

====  ========================  ========================
Lane  SS setup / hold slack     FF setup / hold slack
====  ========================  ========================
0     1226.2 / 192.4 ps         1225.2 / 222.9 ps
1     1146.2 / 243.1 ps         1188.4 / 248.7 ps
2     1100.8 / 289.3 ps         1166.2 / 268.2 ps
3     1084.2 / 309.1 ps         1157.4 / 278.6 ps
====  ========================  ========================

The decoder and register port budgets count from the core or management
clock's mean arrival at the block's registers (Interface, section Port
timing). For a parent that times the block by its model, which has only the
clock pin, the same budgets move to the pin by the arrival at the reference
register of the delivered constraints. The delays below are what the parent
must meet at the block's pins, counted from the clock edge at the clock pin.

================  ===========================  ===========================  ===================
Ports             SS, least / most             FF, least / most             Budget in the SDC
================  ===========================  ===========================  ===================
``dec_ready``     input 279.1 / 924.4 ps       input 173.1 / 796.6 ps       input 0 / 590 ps
``dec_*`` out     output -334.4 / 190.9 ps     output -206.6 / 296.9 ps     output 0 / 470 ps
``mgmt_*`` in     input 300.2 / 4853.7 ps      input 161.2 / 4688.8 ps      input 0 / 4500 ps
``mgmt_*`` out    output -353.7 / 4199.8 ps    output -188.8 / 4338.8 ps    output 0 / 4500 ps
================  ===========================  ===========================  ===================

With these, the parent's slack at the decoder inputs and register inputs
equals the block's own within 0.4 ps. At the outputs it is lower than the
block's own by the clock path credit that the block takes between the
launching register and the reference register (26.3 ps for ``dec_*`` and
48.3 ps for ``mgmt_*`` at SS), which a timing model cannot carry.
``dec_ready`` has the least setup slack of any port, 33.4 ps at SS. The
block's worst setup path lies inside it, at 23.7 ps in the same timing and
32.5 ps in sign-off's, where it runs into the counters of the register
block.
Every input is assumed to be driven like a ``BUFx4_ASAP7_75t_R`` and every
output to drive 10 fF.

``dec_ready`` drives only the skid buffer's enables, and no output depends on
it in the same cycle. The reset inputs are bounded to one period of their
domain (``set_max_delay -ignore_clock_latency``) and have no hold check.

Resets
------

Every reset input is active low, asserted asynchronously and released
through its domain's two-flop synchronizer, so a domain leaves reset on the
third or fourth rising edge of its clock after the input rises. The chip
must hold each reset for its minimum length with the domain's clock running.

================  =====================================  ========================================
Reset             Minimum length                         A reset of this domain alone
================  =====================================  ========================================
``core_rst_n``    16 core cycles (18.8 ns)               Every core flop, counter and register
                                                         returns to reset and every channel
                                                         becomes unsynchronized. The output stops
                                                         where it is, without ``dec_eop``. The
                                                         lanes take no beats and the register
                                                         port does not acknowledge until the
                                                         store is ready, on the eighth or ninth
                                                         ``core_clk`` edge after the release.
                                                         An access that had no acknowledge when
                                                         the reset came is carried out then.
``laneN_rst_n``   8 lane cycles and 16 core cycles       The lane's FIFO is flushed on both sides
                  (20.5 ns)                              and its packets are cut. The other lanes,
                                                         the tracker and the store go on.
``mgmt_rst_n``    8 management cycles (80 ns), with      The handshake returns to idle and
                  ``mgmt_req`` low                       ``mgmt_ack`` goes low. Core registers and
                                                         counters are untouched.
================  =====================================  ========================================

Scan
----

The block has two modes. In ``func``, ``scan_mode``, ``scan_en``,
``scan_clk`` and ``scan_in`` must be held low, and ``scan_out`` is held low
by the block. In ``shift``, ``scan_mode`` and ``scan_en`` are high, every
functional clock input is held low, every domain runs from ``scan_clk`` at
100 MHz, the reset synchronizers hold their domains out of reset and every
clock gate is open. All port budgets in ``shift`` are 4.5 ns against
``scan_clk``.

``scan_mode`` selects the clock of every domain and must be static during a
test. ``scan_en`` selects the scan input of every flop.

There are 16 chains of SDFH flops, stitched by location after placement, and
none crosses a domain. SDFH has only an inverting output, so a chain passes
each bit on inverted once a flop and once more for each inverter in it.

==========================  ==============  ======  ===============
Chains                      Domain          Flops   Output inverted
==========================  ==============  ======  ===============
0, 1                        lanes 0 and 1   1,248   no
8, 9                        lanes 2 and 3   1,248   no
3                           register port   81      yes
2, 5, 10                    core            1,503   yes
4, 6, 7, 11 to 15           core            1,504   no
==========================  ==============  ======  ===============

Chains 0 to 7 enter and leave at the north-west pins and chains 8 to 15 at
the south-west pins. The 21,614 flops were shifted end to end with a random
stream on run 40's final netlist by the own check ``scan_shift``.

A capture cycle (``scan_mode`` high, ``scan_en`` low) is not a timed mode of
the block. Every clock multiplexer passes ``scan_clk`` while ``scan_mode`` is
high, so each capture pulse clocks all six domains together, and the block
has no clock enable that would let one domain capture while another holds.
The tester keeps the functional clock inputs low in capture, as in shift. A
path inside one domain is covered by the functional timing, which has the
same tree below the multiplexer and a shorter period. A path between two
domains is timed in neither mode, and the insertion of the domains' trees
differs by far more than a flop's hold time (section Clocks). On the capture
pulse its endpoint can therefore take either the old or the new value of its
source.

Every crossing between domains ends in a synchronizer or is read from a lane
FIFO, and the registers in the table below are the only scan flops that
capture from another domain. The rule for pattern generation is:

* Every pattern may capture in all six domains at once. The tester cannot
  pulse one domain alone.
* The pattern generator must treat each register in the table as unknown
  after every capture pulse, and let that unknown propagate through any
  later pulse of the same pattern.
* The tester must not compare these registers when the chains are unloaded.

No pattern then depends on a path between domains. The reset synchronizers
are not in the chains, and ``scan_mode`` holds their outputs, so they need
no mask.

=======================================================  ==========  ==========  =====
Register                                                 Domain      Source      Flops
=======================================================  ==========  ==========  =====
``g_lane[N].u_rx.u_fifo.g_sync[*].u_write_gray.stage1``  core        lane N      5
``g_lane[N].u_rx.u_fifo.u_overflow.u_sync.stage1``       core        lane N      1
``g_lane[N].u_reader.beat``                              core        lane N      72
``g_lane[N].u_rx.u_fifo.g_sync[*].u_read_gray.stage1``   lane N      core        5
``u_registers.u_request_sync.stage1``                    core        management  1
``u_registers.command_we``                               core        management  1
``u_registers.command_addr``                             core        management  12
``u_registers.command_wdata``                            core        management  32
``u_reg_port.u_ack_sync.stage1``                         management  core        1
``u_reg_port.mgmt_rdata``                                management  core        32
=======================================================  ==========  ==========  =====

The first four rows are repeated for each lane, so 411 flops are masked in
all, as counted by name in run 40's final netlist. The names are those of
the final netlist, which keeps the RTL hierarchy in its instance names.

Power
-----

``VDD`` and ``VSS`` are the only supplies. The block's grid has M1 and M2
rails, M5, M6 and M7 straps, and M8 and M9 straps for power only. The supply
pins are the twelve M9 straps of each rail, 1.6 um wide and running the full
core height, each rail's straps at a 21.6 um pitch (``VDD`` from x = 242.48
um westwards, ``VSS`` 2.6 um to the west of each ``VDD`` strap).

Sign-off's static IR analysis assumes a flip-chip feed: a 12 um bump for each
rail on a 43.2 um grid, on every other M9 strap of that rail, each bump
feeding its strap at three points, 24 bumps a rail in all. ``VDD`` bumps
stand at x = 5.68 um and every 43.2 um to 221.68 um, ``VSS`` bumps at x =
24.68 um and every 43.2 um to 240.68 um, both at y = 21.6, 64.8, 108.0 and
151.2 um, with the outer feed points 6 um above and below. On run 40 the
analysis fed 0.7 V with the workload's power of every instance and found a
worst static drop of 1.36% on ``VDD`` and 1.43% on ``VSS``, against a limit
of 3%. A chip that feeds the block more sparsely must repeat the analysis.

The SRAMs took these figures in that analysis. They are sign-off's power of
the workload at its own corner, and exceed the 12.8 mW that the
Specification's section Power and idle estimates for 850 MHz.

======================================  =========  =======
SRAM                                    Macro      Power
======================================  =========  =======
window RAM (``u_tracker``)              64x256     2.23 mW
bank 0 to 3 (``u_store.u_writer``)      256x128    2.51, 2.51, 2.50, 2.49 mW
descriptor table (``u_store.u_slots``)  2048x39    1.73 mW
free list (``u_store.u_free_list``)     256x32     0.89 mW
all seven                                          14.86 mW
======================================  =========  =======

The block draws 20.44 mW in all under the workload (sign-off's power check),
of which 14.86 mW in the SRAMs. Both the power and the IR figures are
estimates, because the SRAMs' power is only what their Liberty views give.

Spare cells
-----------

Release 1.8's layout holds 28 clusters of spare cells for metal-only fixes,
364 cells and 43.7 um2 in all. They are in the GDS and the netlist like any
other cell, and need nothing from the chip. Each cluster is one row of
abutted RVT cells: one ``SDFHx1`` scan flop, two ``NAND2x1``, two ``NOR2x1``,
two ``INVx1``, one ``AOI21x1``, one ``OAI21x1``, one ``AO22x1`` (a mux with
an inverter), one ``XOR2x1``, one ``BUFx8`` and one ``TIELOx1`` that ties
every input.

======================  =====  ==============================================
Where                   Count  Clusters
======================  =====  ==============================================
50 um grid              18     ``grid_<row>_<column>``, none in the lane strip
lane readers            4      ``reader0`` to ``reader3``
lane receiver fences    4      ``fence0`` to ``fence3``, inside each fence
activity gate           2      ``wake`` at its enable logic, ``gate`` at the
                               ``core_clk`` pin
======================  =====  ==============================================

The grid points ``grid_2_1`` and ``grid_3_1`` get no cluster in this layout,
because they lie within half a pitch of ``wake`` and ``reader0``. On run 40's
layout every standard cell lies within 55.6 um of a cluster, counted as the
Manhattan distance from the cell's origin to the cluster's centre, and 99%
lie within 42.8 um. Of the 105 cells beyond 50 um, 104 lie along the north
edge between x = 47 and 62 um, at the west end of the register port pins,
with ``reader0`` or ``fence0`` nearest. A fix there needs the cluster's
``BUFx8`` to keep the spare's slew (Specification, section Spare cells).
Every spare cell is named ``spare_<cluster>_<cell>``. Outputs are open, and the flop's clock is tied low, so the spares draw only
leakage. All 28 spare flops are unused and on no scan chain. A later ECO
that uses one puts it on a chain of its domain and gives the new chain
length.

Release 1.8
-----------

Release 1.8 mends three faults of release 1.7's RTL that were seen at the
ports. Its layout is a new run of the flow from synthesis, not an ECO. The
Interface states the rules at the ports (sections Lanes and Where requests
meet).

For the chip:

* An in-order packet cuts through when its channel has nothing queued, no
  other packet is being written, waits to leave or is leaving, no channel
  waits for an end beat and ``FREE_BLOCKS`` reads at least 237. Early packets
  that wait for their filler may therefore hold up to 19 blocks, and the
  packet still cuts through and meets the latency figure (Specification,
  section Latency and throughput). With more held it is stored and leaves
  after its end beat.
* A run member or chained packet that is still being written when its turn
  comes is read behind its writer only while ``FREE_BLOCKS`` reads at least
  213 with its own blocks reserved. Otherwise its channel waits for the
  packet's end beat, and a channel for each lane can wait this way at once.
* A lane's discarded packet no longer waits while the blocks of another
  discard are freed, so the lane's next packet follows at once. A lane that
  sends packets of four beats or more at the lane rate does not overflow its
  FIFO behind a discard.
* The LEF keeps the outline, the obstructions, the supply straps and every
  pin's side and layer. The pin placement of the new run moved 237 of the
  566 pins along their edges: all 146 ``dec_*`` pins, all 81 ``mgmt_*``
  pins, ``scan_clk``, ``scan_en`` and ``scan_mode``, which trade places among
  themselves on the north edge, and ``scan_out[8]`` to ``scan_out[12]``,
  ``scan_out[14]`` and ``scan_out[15]``, which trade places among themselves
  on the south edge. The lane pins, ``core_clk``, ``core_rst_n`` and the
  other scan pins keep their places. The two LEFs differ only in the shapes
  of the moved pins.
* Each Liberty model keeps release 1.7's 564 signal pins and two supply
  pins, and its 1,052 arcs: 345 setup, 339 hold, 356 clock to output and 12
  clock tree arcs, each between the same pins. The six clocks keep their
  pulse width and period checks. The values are those of the new layout
  (sections Clocks and Port budgets).
* The netlist and the SPEF are new, and so are the scan chains. They hold
  21,614 flops against release 1.7's 21,666, with the lengths and
  inversions of section Scan, so a tester program of release 1.7 must be
  generated again. The masked registers of section Scan keep their names and
  counts.
* The layout keeps 28 spare clusters, two of them at other grid points
  (section Spare cells).

Release 1.7
-----------

Release 1.7 mends one fault of release 1.6's RTL at the ports. Its layout is
a new run of the flow from synthesis, not an ECO. The Interface states the
rules at the ports (sections Lanes and Output).

For the chip:

* A packet that the block read while its lane still sent it was no longer
  cut for buffer space. Release 1.6 cut it whenever fewer than 86 blocks
  were unreserved, whatever the lane's pace.
* A packet cut through only into an empty buffer (``FREE_BLOCKS`` read
  256) while nothing else was being written or waited to leave, and was
  otherwise stored. Release 1.8 lets early packets that wait for their
  filler hold up to 19 blocks beside it.
* A run member or chained packet still being written when its turn came was
  read behind its writer only while ``FREE_BLOCKS`` read at least 232, and
  otherwise its channel waited for the packet's end beat. One channel could
  wait at a time. Release 1.8 sets the bound to 213 and lets a channel wait
  for each lane.
* The LEF kept the outline, the obstructions, the supply straps and every
  pin's side and layer. The pin placement of the new run moved 234 of the
  566 pins along their edges: all 146 ``dec_*`` pins, 78 of the 81
  ``mgmt_*`` pins (all but ``mgmt_addr[2]``, ``mgmt_addr[3]`` and
  ``mgmt_rdata[12]``), ``scan_clk``, ``scan_en`` and ``scan_mode``, and
  ``scan_out[8]`` to ``scan_out[12]``, ``scan_out[14]`` and ``scan_out[15]``,
  which traded places among themselves on the south edge. The lane pins,
  ``core_clk``, ``core_rst_n`` and the other scan pins kept their places.
  The two LEFs differed only in the shapes of the moved pins.
* Each Liberty model kept release 1.6's 564 signal pins and two supply
  pins, and its 1,052 arcs, each between the same pins, with the values of
  release 1.7's layout.
* The netlist and the SPEF were new, and so were the scan chains. They held
  21,666 flops against release 1.6's 21,576, so a tester program of release
  1.6 had to be generated again. The masked registers kept their names and
  counts.
* The layout held 28 spare clusters, one fewer than release 1.6's.

Release 1.6
-----------

Release 1.6 mends eight faults of release 1.5's RTL that were seen at the
ports. Its layout is a new run of the flow from synthesis, not an ECO.
Releases 1.4 and 1.5 fixed the lane reader by a metal-only and a functional
ECO on release 1.3's layout. Those fixes are now part of the RTL, and the
ECOs remain at commit abcbd17 but play no part in its layout. Run 35
(commit 8a224de) signed release 1.6 off.

For the chip:

* The LEF kept the size, the obstructions and the supply straps of release
  1.5. The pin placement of the new run moved 231 of the 566 pins along
  their edges: every ``dec_*`` and ``mgmt_*`` pin, ``scan_clk`` and
  ``scan_en``, and ``scan_out[13]`` and ``scan_out[14]``, which swapped
  places.
* Each Liberty model kept release 1.5's pins and arcs, each between the same
  pins, with the values of release 1.6's layout.
* The netlist was new, and so were the scan chains. They held 21,576 flops
  against release 1.5's 21,558, so a tester program of release 1.5 had to be
  generated again. The masked registers kept their names and counts.
* A packet that the block reads while its lane still sends it is cut when the
  lane falls more than 32 core cycles behind a pace of one line every 4.5 core
  cycles (Interface, section Lanes).
* Early packets may hold or reserve at most 48 blocks, down from 64, and
  every accepted packet keeps its reserve of 24 blocks until its end beat has
  been read and the previous packet of its lane has ended (Interface, section
  Verdicts).
* A core reset withdraws an acknowledge that has not yet reached
  ``mgmt_ack``, and the access is done again after the reset (Interface,
  sections Register port and Resets).
* The other mends bring the block into line with what the Interface and the
  Specification already stated: a packet no longer leaves twice after a long
  run behind a ``dec_ready`` stall, one channel keeps its rate on four full
  lanes, a positive offset near 2^31 falls under verdict rule 9, and a lane
  reset no longer counts an overflow. The RTL's assertions are off in scan, which
  matters only in simulation.

Sign-off
--------

Release 1.8 is judged by release run 41, which rebuilds run 40's layout
from a clean clone. A sign-off run of the 21 layout and timing checks on
run 40's layout, with timing at SS, TT and FF in both modes on parasitics
extracted afresh, passed every one and gave the figures below. Its bench,
coverage, mutant, gate simulation and fault checks were not run
(``runs/handoff_release_1_8.rst``).

===============================  ==========================================
Item                             Run 40
===============================  ==========================================
setup, ``func``                  +32.5 ps at SS, +279.5 ps at FF
hold, ``func``                   +41.1 ps at SS, +11.1 ps at FF
hold and removal, ``shift``      +8.0 ps and +30.0 ps at FF
static IR drop                   1.36% ``VDD``, 1.43% ``VSS`` (limit 3%)
LVS                              clean
DRC                              no marker outside the classes that stock
                                 blocks break, on 99 of 494 windows
routing                          M7 and below for signals, M8 and M9 power
                                 only
===============================  ==========================================

Open items
----------

* While ``scan_mode`` is high the outputs carry scan data, and no port rule
  holds (Interface, section Scan mode). ``mgmt_rdata`` reads 0 again only
  after the next management reset.
* The SRAM timing views are typical only, so every SRAM path is an estimate,
  and the SRAMs have no layout in the GDS. The power and IR figures of
  section Power are estimates as well.
* DRC runs on part of the die's windows only (section Sign-off).
* A capture cycle in scan is not timed, and the patterns rely on the masks
  of section Scan.
* The pin budgets above come from the block's own timing of run 40 through
  the router's timer. Sign-off's timing of the same layout reads the worst
  decoder output slacks higher, by 47.1 ps (setup) and 30.8 ps (hold) at SS
  and by 21.5 ps and 15.1 ps at FF, and the ``dec_ready`` hold slack higher
  by 30.5 ps at SS and 29.5 ps at FF. The other port slacks of the two
  timings agree within 9.3 ps. The cause has not been looked into.
