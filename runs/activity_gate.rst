Core activity gate
==================

Run 14 missed the idle limit at 19.15%, and 626 uW of its 1,510 uW idle power
was the core tree above the unit gates, which ran at 850 MHz while every unit
gate was closed. Release 1.1 puts the activity gate ``u_core_gate`` behind the
core clock mux (Specification, section Clocking, subsection Core activity gate).
The design was reviewed before its RTL was written (Design review, section Core
activity gate), and the RTL follows the findings G1 to G6.

All runs below start from synthesis of the RTL named, on eight threads. The
clock tree stage was judged with the idle power check on its own netlist and
estimated parasitics (``make idle_power_ratio CHECK_STAGE=cts``). On run 14's
clock tree database the same estimate reads 19.88%, against 19.15% on its final
layout.

Clock tree trials
-----------------

=====  ==========================================  =========  =======  =========  ========
Run    What                                        Insertion  Free     Idle, est  Setup
=====  ==========================================  =========  =======  =========  ========
14     run 14's tree, for reference                350.4      n/a      19.88%     +23.6
16a    gate at the mux, tree builder left alone    380.7      187.9    16.33%     +4.8
16b    free branch on its own buffer, balanced     352.4      162.7    16.95%     +6.1
16c    16b, packer wake flop off ``dec_ready``     349.7      178.3    15.96%     +17.3
=====  ==========================================  =========  =======  =========  ========

Insertion is the latest core register in ps, free is the idle power of the
free branch in uW, and setup is the clock tree stage's own worst slack in ps,
all with estimated parasitics.

* **16a.** The tree builder took the activity gate as one more sink of the mux
  net and put two buffers in front of it, so the gate's clock pin sat at 152.8 ps
  and the latest register at 380.7 ps even after 137 trunk buffers turned SLVT.
* **16b.** The free flops now hang from ``core_free_root`` beside the gate, and
  the mux net has only the two loads, so the gate's clock pin follows the mux
  directly. A loop after the tree adds small buffers behind the free root until
  the free branch's mean arrival is within 5 ps of the gated registers'. The
  latest register came to 352.4 ps. The worst path was new: ``dec_ready`` to the
  packer's wake flop, at 9.1 ps, through the output and skid gate enables.
* **16c.** The packer's wake flop takes ``push`` in place of those two enables,
  which open only on ``push`` or a held skid word (the gate assertion still
  checks the full set). The path is gone.

Run 16
------

Run 16 is 16c with the bounded slot manager lookups (``equivalence.rst``) and
the lane balance search deepened to 16 cells, taken to the final layout. Its
final figures, from the project's own scripts on the extracted layout:

===============================  ==============  ==============
Figure                           Run 14          Run 16
===============================  ==============  ==============
Idle power ratio                 19.15%          14.39%
Idle standard-cell power         1,510 uW        1,160 uW
Load standard-cell power         7,881 uW        8,056 uW
Core tree above the gates, idle  626 uW          153 uW
Core gates' clock pins, idle     30.4 uW         6.1 uW
Window RAM, idle (estimate)      2,417 uW        129 uW
Core insertion / skew            337.0 / 32.6    330.8 / 46.5
===============================  ==============  ==============

The release run of the same design, run 19 (``closing.rst``), gave 14.13%
(1,136 uW idle against 8,040 uW under load), with 154 uW in the free branch
and a core insertion of 335.6 ps.

In run 16 the group above the gates is the free branch: ``core_free_root``,
20 buffers of the tree builder and the clock input buffer. It drew 153 uW,
against the 120 uW aimed at, mostly in the wires to the lane FIFOs at the west
edge, the packer at the east edge and the wake flops beside their units. The
window RAM's model draws its leakage only once its clock is gated.

Global routing of run 16 ended with 61 overflows with M6 derated 0.25. With
M6 at 0.10, the route stage of the same clock tree database ended global
routing with none and detailed routing with no violation, at +20.4 / +13.1 ps
of route-stage slack against +20.0 / +13.9 ps (``congestion.rst``).

Gate simulation of the resets run
---------------------------------

Run 16's whole sign-off run failed one gate run, ``+test=resets +seed=10`` on
the final netlist, from the random starts seed2, seed3 and ones (run 19: also
seed1). The bench reported ``mgmt_rdata is ffffffff after a mgmt reset,
before any access`` at 38.3, 48.3 and 58.3 ns. We ran the same case in the
simulator on run 16's final netlist with a random start and recorded the
bench's ports. In that window the bench's random start holds ``scan_mode``
high (13.05 to 58.55 ns) with ``mgmt_rst_n`` low:

* the bench's management reset check counts reset cycles only while
  ``scan_mode`` is low, so after two management clock edges in scan mode it
  judges ``mgmt_rdata`` as if the reset had ended;
* in scan mode the reset synchronizers hold every domain out of reset, as the
  Specification (section Modes) requires, and with ``scan_en`` toggling at
  random the management chain shifts bits into ``mgmt_rdata`` and
  ``mgmt_ack``.

The values that reach ``mgmt_rdata`` follow the order of the management
chain, which the scan stitching sets by clock arrival. Run 14's order left
zeros there, run 16's and run 19's do not. The bench is locked, so the run
stays in ``signoff/pending``. The RTL bench, the synthesis netlist and the
other 23 gate runs pass.

Not done
--------

* The lane capture gates were not taken up again, although the ratio is
  within a point of the limit. They would take the 292 lane capture flops
  (110 uW idle) off the forwarded clocks, but the clock tree script must
  first build each capture branch behind its gates within the 120 ps lane
  insertion, of which run 19 uses 116.3 ps.
* A lane held in reset keeps the activity gate open (finding G7). It is listed
  as a weakness.
