Closing runs
============

Runs 13 and 14 take the whole design from a clean clone of main through
``make release-run THREADS=8``: synthesis, the layout to GDS, the whole
sign-off run with ``--record``, every own check, the hand-off views read back
and the lane report. Both carry the release prefetch and keep of the
single-channel fix, the window tracker's bounded channel flags, the fixed
outline, the chains restitched after the trees, the fenced FIFO read muxes,
and the bench's scan controls.

Run 13
------

Run 13 is commit 5889e45. It ran from 14:03 to 15:05 UTC, 62 minutes, and gave::

  SIGNOFF FAIL amaryllis_arb (not signed off): 25 passed; failed: gatesim,
  constrained; not applicable: lock, frozen, antenna, rebuilt, levels,
  faults, record

Bench, coverage and mutants pass for the first time on every run, with
``single_channel`` and the new ``release`` run among them::

  PASS  bench        21 of 21 items passed
  PASS  coverage     98.448 % lines (1713 of 1740), 98.736 % branches (703 of 712)
  PASS  mutants      27 of 30 caught (90 %), 18 of 20 in control logic

The two failures were both ours:

* ``gatesim``: the resets run failed on the final netlist from every start
  (``27736 ERROR output: packet never sent: ch 16 ...``, 18 errors). Its
  random start holds ``scan_mode`` high for 45 ns with random inputs. The
  bench had stopped clearing its scoreboard while ``scan_mode`` was high,
  and on the netlist the scan chains shift random words into the output
  flops there, which the RTL and the synthesis netlist (both pass) do not
  have. Commit 31726ff clears the scoreboard while the random start holds
  ``scan_mode`` high; the reset checks still count while it is low.
* ``constrained``: 338 lane, decoder and register input ports were timed
  for setup in shift mode with their hold cut. The shift-mode hold exception
  on scan flop data pins (run 11a) also caught the paths from the ports,
  whose only endpoints are such pins. Commit 92ebe44 limits it to paths that
  registers launch.

The own checks passed except the idle power ratio (19.09%, below). The lane
capture gates of the RTL (commit 5b3f042) were taken back before the run
(commit 5889e45): the clock tree stage took their clock pins for capture
flops and stopped with ODB-1200 in ``insert_buffer``, and the lane input
balance expects ``lane_valid`` to reach a single flop. They return with a
tree stage that builds a branch per gate.

Run 14
------

Run 14 is commit 92ebe44, run 13's commit with the two fixes, again from a
clean clone. It ran from 15:05 to 16:13 UTC, 68 minutes, and gave::

  SIGNOFF PASS amaryllis_arb: 27 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no lock folder beside
it; in the working tree ``signoff lock`` passes. The gate simulation passes
24 of 24 (every run on the synthesis and the final netlist, the resets run
from all four starts), and ``constrained`` 19 of 19. Every own check passes
except the idle power ratio::

  scan_shift: pass, 16 chains
  reset_unknowns: pass
  lane_clock_table: pass
  core_clock_tree: pass            FIGURE core_insertion_ps 337.0
  floorplan_outline: pass          FIGURE start_utilization_pct 54.39
  slvt_share: pass                 FIGURE slvt_share_pct 0.72
  idle_power_ratio: FAIL idle power is 19.15% of the power under load, over 15%
  handoff_compare: pass, 60 figures within 3.0 ps

So ``make signoff`` and ``make release-run`` end with the failed target
``signoff`` on the own check alone. The hand-off check and the lane report
(``lane_clocks.rst``, regenerated with ``RUN=14``) pass.

Figures
-------

Sign-off's figures except where an own check is named. Hold is the worst
endpoint at the fast corner.

==================================  ================  ================  ================
Figure                              Run 10            Run 13            Run 14
==================================  ================  ================  ================
Verdict                             not PASS          FAIL (2 checks)   PASS
Setup, func, SS                     +45.1 ps          +40.4 ps          +44.0 ps
Hold, func, FF                      +9.5 ps           +10.5 ps          +9.7 ps
Hold, shift, FF                     +8.1 ps           +10.5 ps          +9.7 ps
Removal, shift, FF                  +40.2 ps          +34.6 ps          +34.9 ps
Core insertion / skew (own)         335.8 / 39.9 ps   335.5 / 32.9 ps   337.0 / 32.6 ps
Lane insertion, SS (own)            113.5 to 114.2    116.1 to 116.9    115.3 to 118.3
Lane data spread, SS (own)          at most 42.3 ps   at most 17.2 ps   at most 51.6 ps
Hold buffers (route stage)          14,830            6,508 (537 um2)   6,201 (498 um2)
Global-route overflow, last pass    3,275             25                29
Router violations, final            0                 0                 0
IR drop VDD / VSS                   1.60 / 1.68%      1.56 / 1.71%      1.56 / 1.71%
Idle power ratio (own)              18.64%            19.09%            19.15%
SLVT share (own)                    0.85%             0.52%             0.72%
Starting utilization (own)          54.04%            54.39%            54.39%
Cells after synthesis (sign-off)    81,957            83,238            83,238
Placed cells (sign-off)             94,553            97,567            96,815
Coverage, lines / branches          not judged        98.45 / 98.74%    98.45 / 98.74%
Mutants, first draw                 not judged        27/30, 18/20      27/30, 18/20
==================================  ================  ================  ================

