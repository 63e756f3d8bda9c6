AMARYLLIS-ARB integration notes
===============================

``amaryllis_arb`` is delivered as one hard block of 255.80 x 183.33 um in
ASAP7, with its supply pins on M9 and signal pins on M4 and M5 at its edges.
These notes give what the chip needs to place, connect, clock and test it.
The behaviour at the ports is in the Interface document and the design in the
Specification. The sign-off figures and the open items come from run 28,
release 1.4 (commit f14c670), built from a clean checkout and judged by one
whole sign-off run at the release bars (``runs/closing.rst``). Its layout is
release 1.3's with the metal-only ECO of section Release 1.4 ECO. The pin,
clock and budget tables were measured on run 10 (the frozen RTL of commit 2f473c1, flow of commit
cdd3b75), whose outline and pins run 19 keeps; the views of run 19 were
read back against its own timing in ``runs/handoff.rst`` and
``runs/lane_clocks.rst``. Since run 10 the core clock passes an activity gate
behind its mux (Specification, section Clocking), which needs nothing from the
chip: the clock at the pin and its budgets are as before, and the arrivals of
run 19 are in the hand-off check.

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
block's own timing of the same layout (``runs/handoff.rst``).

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
``dec_*`` (146)                           east   y 1.16 to 182.22
``core_clk``, ``core_rst_n``              north  x 127.93 and 128.89
``mgmt_*`` (81)                           north  x 51.08 to 80.84
``scan_clk``, ``scan_mode``, ``scan_en``  north  x 1.16 to 38.03, 19 pins in all
``scan_in[7:0]``, ``scan_out[7:0]``       north  x 1.16 to 38.03, with the three above
``scan_in[15:8]``, ``scan_out[15:8]``     south  x 1.16 to 38.03 (16 pins)
``VDD``, ``VSS``                          M9     twelve straps each, see Power
========================================  =====  =========================================

The lanes are in lane order from north to south, and each lane's pins spread
over its quarter of the core height with the data bits above and below the
clock, reset, valid and control pins. The receive block must line up its
four lanes along the west edge in the same order. The decoder pins run
the whole east edge, beside the descriptor table.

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
tree balances against. The timing models give the same figures within 0.4 ps
(``runs/handoff.rst``).

================  ===================  ===================
Clock             SS, earliest/latest  FF, earliest/latest
================  ===================  ===================
``core_clk``      247.7 / 335.8 ps     159.6 / 215.6 ps
``lane0_clk``     86.9 / 258.4 ps      53.7 / 154.8 ps
``lane1_clk``     87.7 / 254.5 ps      53.8 / 154.1 ps
``lane2_clk``     87.3 / 235.5 ps      53.6 / 144.0 ps
``lane3_clk``     87.8 / 239.4 ps      54.0 / 147.4 ps
``mgmt_clk``      281.8 / 334.9 ps     151.9 / 180.6 ps
================  ===================  ===================

A lane clock's registers include its FIFO storage behind the entry gates. Its
73 capture flops alone see 113.5 to 114.2 ps at SS and 70.3 to 70.6 ps at FF,
with at most 3.0 ps of skew (``runs/lane_clocks.rst``).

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
0     1227.3 / 195.0 ps         1226.8 / 224.4 ps
1     1133.0 / 252.6 ps         1181.0 / 254.7 ps
2     1085.1 / 306.7 ps         1156.7 / 279.3 ps
3     1066.5 / 327.9 ps         1148.0 / 287.4 ps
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
``dec_ready``     input 268.0 / 906.3 ps       input 171.7 / 790.4 ps       input 0 / 590 ps
``dec_*`` out     output -316.3 / 202.0 ps     output -200.4 / 298.3 ps     output 0 / 470 ps
``mgmt_*`` in     input 282.5 / 4834.1 ps      input 152.6 / 4679.4 ps      input 0 / 4500 ps
``mgmt_*`` out    output -334.1 / 4217.5 ps    output -179.4 / 4347.4 ps    output 0 / 4500 ps
================  ===========================  ===========================  ===================

With these, the parent's slack at the decoder inputs and register inputs
equals the block's own within 0.4 ps. At the outputs it is lower than the
block's own by the clock path credit that the block takes between the
launching register and the reference register (21 ps for ``dec_*`` and 47 ps
for ``mgmt_*`` at SS), which a timing model cannot carry. Every input is
assumed to be driven like a ``BUFx4_ASAP7_75t_R`` and every output to drive
10 fF.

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

