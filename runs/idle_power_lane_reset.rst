Idle power with a lane held in reset
====================================

A feed that is down through the night holds its ``laneN_rst_n`` low. In
release 1.3 that lane's ``fifo_flush`` stays high, and it holds the reader's
control gate and the core activity gate open for as long as the reset lasts
(design review, row G7). Release 1.4 mends it with the metal-only ECO of
``eco/``. The idle power check now judges this case as well.

The check
---------

``make idle_power_ratio`` runs the workload twice on the netlist: as before,
and with ``+idle_reset_lane=$(IDLE_RESET_LANE)`` (lane 0 unless set). In the
second run the testbench pulls the lane's reset low 100 core cycles before the
idle window opens and releases it after the window closes, while the other
three feeds send idles. That idle window (the held window) is recorded and
its power taken at the slow corner like the others. Both idle figures are
divided by the load window of the normal run. The check fails if either is
over 15%, if either run fails, or if the held run's load window differs from
the normal one, which would mean that the plusarg changed the traffic.

Lane 0 is the default, and the choice should not matter: the G7 change is
the same six spare cells on every lane, and a held lane's own clock tree keeps
running in either release. Lane 3, whose reader lies far from the activity
gate, was run as well (below).

Runs
----

The runs use the layouts of release 1.4's build: the base layout (release
1.3's, rebuilt from the frozen design) and the final layout (the ECO on it),
each with its own extracted parasitics. Commands:

* ``make idle_power_ratio CHECK_STAGE=base``
* ``make idle_power_ratio``
* both again with ``IDLE_RESET_LANE=3``

On the base layout the new case fails:

::

  FIGURE idle_power_pct 14.07
  FIGURE idle_power_lane_reset_pct 19.38
  idle_power_ratio: FAIL idle power with lane 0 held in reset is 19.38% of the power under load, over 15%

On the ECO layout it passes:

::

  FIGURE idle_power_pct 14.05
  FIGURE idle_power_lane_reset_pct 14.06
  idle_power_ratio: pass

==================================  ===========  ===========
Figure (lane 0 held, SS)            Base         ECO
==================================  ===========  ===========
Load, standard cells                8.006 mW     8.022 mW
Idle                                1.126 mW     1.127 mW
Idle, lane 0 held in reset          1.552 mW     1.128 mW
Idle ratio                          14.07%       14.05%
Idle ratio, lane 0 held in reset    19.38%       14.06%
Core tree below the gates, held     397.2 uW     74.3 uW
Core clock gates, held              44.9 uW      6.0 uW
Lane reader registers, held         73.7 uW      10.9 uW
==================================  ===========  ===========

On the base layout the held lane adds 426 uW, nearly all of it in the core
tree below the activity gate (from 74.3 to 397.2 uW), at the gates' clock pins
and in the readers' registers. On the ECO layout the held window is within
0.7 uW of the normal idle window. The base layout's 19.38% is close to run
14's 19.15% without the activity gate, as the review expected.

With lane 3 held (``IDLE_RESET_LANE=3``) the figures are the same to within
0.05 points: 19.42% on the base layout (1.554 mW, the core tree below the
gates at 399.8 uW), which fails, and 14.06% on the ECO layout (1.127 mW),
which passes.

Not run or not checked
----------------------

* One seed (``+seed=1``), as in the normal case, and only lanes 0 and 3. A
  reset that falls while a packet is in flight is not in the window.
* The window opens 100 core cycles after the reset falls, so the edges that
  the gates pass at the fall and at the release are outside it. They are
  judged by the bench case ``lane_held_in_reset``, not by power.
* The sign-off fault ``core_gate_always_on`` runs ``make idle_power_ratio``,
  which now simulates five times in place of three. Here, on a machine
  shared with other runs, the check took 12 to 15 minutes. The fault was not
  run again.