Run 10's hold buffer count is the route-stage classification of its
database (``hold_congestion.rst``). The lane insertion is up to 4 ps later
than run 10's and lane 3's data spread is 51.6 ps on run 14, both inside
their budgets of 120 and 60 ps. Starting utilization
moved by 0.35 points with the release change, inside the one point that
needs a record.

What is open after run 14
-------------------------

* The pass did not repeat. A clean ``make signoff THREADS=8`` of commit
  ee09ac9, which has run 14's design, failed ``clocks``, ``sdc``,
  ``constrained`` and ``exceptions`` because the constraint audit at SS ran
  out of time (55 minutes for ``func``, unfinished after 60 for ``shift``).
  The README gives the run in its section Release 1.0.
* Idle power: 19.15% against 15% on run 14 (1.510 mW idle, 7.881 mW under
  load). The hold buffers that run 11 removed drew power under load only, so
  the ratio rose. ``idle_power.rst`` gives the breakdown: the core trunk above the
  unit gates is 41% of idle power.
* Global routing ends with 29 overflows (run 14; 25 on run 13) on M6 above
  the banks, so detailed
  routing does not start from none. Run 11c's M6 derating cleared them at a
  cost of 40 ps of setup and was not kept.
* Equivalence without the don't-care on x: on run 13's placed netlist the
  equivalence run without ``golden_x`` came back inconclusive (exit 2)
  after 15 minutes, with 16 differing points in the writer's slot data and
  the slot manager's ring counts. The slot manager still indexes its
  48-entry arrays with 6-bit channels (ring count, ring head, chain tail,
  head cache), so the argument stays.
* Shift capture cycles (``scan_en`` at 0 with every domain on ``scan_clk``)
  are not timed in any mode.

Runs 17 to 19
-------------

These are the release runs of 1.1, each from a clean clone of the commit
named with the lock folder beside it, through ``make release-run
THREADS=8``.

* **Run 17** (commit 7f8e2ed) stopped in sign-off, when the trial sign-off of
  run 16 was stopped with a command that matched both runs' command lines.
  It gave no verdict.
* **Run 18** (commit 082641e, which lists the gate simulation miss of run 16
  in ``signoff/pending``) stopped at the GDS on a full disk. The build
  folders of earlier studies were removed.
* **Run 19** (commit 76d8af7) ran from 22:30 to 23:49 UTC, 78 minutes:

::

  SIGNOFF OPEN amaryllis_arb (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
  sign-off exit 0, own checks exit 0
  handoff_compare: pass, 60 figures within 3.0 ps
  FIGURE idle_power_pct 14.13
  FIGURE core_insertion_ps 335.6
  FIGURE core_skew_ps 45.7

``lock`` passed with the testbench unchanged. The one open check is the
resets run on the final netlist (``activity_gate.rst``, section Gate
simulation of the resets run).

=================================  ================  ================
Figure                             Run 14            Run 19
=================================  ================  ================
Setup, func, SS                    +44.0 ps          +36.3 ps
Hold, func, SS / FF                +40.9 / +9.7 ps   +40.1 / +11.1 ps
Hold and removal, shift, FF        +9.7 / +34.9 ps   +11.1 / +34.8 ps
Core insertion / skew              337.0 / 32.6 ps   335.6 / 45.7 ps
Lane insertion, SS                 115.3 to 118.3    114.4 to 116.3
Lane data spread, SS, worst        51.6 ps           32.9 ps
Idle power ratio                   19.15%            14.13%
IR drop VDD / VSS                  1.56 / 1.71%      1.37 / 1.46%
Global routing overflow            29                0
Coverage, lines / branches         98.45 / 98.74%    98.50 / 98.76%
Mutants, first draw                27/30, 18/20      27/30, 17/20
Cells, synthesis / placed          83,238 / 96,815   83,064 / 97,420
SLVT share                         0.72%             0.80%
Constraint audit, func / shift     32 / 37 min       36 / 41 min
=================================  ================  ================

The audit times count from the audit's command to its log, in a run of eight
sign-off jobs. A CI check ran on the same machine during the run's first 22
minutes. The
patience of 3 gives each tool 180 minutes.

Runs 20 and 21
--------------

These are the release runs of 1.2, each from a clean clone of the commit
named with the lock folder beside it, through ``make release-run
THREADS=8``, which now runs sign-off with ``--release``: every check runs,
the faults included, and the figures are compared with ``signoff.csv``
instead of being recorded. Neither changes an RTL, constraint or flow file,
so the layout should repeat run 19.

* **Run 20** (commit 5913254) ran from 03:08 to 05:47 UTC, 160 minutes, and
  gave::

    PASS  gatesim      24 of 24 items passed, 6993 s
    PASS  mutants      2 of 2 items passed, 7749 s
    ERROR faults       8 of 9 items passed, 695 s
            error fast_model_from_slow: the command fails without the fault: Error: handoff_lef.tcl, 3 ORD-0001
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL amaryllis_arb (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels
    sign-off exit 1, own checks exit 0
    handoff_compare: pass, 60 figures within 3.0 ps

  The hand-off fault runs the hand-off check on a copy of the build, first
  clean and then with the fast model replaced. Its clean pass found no
  hand-off folder, because the ``signoff`` target made the hand-off only
  after sign-off, in the release run's next step. The fault's trial in
  ``faults.rst`` had used run 19's build, which held the folder. The
  ``signoff`` target now makes the hand-off folder first (commit a5e5845).
  Every other check passed, and the gate simulation of the resets run passed
  at every seed that sign-off runs. The record compare passed, and every
  figure of the table below equals run 19's.

* **Run 21** (commit b79442e) ran from 05:51 to 08:23 UTC, 152 minutes, and
  gave::

    PASS  bench        21 of 21 items passed, 865 s
    PASS  coverage     5 of 5 items passed, 2513 s
    PASS  gatesim      24 of 24 items passed, 5938 s
    PASS  mutants      2 of 2 items passed, 6596 s
    PASS  sdc          26 of 26 items passed, 7558 s
    PASS  faults       9 of 9 items passed, 660 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS amaryllis_arb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    sign-off exit 0, own checks exit 0
    handoff_compare: pass, 60 figures within 3.0 ps
    FIGURE idle_power_pct 14.13
    FIGURE core_insertion_ps 335.6
    FIGURE core_skew_ps 45.7

  This is release 1.2. The final DEF of run 21 is byte for byte run 20's,
  and its picture, drawn by ``flow/picture_placed.tcl``, equals the
  committed ``routed.png`` of run 19. Every own check passed, the hand-off
  views agreed with the block's timing, and the lane report is committed.

=================================  ================  ================
Figure                             Run 19            Runs 20 and 21
=================================  ================  ================
Setup, func, SS                    +36.3 ps          +36.3 ps
Hold, func, SS / FF                +40.1 / +11.1 ps  +40.1 / +11.1 ps
Hold and removal, shift, FF        +11.1 / +34.8 ps  +11.1 / +34.8 ps
Core insertion / skew              335.6 / 45.7 ps   335.6 / 45.7 ps
Lane insertion, SS                 114.4 to 116.3    114.4 to 116.3
Idle power ratio                   14.13%            14.13%
IR drop VDD / VSS                  1.37 / 1.46%      1.37 / 1.46%
Global routing overflow            0                 0
Coverage, lines / branches         98.50 / 98.76%    98.495 / 98.759%
Mutants, first draw                27/30, 17/20      27/30, 17/20
Cells, synthesis / placed          83,064 / 97,420   83,064 / 97,420
SLVT share                         0.80%             0.80%
Gate simulation                    23 of 24          24 of 24
=================================  ================  ================

Run 19's coverage had the extra gate bench beside the main one. Run 21's is
the main testbench alone, with the gate cases folded in, and covers the same
1,767 of 1,794 lines and 716 of 725 branches as that bench gave alone.

Both runs took about twice run 19's 78 minutes. The constraint audits at SS
took about 77 minutes (run 20) and about an hour (run 21), against 36 and 41
in run 19, and power and gate simulation were slower too. Both ran beside a
bench study of eight simulator jobs, at a load of 9 to 18 on 15 cores. The
faults took 11 minutes of the run (``faults.rst``).

Runs 22 to 25
-------------

Release 1.3 adds spare clusters to the layout and a timing ECO stage to the
flow (``spares.rst``, ``timing_eco.rst``), so the layout was closed again.

* **Run 22** (commit 20fadce) is the first layout with spares. One whole
  ``make signoff`` on it passed every check it reached but one; it was
  stopped before the own checks and the record::

    FAIL  clocks       24 of 25 items passed, 7299 s
            fail port_skew/func/SS/lane0_clk: 0.13113 ns (at most 0.128), g_lane[0].u_rx.capture_data[35]$_DFF_P_/CLK at 0.09969, mean 0.2308; 73 of 73 port registers over

  Sign-off holds a lane's capture flops within 5% of the lane period of the
  mean arrival of all the lane's registers. Run 21 had 114.4 ps there on
  lane 0. The mean is mostly the FIFO storage behind the entry gates, whose
  trees moved by 15 to 25 ps between placements: a trial without the fence
  clusters made lane 3 the late one instead, so the clusters were not the
  cause. The first netlist of commit 30d5637 had also stopped sign-off's
  netlist reader, because each cluster's tie cell and tie net shared a name;
  commit 20fadce renamed the cell before run 22.
* **Run 23** (commit df52e4a) turned a lane's storage tree SLVT a level at a
  time, the entry gates and the branches below them included, until the
  flow's estimate came within 128 ps. Lane 0 took 166 cells, and the idle
  ratio rose to 14.56%, 66 uW of the rise being leakage below lane 0's
  gates. Not taken.
* **Run 24** (commit 217e977) stops at the entry gates, with a target of 135
  ps on the estimate: 29 cells on lane 0 and none on the other lanes. The
  flow's own reading of the port skew at SS fell from 122.0 to 107.4 ps on
  lane 0. Its figures were recorded with ``signoff run --only
  size,placement,routing,power,slack,bench --record`` (commit edb22b5); the
  constraint audit's four figures stay run 21's, and the early sign-off of
  the placed layout gave the same four values.
* **Run 25** is the release run of commit edb22b5 from a clean clone
  beside the lock, ``make release-run THREADS=8``, from 13:34 UTC. Its final
  DEF is run 24's byte for byte (SHA-256 1db547a6...), which is the base
  that ``runs/eco_base.sha256`` records for release 1.4. It gave::

    PASS  clocks       25 of 25 items passed, 5258 s
    PASS  gatesim      24 of 24 items passed, 6165 s
    PASS  mutants      2 of 2 items passed, 6424 s
    ERROR faults       7 of 9 items passed, 741 s
            error weak_core_clock_buffer: the fault's build failed, which is no catch (...): resize_cell: 2 instances match clkbuf_1_0__f__*
            error skipped_scan_flop: the fault's build failed, which is no catch (...): KeyError: 'QN'
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL amaryllis_arb (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels
    sign-off exit 1, own checks exit 0
    handoff_compare: pass, 60 figures within 3.0 ps
    release run end 2026-12-25 15:50:29 UTC
    failed targets: signoff

  The run took 136 minutes. The hand-off views agreed with the block's
  timing, and the lane report passed (``lane_clocks.rst``). Two faults never reached their checks. The skipped scan flop fault read
  the QN pin of every scan flop, and an unused spare flop leaves it open.
  The weak core clock buffer fault named ``clkbuf_1_0__f__*``, which now
  also matches a buffer of a lane storage tree. Commit 622b9ec passes over
  flops with an open QN and names the trunk buffer below the activity gate.
  ``signoff run --release`` cannot be limited to ``faults``, so both were
  run by hand on a copy of run 24's final layout, which carries the same
  DEF: ``scan_shift: FAIL chain 4 splits or stops after 228 flops`` and
  ``core_clock_tree: FAIL insertion 443.7 ps over 350 ps``, the lines each
  fault expects. A release run of commit 622b9ec or later is still owed.

=================================  ================  ================
Figure                             Run 21            Run 25
=================================  ================  ================
Setup, func, SS                    +36.3 ps          +48.8 ps
Hold, func, SS / FF                +40.1 / +11.1 ps  +35.6 / +12.8 ps
Hold and removal, shift, FF        +11.1 / +34.8 ps  +12.8 / +31.6 ps
Lane 0 port skew at SS (128 ps)    114.4 ps          118.2 ps
Core insertion / skew              335.6 / 45.7 ps   330.2 / 32.2 ps
Lane insertion, SS                 114.4 to 116.3    114.6 to 117.4
Idle power ratio                   14.13%            14.07%
IR drop VDD / VSS                  1.37 / 1.46%      1.38 / 1.43%
Global routing overflow            0                 0
Coverage, lines / branches         98.495 / 98.759%  98.495 / 98.759%
Mutants, first draw                27/30, 17/20      28/30, 19/20
Cells, synthesis / placed          83,064 / 97,420   83,064 / 98,038
SLVT share                         0.80%             0.69%
Gate simulation                    24 of 24          24 of 24
=================================  ================  ================


Run 26
------

Run 26 is the release run of commit ea5fd39, which carries the mended
faults of commit 622b9ec, from a clean clone of main beside the lock through
``make release-run THREADS=8``. Its final DEF equals runs 24 and 25's (SHA-256
1db547a6..., ``eco_base.sha256``)::

    release run start 2026-12-25 17:09:53 UTC, commit ea5fd39
    PASS  faults       9 of 9 items passed, 891 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS amaryllis_arb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    sign-off exit 0, own checks exit 0
    handoff_compare: pass, 60 figures within 3.0 ps
    release run end 2026-12-25 19:58:03 UTC
    failed targets: none

The run took 168 minutes, on a machine that also ran the partial sign-off
runs and the checks of the release 1.4 work. Every figure equals run 25's,
the first mutant draw included (28 of 30, 19 of 20). Release 1.3 is signed
off.

Run 28
------

Run 28 is the release run of release 1.4, commit f14c670, from a clean clone
of main beside the lock through ``make release-run THREADS=8``. The flow
rebuilt the base from the frozen RTL, found its DEF equal to the recorded
one (SHA-256 1db547a6...), and applied the G7 change list in the metal-only
ECO stage, which gave the same final DEF as run 27 (SHA-256 89a2313f...).
Sign-off judged that layout, with ``[frozen]`` against the base::

    release run start 2026-12-25 19:37:12 UTC, commit f14c670
    PASS  frozen       9 of 9 items passed, 698 s
    PASS  faults       10 of 10 items passed, 1622 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS amaryllis_arb: 31 passed; not applicable: antenna, rebuilt, levels
    idle_power_ratio: idle 14.05%, idle with lane 0 held in reset 14.06%, limit 15%
    lane_reset_gate: PASS RTL of build/eco_src: ...
    lane_reset_gate: PASS netlist build/final/amaryllis_arb.v: ...
    sign-off exit 0, own checks exit 0
    handoff_compare: pass, 60 figures within 3.0 ps
    release run end 2026-12-25 22:05:07 UTC
    failed targets: none

The run took 148 minutes. The tenth fault, the base netlist in place of the
ECO's, made ``lane_reset_gate`` fail on the netlist as it should. The figures
against release 1.3 are in the README, section Release 1.4, and the ECO's
own record in ``eco_g7.rst``. Release 1.4 is signed off.

Run 29
------

Run 29 is release 1.5's layout, built in the working tree at eight threads:
release 1.4's layout rebuilt by the flow (its DEF equals
``runs/eco_metal.sha256``), the functional ECO G8 on it (commit 34ad965's
change list, ``runs/eco_g8.rst``) and the timing ECO stage, which found
nothing to fix. Partial sign-off runs judged it: ``--only
equiv,rtl,frozen`` (all passed; an earlier layout without the reset gates
failed ``equiv`` on 44 registers) and ``--only
size,placement,routing,power,slack,bench,clocks,electrical --record``, which
passed and wrote 16 figures to ``signoff.csv``::

    PASS  slack        45 of 45 items passed, 1497 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Every own check passed on it, among them the new ``reset_crossings`` and
``flush_split`` and the idle check with each lane held in reset (14.15% idle,
14.15% to 14.16% held). The record run left out the constraint audit
(``constrained`` and ``exceptions``), whose four figures in ``signoff.csv``
stayed those of run 21.

Run 30
------

Run 30 is the release run of commit 59cd021 from a clean clone beside the
lock through ``make release-run THREADS=8``, with an empty ``HOME``. The flow
rebuilt the base and release 1.4's layout, whose DEFs equal the recorded
ones, and the functional ECO gave the same final DEF as run 29 (SHA-256
bed1f9c0...)::

    release run start 2026-12-26 02:04:18 UTC, commit 59cd021
    PASS  frozen       9 of 9 items passed, 595 s
    PASS  equiv        6 of 6 items passed, 883 s
    PASS  faults       11 of 11 items passed, 1621 s
    FAIL  record       21 of 22 items passed, 0 s
            fail excepted_endpoints: 22151, recorded as 22143 (within 0.02)
    SIGNOFF FAIL amaryllis_arb (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The own checks, the hand-off check and the lane report passed::

    idle_power_ratio: idle 14.15%, idle with one lane held in reset: lane 0 14.16%, lane 1 14.16%, lane 2 14.16%, lane 3 14.15%, limit 15%
    reset_crossings: PASS 34 sources, 34 rows, 0 faults, 12 s
    flush_split: PASS RTL of build/eco_src: 45 registers in the model, 372 passes, 0 failed, ...
    sign-off exit 1, own checks exit 0
    handoff_compare: pass, 60 figures within 3.0 ps
    release run end 2026-12-26 04:39:52 UTC
    failed targets: signoff

The run took 156 minutes. The eight flops of the flush synchronizers added eight endpoints that the
constraints except, and the record held run 21's count because run 29 had
not run the audit. Every other check passed. The audit's figures were
recorded afterwards from the final layout (``--only
constrained,exceptions --record``); release 1.5 waits for a release run of
that commit.


Run 31
------

Run 31 is the release run of commit abcbd17, release 1.5's design with the
records, the faster bench and the constraint audit's figures recorded after
run 30, from a clean clone beside the lock through ``make release-run
THREADS=8``, with an empty ``HOME``. The flow rebuilt the base and release
1.4's layout, and the functional ECO gave the same final DEF as runs 29 and
30 (SHA-256 bed1f9c0...)::

    release run start 2026-12-26 15:14:56 UTC, commit abcbd17
    PASS  frozen       9 of 9 items passed, 434 s
    PASS  equiv        6 of 6 items passed, 1067 s
    PASS  bench        21 of 21 items passed, 1249 s
    PASS  gatesim      24 of 24 items passed, 3824 s
    PASS  mutants      2 of 2 items passed, 3927 s
    PASS  faults       11 of 11 items passed, 876 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS amaryllis_arb: 31 passed; not applicable: antenna, rebuilt, levels

The own checks, the hand-off check and the lane report passed::

    idle_power_ratio: idle 14.15%, idle with one lane held in reset: lane 0 14.16%, lane 1 14.16%, lane 2 14.16%, lane 3 14.15%, limit 15%
    reset_crossings: PASS 34 sources, 34 rows, 0 faults, 7 s
    flush_split: PASS RTL of build/eco_src: 45 registers in the model, 372 passes, 0 failed, ...
    sign-off exit 0, own checks exit 0
    handoff_compare: pass, 60 figures within 3.0 ps
    release run end 2026-12-26 16:53:02 UTC
    failed targets: none

The run took 98 minutes, against 156 for run 30, most of the difference in
the bench and what repeats it (gate simulation and mutants). Its figures equal
run 30's: setup +48.3 ps at SS, hold +12.4 ps at FF, power 20.63 mW, 83,067
synthesized and 98,150 placed cells; the mutant draw caught 29 of 30 and 19
of 20 in control. Release 1.5 is signed off by this run.

Release 1.6
-----------

Release 1.6 mends eight faults in the RTL, so its layout is a new run of the
flow from synthesis, with the lane reader's two patches folded into the RTL.
The runs below led to its release run.

* **Run 32** is release 1.5's RTL taken through the new run (``make final
  THREADS=4``), to try the flow without the ECO stages. The flow's own timing
  gave setup +24.6 ps and hold +12.1 ps. The core clock check failed::

      core_clock_tree: latest 351.8 ps at u_store.u_writer.g_bank[3].u_ram.u_ram/clk
      core_clock_tree: FAIL insertion 351.8 ps over 350 ps

  The tree step's SLVT walk towards the latest register had run out of LVT
  buffers at 368.9 ps by its estimate, because the clock gates on the way were
  passed over. With the gates taken SLVT as well (``flow/cts.tcl``), the same
  layout's latest sink came to 346.1 ps and the check passed.
* **Run 33** is the first layout of release 1.6's RTL at medium synthesis
  effort (83,982 cells). Sign-off's ``--only slack,clocks,electrical`` gave
  setup +31.1 ps at SS and hold +11.8 ps at FF, and the core clock reached
  340.9 ps. The floorplan check failed, because the mends had added 0.2% of
  cell area to the frozen outline::

      FAIL start utilization 0.545 (0.54)
      floorplan_outline: FAIL utilization 54.55%, not 54.0%

  Synthesis at high effort gave 82,653 cells and 23,216 um2 (medium: 23,300)
  at the same estimated margin, and run 34 takes it.
* **Run 34** is release 1.6's layout with synthesis at high effort (82,653
  cells; the floorplan gives 54.37%), and its whole sign-off run with
  ``--record`` through ``make signoff THREADS=8``, which wrote release 1.6's
  figures into ``signoff.csv``::

      PASS  slack        45 of 45 items passed
      PASS  clocks       ... port_skew/func/SS/lane1_clk 0.11313 ns (at most 0.128)
      PASS  gatesim      24 of 24 items passed, 5070 s
      PASS  mutants      2 of 2 items passed (28 of 30, 20 of 20 in control)
      SIGNOFF PASS amaryllis_arb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
      sign-off exit 0, own checks exit 0

  Setup +41.8 ps at SS, hold +11.0 ps at FF in ``func`` and +3.4 ps in
  ``shift`` (``scan_in[15]`` to a slot manager flop's scan input), core
  insertion 333.4 ps, idle 13.58% of load power, IR 1.38% and 1.45%.
  The release faults do not run with ``--record``; trying their builds on
  this layout found the weak core clock buffer fault naming release 1.5's
  trunk buffer, which commit 8a224de corrects.
* **Run 35** is the release run of commit 8a224de from a clean clone beside
  the lock through ``make release-run THREADS=8``, with an empty ``HOME``. The
  flow rebuilt run 34's layout byte for byte (final DEF SHA-256
  11e737b1...)::

      release run start 2026-12-26 19:06:48 UTC, commit 8a224de
      PASS  bench        21 of 21 items passed, 1636 s
      PASS  gatesim      24 of 24 items passed, 4381 s
      PASS  mutants      2 of 2 items passed, 4482 s
      PASS  faults       11 of 11 items passed, 1219 s
      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS amaryllis_arb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      idle_power_ratio: idle 13.58%, idle with one lane held in reset: lane 0 13.59%, lane 1 13.59%, lane 2 13.59%, lane 3 13.59%, limit 15%
      reset_crossings: PASS 36 sources, 36 rows, 0 faults, 47 s
      flush_split: PASS RTL of .: 45 registers in the model, 372 passes, 0 failed, ...
      sign-off exit 0, own checks exit 0
      handoff_compare: pass, 60 figures within 3.0 ps
      release run end 2026-12-26 20:55:10 UTC
      failed targets: none

  The run took 108 minutes. Its mutant draw caught 28 of 30 and 19 of 20 in
  control, where run 34's caught 20 of 20 (``bench.rst``). Release 1.6 is
  signed off by this run.