=====================  =========================  ======  ==================
Chains                 Domain                     Flops   Output inverted
=====================  =========================  ======  ==================
0, 1                   lanes 0 and 1              1,248   no
8, 9                   lanes 2 and 3              1,248   no
3                      register port              81      yes
2                      core                       1,501   yes
4, 6, 10, 13           core                       1,497   yes
5, 7, 11, 12, 14, 15   core                       1,498   no
=====================  =========================  ======  ==================

Chains 0 to 7 enter and leave at the north-west pins and chains 8 to 15 at
the south-west pins. The 21,550 flops were shifted end to end with a random
stream on the final netlist of release 1.4 by the own check ``scan_shift``
(run 27). Release 1.4's metal-only ECO put four spare flops on chain 2, which
had 1,497 flops in release 1.3 (section Release 1.4 ECO).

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
all. The names are those of the final netlist, which keeps the RTL
hierarchy in its instance names.

Power
-----

``VDD`` and ``VSS`` are the only supplies. The block's grid has M1 and M2
rails, M5, M6 and M7 straps, and M8 and M9 straps for power only. The supply
pins are the twelve M9 straps of each rail, 1.6 um wide and running the full
core height, each rail's straps at a 21.6 um pitch (``VDD`` from x = 242.48
um westwards, ``VSS`` 2.6 um to the west of each ``VDD`` strap).

Sign-off's static IR analysis assumed a flip-chip feed: a 12 um bump for each
rail on a 43.2 um grid, on every other M9 strap of that rail, each bump
feeding its strap at three points, 24 bumps a rail in all. ``VDD`` bumps
stand at x = 5.68 um and every 43.2 um to 221.68 um, ``VSS`` bumps at x =
24.68 um and every 43.2 um to 240.68 um, both at y = 21.6, 64.8, 108.0 and
151.2 um, with the outer feed points 6 um above and below. The
analysis fed 0.7 V with the workload's power of every instance and found a
worst static drop of 1.60% on ``VDD`` and 1.68% on ``VSS``, against a limit
of 3%. A chip that feeds the block more sparsely must repeat the analysis.

The SRAMs took these figures in that analysis. They are sign-off's power of
the workload at its own corner, and exceed the 12.8 mW that the
Specification's section Power and idle estimates for 850 MHz.

======================================  =========  =======
SRAM                                    Macro      Power
======================================  =========  =======
window RAM (``u_tracker``)              64x256     4.25 mW
bank 0 to 3 (``u_store.u_writer``)      256x128    2.51, 2.51, 2.50, 2.49 mW
descriptor table (``u_store.u_slots``)  2048x39    1.73 mW
free list (``u_store.u_free_list``)     256x32     0.89 mW
all seven                                          16.88 mW
======================================  =========  =======

