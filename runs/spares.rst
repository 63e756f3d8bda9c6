Spare cells (runs 22 and 24)
============================

Run 22 is the first layout with spare clusters (commit 30d5637, the
specification's section Floorplan, subsection Spare cells). The clusters are
fixed in the global placement stage (``flow/spares.tcl``) before the
placement that the logic gets, so every later stage places and routes around
them.

.. image:: spares.png

``spares.png`` is the placed layout of runs 22 and 24, which share one
placement, with each cluster marked in red and named. ``make picture-spares``
(``flow/picture_spares.py``) draws it. The dark boxes are the macros and the
blue frames the lane fences.

Plan against placed
-------------------

The stage log gives each cluster's target and the centre of its row span:

::

   spares: reader0    target   83.10  145.96 placed   83.19  145.66 moved  0.16 um
   spares: reader3    target   78.97  119.86 placed   79.03  119.47 moved  0.16 um
   spares: wake       target   41.29  113.40 placed   41.39  113.00 moved  0.16 um
   spares: gate       target  127.93  181.98 placed  128.01  181.84 moved  0.16 um
   spares: fence1     target   15.98  114.31 placed   16.07  114.08 moved  0.16 um
   spares: grid_0_0 dropped, its target lies in a lane fence, whose own cluster serves it
   spares: grid_2_1 dropped, within half a pitch of reader3
   spares: grid_2_3   target  149.04  114.31 placed  131.84  114.08 moved 17.22 um
   spares: 28 clusters, 364 cells, 43.7 um2, 0.10% of the core and 0.31% of the function's 14086 um2 of cells

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Clusters
     - Placed
     - Notes
   * - grid, 24 centres
     - 18
     - four centres lie in the lane strip and two within half a pitch of
       ``reader3``; eleven clusters moved 1 to 17 um off macro halos, the
       others by under a row
   * - lane readers
     - 4
     - within 0.2 um of the readers' centres in the trial placement; in the
       final layout 1.6 to 11.1 um from each reader's centre
   * - wake logic
     - 1
     - at the centre of the three levels ahead of the gate's enable
   * - ``core_clk`` pin
     - 1
     - beside the core clock's pin buffer, mux and free branch root
   * - lane fences
     - 4
     - in each fence's middle, in its group

The activity gate itself does not stay at the pin. The clock tree stage puts
it beside the mux there, and the legalizer then moves it about 64 um south
down the pair channel between banks 0 and 1, as it did in run 21 (127.7,
112.3 um there, 126.6, 118.0 um here). Its nearest cluster in the final
layout is ``grid_2_3``, 9.3 um away, so the gate has a cluster beside it,
though not the one the plan names for it.

Reach
-----

``make spare-reach`` (``flow/spare_reach.py``) reads the final DEF of run
24 and
measures, for every standard cell but fill and taps, the Manhattan distance
from its origin to the nearest cluster centre:

::

   spare_reach: 28 clusters, 364 spare cells, 97674 other cells
   spare_reach: distance to the nearest cluster, max 48.4 um, 99% within 40.6 um, 90% within 32.2 um, 0 cells beyond 50 um
   spare_reach: u_core_gate.u_icg at 126.6 118.0 um, nearest cluster grid_2_3 at 9.3 um

Every cell is within the 50 um that the pitch was derived from. The 43.7 um
of an undisturbed grid is exceeded by 197 cells, where a cluster moved off a
macro halo or was dropped.

Checks
------

* The scan shift check traces 16 chains of 21,546 flops, as in run 21, and
  lists the 28 spare flops as unused, with clock and inputs tied and output
  open. On a copy of the final netlist whose ``spare_gate_flop`` took its D
  input from ``core_rst_n``, the check failed with
  ``scan_shift: FAIL 21546 flops on chains, 21547 scan flops in the netlist``.
* The floorplan check reports
  ``21546 scan flops, 0 plain , 28 unused spare flops off the chains`` and
  ``16 scan chains hold 21546 of 21546 scan flops``. The starting utilization
  it holds to 54% counts the synthesized netlist only, so spares do not enter
  it.
* The routing stage's check that every scan enable is 1 in shift mode skips
  the spares, whose SE pins are tied low.
* Global placement's unconstrained endpoint check passed with the spares in.

Power
-----

The spare cells have a row of their own in the idle power breakdown
(``make idle_power_ratio``). On run 24, the layout of release 1.3, they
leak 0.6 uW under load and in the idle window, 0.05% of the 1.126 mW idle
figure. Idle power did not rise with them:

================  =========  ==========  ==========
Run               Idle mW    Load mW     Ratio
================  =========  ==========  ==========
21 (release 1.2)  1.136      8.040       14.13%
22 (spares)       1.097      8.004       13.71%
24 (release 1.3)  1.126      8.005       14.07%
================  =========  ==========  ==========

Run 24 differs from run 22 by the lane storage trees' SLVT cells
(``closing.rst``, runs 22 to 25), which add their leakage to the idle
window.

Not checked
-----------

* No ECO has used a spare yet, so the tie-off and reconnection of a used
  spare are only described, not exercised.
* The pitch rests on the Liberty tables with the platform's average wire,
  not on extracted wires.