Release 1.7
-----------

Release 1.7 mends the space cut of packets read behind their writer and adds
the parked run, so its layout is again a new run of the flow from synthesis.
The runs below led to its release run.

* **Run 36** is the first layouts of release 1.7's RTL through ``make final
  THREADS=8``: 36a with the cut-through condition alone (commit eb7c890),
  36b with the parked run as well (commit 1d16f95, 82,552 synthesized cells).
  The flow's own timing of 36b gave setup +27.9 ps at SS and hold +6.5 ps at
  FF in ``shift``. The own checks failed on the core clock::

      core_clock_tree: latest 360.8 ps at u_store.u_packer.g_slot[2].data[111]$_DFF_P_/CLK
      core_clock_tree: 4497 sinks arrive after 350.0 ps
      core_clock_tree: FAIL insertion 360.8 ps over 350 ps

  The tree step's SLVT walk had taken 128 cells and ended at 361.7 ps with
  the whole path to the latest register SLVT. The tree builder had made
  1,082 core tree buffers with leaves of at most 44 sinks, where release
  1.6's tree had 640 with leaves of up to 58, and the lane storage trees
  190 buffers against 101. The same tree step run again on release 1.6's
  placed database gave 640 and 101 once more, so the change came with the
  new placement. Filling the leaf clusters up to 64 sinks, the most the
  builder takes, gave 755 core tree buffers and 341.4 ps in the stage's
  estimate after 192 SLVT cells; clusters of 48 gave 671 buffers but
  355.5 ps, and 48 with a 60 um diameter 956 buffers and 383.7 ps.
  ``flow/cts.tcl`` takes 64. A sign-off run of 36b with the physical checks
  was stopped by the machine's memory limit while other runs shared it, after
  size, structure, placement, crossings and equiv had passed.
