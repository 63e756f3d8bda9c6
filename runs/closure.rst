Closing the back end
====================

Run 8 took the RTL of commit 4ea7a2a, with the lane reader and FIFO fixes,
through a flow changed in five places, and was judged by sign-off's slack,
electrical, clocks, placement, routing, LVS, crossings and DRC groups (flow
of commit 0355502). Run 9 is the same RTL with LVT clock trees and threshold
recovery (flow of commit 32be726), judged by the own scripts; a whole sign-off
run on it was stopped after its first 18 groups had passed, when the RTL
clock gates came in. Run 10 is the RTL of commit 2f473c1, with clock gates on
five more units, and the flow of commit cdd3b75, judged by one whole
``make signoff``.

Shift mode
----------

Run 5 missed hold in shift mode by 91 ps and reset removal by 100 ps. In
shift mode every domain runs on ``scan_clk``, so the lane FIFO words reach
the core readers across what are two clocks in ``func``, ``scan_in`` reaches
the first flop of each chain, and the reset inputs reach their
synchronizers. The flow repaired hold in ``func`` only. Each stage from the
clock trees on now defines a shift scene at both corners beside the
functional ones (``flow/modes.tcl``), so every repair pass covers both
modes. ``constraints/shift.sdc`` holds the functional clock inputs low, as
the tester does, since otherwise the layout tool saw gated-clock checks on
the clock multiplexers.

Core size
---------

The core was sized from the synthesized cell area before the scan flops
were swapped in, and started at 57.72%. The floorplan now swaps them in
first. With 13,902 um2 of cells and 10,912 um2 of macros the core is
253.64 x 181.17 um (45,952 um2), the die 255.80 x 183.33 um, and both the
floorplan check and the outline script read 54.00%.

Power grid vias
---------------

The M8 straps lay on every fourth M6 strap and were joined by via stacks
along the shared track. That drew one M7 plate the whole width of the core
(M7.W.2) and packed its V6 cuts 34 nm apart against the deck's 45 nm
(V6.S.1-2-3, 10,672 markers on run 5). Narrow M7 straps now cross the M6
and M8 straps with a 78 nm cut pitch. A grid-only test layout gave 2,700
V6.S.1-2-3 markers with the old grid and none with the new one, and run 8
has no marker outside the classes that stock blocks break too, on two
draws of windows.

Placement and clock trees
-------------------------

The placed worst path (-87.9 ps on run 6) is the window RAM's read data
through a ripple compare of ``seq - base`` into ``s2_below``, 27 cells all
within about 10 um, so neither the floorplan nor a region would help. Setup
repair after detailed placement brings it to +80.2 ps. The SRAM clock pins
had been hung higher up the core tree for an early read, which loaded the
upper nets with their 25 fF pins and pushed the registers behind them past
350 ps; the tree now balances them with the registers behind strong gates.
A scan-enable buffer that stayed in a lane fence after repair broke the
slew limit at 17 flops about 100 um away, so fence membership is worked out
afresh at each stage.

Idle power (run 9)
------------------

The trees are built of LVT buffers, and only the buffers on the way to the
latest core register turn SLVT (33 of them), until it arrives by 338 ps.
After repair on the global routes, SLVT and LVT logic cells with 25 ps of
setup slack move one threshold slower, keeping a 20 ps margin (2,135, 970
and 93 cells moved in three passes). The idle ratio went from 33.30% to
28.41%. Synthesis cannot add register-level gates, because every register
is clocked through its domain's clock multiplexer and the synthesis tool
takes no enable into a gate behind logic.

Clock gates in the RTL (run 10)
-------------------------------

On run 9, 1,549 of 21,490 flops still clocked with the feeds idle. Commit
2f473c1 put the register block, the heap, the lane readers, the output
packer and the tracker's flags behind clock gates whose enables cover every
cycle in which their registers can change. In the workload's idle window
every new gate stays closed except lane 3's reader while its last packet
drains (52 cycles), the packer (36) and the register block's event gate
(10). Idle power fell from 28.41% to 18.64% of load::

  idle_power_ratio: load window, standard cells 8.530 mW, SRAMs 4.770 mW
  idle_power_ratio: idle window, standard cells 1.590 mW, SRAMs 3.190 mW
  idle_power_ratio: FAIL idle power is 18.64% of the power under load, over 15%

What is left is mostly the core clock trunk down to the unit gates, the
lane capture branches, which the forwarded clocks keep running, and
leakage. The packer's slot bookkeeping (about 29 flops) still runs free,
because its enable would come from deep release reader logic.

Lane input balance (run 10)
---------------------------

On run 10's first layout, shift-mode hold repair padded every lane 1 input
but ``ctrl[1]`` and ``ctrl[3]``, and the lane's data spread came to 71.3 ps
against 60 at the slow corner (1,318.4 ps against 1,389.7 ps at the D pins).
After repair on the global routes, an input that arrives more than 15 ps
ahead of its lane's median now gets a buffer like repair's. Two went in, and
the widest spread is 42.3 ps (lane 2).

===============================  ===============  ===============  ===============  ===============
Figure                           Run 7            Run 8            Run 9            Run 10
===============================  ===============  ===============  ===============  ===============
Placed WNS, func, SS             -87.9 ps (6)     +80.2 ps         +80.2 ps         +73.3 ps
Setup, func, SS                  +69.2 ps (flow)  +63.7 ps         +34.6 ps (flow)  +45.1 ps
Hold, func, FF                   +9.6 ps (flow)   +8.1 ps          +8.5 ps (flow)   +9.5 ps
Hold, shift, FF                  -89 ps (run 5)   +8.1 ps          not taken        +8.1 ps
Removal, shift                   -100 ps (run 5)  +45.1 ps         not taken        +40.2 ps
Core insertion / skew, ps        335.2 / 127.3    322.1 / 36.5     327.1 / 39.7     335.8 / 39.9
Lane insertion, SS, ps           111 to 117       113.7 to 115.9   113.5 to 116.2   113.5 to 114.2
Lane data spread, SS, ps         14.9 (run 5)     49.9             40.3             42.3
Starting utilization             57.72%           54.00%           54.00%           54.04%
SLVT share                       1.9%             2.58%            0.52%            0.85%
Idle power ratio                 34.15%           not taken        28.41%           18.64%
Final cells                      81,821 (synth)   103,195          103,147          104,436
Global route overflow            2,488            1,325            1,362            3,275
Non-stock DRC markers            10,672 (run 5)   0                not run          0
===============================  ===============  ===============  ===============  ===============

Figures of runs 8 and 10 are sign-off's on extracted parasitics, except the
placed WNS (the flow's, after placement repair; run 10 read -45.8 ps before
it), the clock, spread, utilization, SLVT and idle figures, which are the own
scripts', and the overflow, which is global routing's last report before
detailed routing cleared it. Run 10's whole sign-off report is in
``signoff.rst``.