* The four spare flops that the ECO connects are named without hierarchy, so
  the breakdown lists them as ``registers, top level``. The other twenty spare
  cells that the ECO uses stay in the ``spare cells`` row.
* SRAM power is the macros' typical model, as in the normal case, and is left
  out of the ratio.

All four lanes
--------------

The check now holds each lane in turn. ``IDLE_RESET_LANES`` names the lanes
(0 1 2 3 unless set). The workload runs once more for each of them with
``+idle_reset_lane=N``, and that run's idle window is recorded, analysed at
SS and judged on its own against 15% of the normal run's load window. A
failing lane is named in its own line. The ratio prints
``FIGURE idle_power_laneN_reset_pct`` for each lane and keeps
``FIGURE idle_power_lane_reset_pct`` as the highest of them. The breakdown
gives each lane's tables under its own heading, and the power report gives a
row and a verdict for each lane.

We ran ``make idle_power_ratio THREADS=4`` on both layouts of release 1.4's
build: on the final layout at commit b162e79, and with ``CHECK_STAGE=base``
at commit b4b7ad2, whose check is the same. Every held run passed the bench.
On the final layout:

::

  FIGURE idle_power_pct 14.05
  FIGURE idle_power_lane0_reset_pct 14.06
  FIGURE idle_power_lane1_reset_pct 14.06
  FIGURE idle_power_lane2_reset_pct 14.06
  FIGURE idle_power_lane3_reset_pct 14.06
  FIGURE idle_power_lane_reset_pct 14.06
  idle_power_ratio: pass

On the base layout every lane fails:

::

  idle_power_ratio: FAIL idle power with lane 0 held in reset is 19.38% of the power under load, over 15%
  idle_power_ratio: FAIL idle power with lane 1 held in reset is 19.47% of the power under load, over 15%
  idle_power_ratio: FAIL idle power with lane 2 held in reset is 19.44% of the power under load, over 15%
  idle_power_ratio: FAIL idle power with lane 3 held in reset is 19.42% of the power under load, over 15%

==================================  ==================  ==================
Standard cells at SS                Base                ECO
==================================  ==================  ==================
Load                                8.006 mW            8.022 mW
Idle                                1.126 mW, 14.07%    1.127 mW, 14.05%
Idle, lane 0 held in reset          1.552 mW, 19.38%    1.128 mW, 14.06%
Idle, lane 1 held in reset          1.558 mW, 19.47%    1.128 mW, 14.06%
Idle, lane 2 held in reset          1.557 mW, 19.44%    1.128 mW, 14.06%
Idle, lane 3 held in reset          1.554 mW, 19.42%    1.127 mW, 14.06%
Core tree below the gates, held     397.2 to 403.8 uW   74.3 uW
==================================  ==================  ==================

Lanes 1 and 2 behave as lanes 0 and 3 did, and lanes 0 and 3 repeat the
figures above. On the ECO layout the four held windows lie within 0.7 uW of
the normal idle window. All four held runs give the same idle window (17,453.7
to 19,454.1 ns), 117.6 ns after the normal one because of the 100 core cycles
before it.

Time
----

The check now runs five workloads and six windows in place of two and
three. On the final layout it took 13 minutes 30 seconds on four threads,
with a peak of 4.1 GB. Each workload run took about 10 seconds, each
window's recorded run about 2 minutes and each power analysis about 12
seconds, so each held lane adds about 2 minutes 20 seconds. The run on the
base layout took 18 minutes 14 seconds while other jobs loaded the machine.
The sign-off fault ``core_gate_always_on`` runs this target, so it takes as
long. The fault was not run.

Not run or not checked, four lanes
----------------------------------

* One seed (``+seed=1``) for each lane. A reset that falls while a packet is
  in flight is still not in the window.
* The power report (``make power-report``) was not written again, as
  ``runs/idle_power_report.rst`` records release run 28. Its script was run
  by hand on the final layout's results of all four lanes, into a scratch
  file.