* **Run 37** is release 1.7's layout with the tree step's new cluster size
  (commit 965837f; DRC-free routing, setup +22.5 ps and hold +12.0 ps in the
  timing ECO stage's reading). Every own check passed on it (core insertion
  327.2 ps, skew 28.9 ps, idle 14.12% of load power, SLVT 1.36%, start
  utilization 54.46%), and sign-off ran in three parts. Bench, coverage,
  lock and design passed (bench 21 of 21, coverage 98.1% of lines and 98.6%
  of branches by the main bench). The record part ran with ``--record`` on
  the checks whose figures ``signoff.csv`` keeps, the constraint audit among
  them, and wrote release 1.7's figures there::

      PASS  bench        21 of 21 items passed, 613 s
      PASS  slack        45 of 45 items passed, 685 s
      PASS  routing      6 of 6 items passed, 1170 s
      PASS  constrained  19 of 19 items passed, 3021 s
      PASS  exceptions   3 of 3 items passed, 3021 s
      PASS  clocks       25 of 25 items passed, 3021 s
      SIGNOFF PARTIAL amaryllis_arb (not signed off): 13 passed; not applicable: record; not run: ...

  Setup +25.8 ps at SS, hold +10.7 ps at FF in both modes, removal +28.2 ps,
  lane port skew at most 114.7 ps, 82,545 synthesized and 98,273 placed
  cells, 89,154 timed and 22,263 excepted endpoints. Gate simulation and the
  mutant draw ran in a part of their own, beside the record part::

      PASS  gatesim      24 of 24 items passed, 5968 s
      PASS  mutants      2 of 2 items passed, 6394 s

  The draw caught 28 of 30 and 19 of 20 in control. Its survivors are the
  register port's held address bit and the reader wake term, as in release
  1.6, and in control the parked run's test of a chained packet that waits
  for its writer (``bench.rst``, section Mutant survivors of release 1.7).