The block draws 23.40 mW in all under the workload (sign-off's power check),
of which 16.88 mW in the SRAMs.

Spare cells
-----------

From release 1.3 the layout holds 28 clusters of spare cells for metal-only
fixes: 364 cells, 43.7 um2, 0.31% of the function's cell area (run 22). They
are in the GDS and the netlist like any other cell,
and need nothing from the chip. Each cluster is one row of abutted RVT cells:
one ``SDFHx1`` scan flop, two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, one
``AOI21x1``, one ``OAI21x1``, one ``AO22x1`` (a mux with an inverter), one
``XOR2x1``, one ``BUFx8`` and one ``TIELOx1`` that ties every input.

======================  =====  ==============================================
Where                   Count  Clusters
======================  =====  ==============================================
50 um grid              18     ``grid_<row>_<column>``; none in the lane strip
lane readers            4      ``reader0`` to ``reader3``
lane receiver fences    4      ``fence0`` to ``fence3``, inside each fence
activity gate           2      ``wake`` at its enable logic, ``gate`` at the
                               ``core_clk`` pin
======================  =====  ==============================================

Every standard cell of the final layout lies within 48.4 um of a cluster
(``runs/spares.rst``). Every spare cell is named ``spare_<cluster>_<cell>``.
Outputs are open, and the flop's clock is tied low, so the spares draw only
leakage. An unused spare flop is on no scan chain, so the chain lengths of
section Scan are unchanged. A later ECO that uses one puts it on a chain of
its domain and gives the new chain length.

Release 1.4 ECO
---------------

Release 1.4 fixes design review G7 (a lane held in reset kept the core
clock's activity gate open) as a metal-only ECO on release 1.3's layout
(``eco/``, record ``runs/eco_g7.rst``). It joins 24 spare cells, six from
each lane reader's cluster (an inverter, a NAND2, a NOR2, the scan flop, the
XOR2 and the BUFx8). The stage rerouted the 46 nets that it touched, and
sign-off counts 47 nets whose wires differ. No cell was added, removed,
moved or resized, and the power grid's M8 and M9 and the vias up to them are
unchanged (sign-off ``frozen`` against the rebuilt base, run 27).

For the chip:

* The pins, their order, the outline and the LEF are unchanged: the LEF of
  the ECO layout equals release 1.3's byte for byte (run 27 against run 26).
* Each Liberty model keeps its pins and its arcs. Values move where a
  port's arc goes through the core clock tree, which gained four sinks: at
  most 4.2 ps at SS, on ``core_clk``'s own arcs, and 0.7 ps at FF.
* The netlist gains four flops on scan chain 2 (section Scan), so a tester
  program of release 1.3 needs the new chain length and each flag's place in
  it. The unused spare flops fall from 28 to 24.
* Nothing else differs at the ports: the fix changes only when the activity
  gate closes and opens (Specification, section Clocking, Core activity gate).

Release 1.5 ECO
---------------

Release 1.5 fixes design review G8 (the lane reader took its lane's flush,
which rises asynchronously to the core clock, directly into many registers)
as a functional ECO on release 1.4's layout (``eco/``, record
``runs/eco_g8.rst``). Each lane reader now takes the flush through a
two-flop synchronizer on the free core clock. The ECO adds 112 logic cells
(per lane the two flops, five inverters and buffers, 20 AND2 gates that
restate resets that release 1.4's synthesis had carried on the flush, and for
lanes 1 and 2 the valid flag's two gates) and 9 one-site fillers in place of
404 fillers, and joins four spare cells. Every cell of release 1.4 keeps its
master and place, and the power grid's M8 and M9 and the vias up to them are
unchanged (sign-off ``frozen`` against the rebuilt release 1.4 layout).

For the chip:

* The pins, their order, the outline and the LEF are unchanged: the LEF
  equals release 1.4's byte for byte (``make handoff`` of the layout of commit 34ad965
  against run 28's).
* Each Liberty model keeps its 566 pins and 1,052 arcs. At SS every value is
  within 1 ps of release 1.4's except the setup arc of ``lane2_rst_n`` to
  ``lane2_clk``, which moved by up to 11.6 ps with the rerouted nets near
  lane 2's FIFO.
* The netlist gains eight flops on the core's scan chains (section Scan), so
  a tester program of release 1.4 needs the new chain lengths.
* At the ports a lane reset reaches the reader on the third or fourth
  ``core_clk`` edge after ``laneN_rst_n`` falls, two edges later than before,
  and the reader reads its FIFO again two edges later after the reset ends
  (Interface, section Resets). Packet latency is unchanged.

Sign-off
--------

Release 1.4 (run 28, commit f14c670) was judged by one whole sign-off run at
the release bars, with timing at SS, TT and FF in both modes, on parasitics
extracted afresh, with the ECO layout compared against the rebuilt release
1.3 base, and by the project's own checks. The verdict was ``SIGNOFF PASS
amaryllis_arb: 31 passed; not applicable: antenna, rebuilt, levels``, and
every own check passed.

===============================  ==========================================
Item                             Run 28
===============================  ==========================================
setup, ``func``                  +48.2 ps at SS, +309.8 ps at FF
hold, ``func``                   +35.6 ps at SS, +12.3 ps at FF
hold and removal, ``shift``      +12.3 ps and +31.0 ps at FF
static IR drop                   1.38% ``VDD``, 1.43% ``VSS`` (limit 3%)
idle power                       14.05% of load power, 14.06% with lane 0
                                 held in reset (limit 15%)
frozen against the base          0 cells added, removed, resized or moved,
                                 47 nets rerouted
LVS                              clean
DRC                              no marker outside the classes that stock
                                 blocks break, on 99 of 494 windows
routing                          M2 to M7 for signals, M8 and M9 power only
gate simulation                  every run on the synthesis and final
                                 netlists
===============================  ==========================================

Open items
----------

* While ``scan_mode`` is high the outputs carry scan data, and no port rule
  holds (Interface, section Scan mode). ``mgmt_rdata`` reads 0 again only
  after the next management reset.
* The SRAM timing views are typical only, so every SRAM path is an estimate,
  and the SRAMs have no layout in the GDS.
* DRC ran on 99 of the die's 494 windows.
* A capture cycle in scan is not timed, and the patterns rely on the masks
  of section Scan.
* The power and IR figures of section Power come from run 10's analysis.
  Run 28's sign-off gave 20.61 mW in all at TT and a static drop of 1.38% on
  ``VDD`` and 1.43% on ``VSS``.
* The pin budgets above come from the flow's own timing of run 10. Sign-off's
  timing of that layout read the decoder and register port slacks up to
  40 ps higher, for a reason not yet found.