* **Run 38** is the release run of commit 8b27888 from a clean clone beside
  the lock through ``make release-run THREADS=8``, with an empty ``HOME``. The
  flow rebuilt run 37's layout byte for byte (final DEF SHA-256
  7e2eb31f...)::

      release run start 2026-12-27 00:21:10 UTC, commit 8b27888
      PASS  bench        21 of 21 items passed, 2582 s
      PASS  gatesim      24 of 24 items passed, 5254 s
      PASS  mutants      2 of 2 items passed, 5515 s
      PASS  faults       11 of 11 items passed, 742 s
      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS amaryllis_arb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      idle_power_ratio: idle 14.12%, idle with one lane held in reset: lane 0 14.12%, lane 1 14.12%, lane 2 14.13%, lane 3 14.12%, limit 15%
      reset_crossings: PASS 36 sources, 36 rows, 0 faults, 54 s
      flush_split: PASS RTL of .: 45 registers in the model, 372 passes, 0 failed, ...
      sign-off exit 0, own checks exit 0
      handoff_compare: pass, 60 figures within 3.0 ps
      release run end 2026-12-27 02:20:02 UTC
      failed targets: none

  The run took 119 minutes, against 108 for run 35, most of the difference
  in gate simulation, which repeats the longer ``sustained`` run. IR drop was
  1.33% on VDD and 1.48% on VSS, coverage 98.12% of lines and 98.56% of
  branches. Its mutant draw caught 28 of 30 and 18 of 20 in control, where
  run 37's caught 19 of 20 (``bench.rst``). Release 1.7 is signed off by this
  run.
* **Run 39** is sign-off's lock, design, bench and coverage checks on the
  commit after the release records, whose ``reorder`` run has the chained
  packet case that kills survivor 103::

      PASS  bench        21 of 21 items passed, 628 s
      PASS  coverage     5 of 5 items passed, 840 s

  The twelve runs took 32.4 s of simulator time together, and coverage
  stayed at 98.12% of lines and 98.56% of branches. Mutants, gate
  simulation and the other checks were not run on that commit.

Release 1.8
-----------

Release 1.8 mends three faults that legal input at the ports brought out in
release 1.7: a second run member or chained packet read behind its writer
while one run was parked, cut-through lost beside an early packet that waits
for its filler, and a lane FIFO that overflowed behind a discard waiting for
another lane's walk. The RTL changes the release engine, the free list and
the cut-through room, so the layout is again a new run of the flow from
synthesis. The runs below led to its release run.

* **Run 40** is release 1.8's layout through ``make final THREADS=8``, in
  four steps.

  40a, the first mend (commit b4cc3c4, a park table of nine entries): 84,004
  synthesized cells, and the floorplan check failed::

      floorplan_outline: FAIL utilization 54.83%, not 54.0%

  The table had added 198 registers and 152 um2 of cells in a die that is
  already at its 46,900 um2 limit. Sign-off's physical checks passed on it
  (setup +25.2 ps, shift hold +1.5 ps at FF).

  40b, one park entry a lane with the run member's early entry held as an
  index (commit 33ac03c): 82,076 cells, 23,228 um2 in synthesis against
  release 1.7's 82,552 and 23,255, and a starting utilization of 54.40%.
  The flow's timing ECO read the fast shift-mode hold at +0.8 ps and passed
  the database on unchanged; sign-off's ``--only slack`` read +0.77 ps::

      timing ECO before shift_fast hold  worst      0.8 ps,     0 failing endpoints
      figures: period_ns=1.176 setup_slack_ns=0.032485 hold_slack_ns=0.000768

  The ECO stage now repairs hold that passes by less than 5 ps (commit
  43a4eb2): one buffer, 2 nets rerouted, fast shift hold +12.4 ps.

  40c failed the idle power check, every other own check passing::

      idle_power_ratio: FAIL idle power is 15.13% of the power under load, over 15%

  The idle window's logic leakage had risen from 218 to 311 uW, with 2,471
  SLVT cells against release 1.7's 1,333. Timing repair had left more low-Vt
  cells on this placement, and the threshold recovery's third pass still
  moved 812 cells (243 on release 1.7). Six passes (commit 5c0b530) move
  429, 255 and 140 more, and the idle ratio reads 14.92%.

  40d is the layout of commit 5c0b530 (final DEF SHA-256 707b376c..., the
  timing ECO's DEF 9122ae01...), which the release run rebuilds. Sign-off ran
  on it in two parts. The physical, timing and constraint checks ran with
  ``--record`` and wrote release 1.8's figures to ``signoff.csv`` (commit
  9a6ad81), and every own check passed after them::

      PASS  slack        45 of 45 items passed, 757 s
      PASS  routing      6 of 6 items passed, 1757 s
      PASS  constrained  19 of 19 items passed, 2761 s
      SIGNOFF PARTIAL amaryllis_arb (not signed off): 21 passed; not applicable: record; not run: ...
      core_clock_tree: latest 349.9 ps at u_store.u_packer.g_slot[2].data[116]$_DFF_P_/CLK
      idle_power_ratio: idle 14.92%, idle with one lane held in reset: lane 0 14.93%, lane 1 14.93%, lane 2 14.93%, lane 3 14.93%, limit 15%
      sign-off exit 0, own checks exit 0

  Lock, design, bench and coverage ran in a part of their own on commit
  8f378b8 (the same RTL and bench): bench 21 of 21, the twelve runs 32.3 s
  together, coverage 97.6% of lines and 98.0% of branches. The bench's
  recorded figures did not move, so that part was not recorded again.
  Setup is +32.5 ps at SS, hold +11.1 ps at FF in ``func`` and +8.0 ps in
  ``shift``, 82,069 synthesized and 97,272 placed cells. The core clock
  reaches its latest register 0.1 ps inside its budget.
* **Run 41** is the release run of commit 9a6ad81 from a clean clone beside
  the lock through ``make release-run THREADS=8``, with an empty ``HOME``. The
  flow rebuilt run 40's layout byte for byte (final DEF SHA-256
  707b376c...)::

      release run start 2026-12-27 06:44:00 UTC, commit 9a6ad81
      PASS  bench        21 of 21 items passed, 1702 s
      PASS  gatesim      24 of 24 items passed, 5367 s
      PASS  mutants      2 of 2 items passed, 5733 s
      PASS  faults       11 of 11 items passed, 1159 s
      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS amaryllis_arb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      core_clock_tree: latest 349.9 ps at u_store.u_packer.g_slot[2].data[116]$_DFF_P_/CLK
      idle_power_ratio: idle 14.92%, idle with one lane held in reset: lane 0 14.93%, lane 1 14.93%, lane 2 14.93%, lane 3 14.93%, limit 15%
      reset_crossings: PASS 36 sources, 36 rows, 0 faults, 67 s
      flush_split: PASS RTL of .: 45 registers in the model, 372 passes, 0 failed, ...
      sign-off exit 0, own checks exit 0
      handoff_compare: pass, 60 figures within 3.0 ps
      release run end 2026-12-27 08:58:33 UTC
      failed targets: none

  The run took 135 minutes, against 119 for run 38, while a CI run of the
  same commit shared the machine for its first 31 minutes (``.ci/run`` on a
  clean clone with an empty ``HOME``, exit 0 in 1,875 s). IR drop was 1.36%
  on VDD and 1.43% on VSS, coverage 97.64% of lines and 97.96% of branches,
  and the twelve bench runs took 36.2 s together. Its mutant draw caught 28
  of 30 and 18 of 20 in control, where the CI run's caught 19 of 20
  (``bench.rst``, section Mutant survivors of release 1.8). Release 1.8 is
  signed off by this run.
