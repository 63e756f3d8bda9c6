Faults in the own checks
========================

Each of the project's own checks in ``signoff/own.mk`` and the hand-off check
had been seen to fail only once, by hand. Sign-off's fault table now plants a
bad input for each of them and for the bench's management reset check, and
every sign-off run that takes the faults shows each check fail again. The
layout faults damage a copy of run 19's release build, the RTL faults patch a
copy of the RTL. The scripts and patches are in ``tests/faults/``, and each
says in its first line that it is a deliberate test bug.

We chose inputs that the checks reject for the reason they exist, not for a
missing or unreadable file, and kept the planting to one small edit of one
built file.

Faults
------

=======================  ======================  ==================================================
Fault                    Check                   Bad input
=======================  ======================  ==================================================
slvt_netlist             ``slvt_share``          final netlist with every RVT logic cell mapped to SLVT
wide_floorplan           ``floorplan_outline``   floorplan DEF with the die and the east end of
                                                 every row 25.6 um wider
weak_core_clock_buffer   ``core_clock_tree``     final DEF with the first buffer of one half of the
                                                 gated core tree sized down to ``BUFx2_ASAP7_75t_R``
weak_lane_clock_input    ``lane_clock_table``    final DEF with the ``lane1_clk`` input buffer sized
                                                 down to ``BUFx2_ASAP7_75t_R``
core_gate_always_on      ``idle_power_ratio``    final netlist with the enable of the core activity
                                                 gate (``u_core_gate``) tied high
fast_model_from_slow     ``handoff-check``       hand-off folder whose fast Liberty model is a copy
                                                 of the slow one
skipped_scan_flop        ``scan_shift``          final netlist in which one scan flop shifts from
                                                 the scan input of the flop ahead of it
output_word_reset        ``reset_unknowns``      RTL patch that leaves the packer's output register
                                                 out of the core reset
mgmt_rdata_reset         bench, resets run       RTL patch that leaves ``mgmt_rdata`` out of the
                                                 management reset
=======================  ======================  ==================================================

The core activity gate is the one whose enable is tied, because it is the gate
that stops the core tree above the unit gates in the idle window, and the
workload still passes with it open. The hand-off fault repeats the corner
mix-up that a session with both corners loaded would write. The two RTL faults
are realistic reset omissions, and both apply to the copy only.

Results
-------

The faults were measured on a clone of commit e46411f with run 19's release
build copied beside it, with ``signoff run signoff/amaryllis_arb.toml --only
faults -j 1``. Every fault was caught. Sign-off first runs each command on a
clean copy, then plants the fault and runs it again, so the time below is both
runs together, read from the start and end of each step's log.

=======================  ======================  ======================  =======
Fault                    Clean figure            With the fault          Seconds
=======================  ======================  ======================  =======
slvt_netlist             SLVT 0.80%              SLVT 96.59%             4
wide_floorplan           aspect 1.400,           aspect 1.541,           3
                         utilization 54.40%      utilization 49.41%
weak_core_clock_buffer   insertion 335.6 ps,     insertion 395.4 ps,     10
                         skew 45.7 ps            skew 105.4 ps
weak_lane_clock_input    lane 1 SS insertion     lane 1 SS insertion     16
                         115.8 ps                124.7 ps
core_gate_always_on      idle 14.13%             idle 18.33%             308
fast_model_from_slow     60 of 60 rows agree     26 FF rows differ       50
skipped_scan_flop        16 chains traced        chain 2 splits after    19
                                                 462 flops
output_word_reset        0 unknown samples       2 unknown samples       3
mgmt_rdata_reset         resets run passes       resets run fails        425
=======================  ======================  ======================  =======

The whole fault check took 848 s. Lines that the checks printed::

  slvt_share: FAIL 96.59% of cells are SLVT, over 25%
  floorplan_outline: FAIL aspect 1.541, not 1.40
  floorplan_outline: FAIL utilization 49.41%, not 54.0%
  core_clock_tree: FAIL insertion 395.4 ps over 350 ps
  core_clock_tree: FAIL skew 105.4 ps over 80 ps
  lane_clock_table: FAIL lane 1 slow insertion 124.7 ps over 120 ps
  idle_power_ratio: FAIL idle power is 18.33% of the power under load, over 15%
  handoff_compare: FAIL FF core_clk_earliest: block 143.0, views 241.1
  handoff_compare: FAIL FF mgmt_inputs_hold: block 38.3, views -32.4
  scan_shift: FAIL chain 2 splits or stops after 462 flops (2 ways on)
  18.8 ns: unknown decoder control: valid x sop xx eop xx error xx
  37078300 ERROR resets: mgmt_rdata is 00000100 after a mgmt reset, before any access

With the core activity gate held open, the core tree below the unit gates drew
389 uW in the idle window, and idle standard-cell power rose from 1.136 mW to
1.474 mW. The workload passed on the damaged netlist, so the ratio itself
failed. The damaged hand-off model left the slow corner unchanged and failed 26 of
the 28 fast figures read from the models. Lane 0's input setup slack and the
``dec_ready`` hold slack still agreed, as did the two rows that time the
delivered netlist, which do not use the models.

Before the fault entries were written, the management reset patch was run in
the simulator on the RTL with ``+test=resets +seed=10``. It failed with 24
errors, the first from the unknown start and the later ones from a value read
before the reset. The unpatched RTL passed the same run.

Cost
----

Most faults cost seconds, because their checks read a few built files and
judge them in one short session. Two cannot be made cheaper without changing
the check:

* The idle power check always runs the workload three times and the power
  analysis twice before it forms the ratio. The damaged run took 194 s
  against 113 s clean, because the open gate gives the idle window far more
  activity to record.
* For the bench fault, sign-off ran every bench run (21 items) on the
  patched copy and again on a clean one, although the fault names only the
  resets run. That is 218 s and 207 s.

The hand-off check runs every step before it reports, so any bad hand-off
view costs its full 25 s.

Not covered
-----------

* Sign-off refuses ``--only`` together with ``--release`` ("a release runs
  every check: drop --only"). The seven layout faults carry ``release =
  true``, so the measured run used a copy of the configuration with those
  seven lines removed and nothing else changed. As committed, the layout
  faults run only in a whole release run, which was not made here.
* The configuration as committed was also run with ``--only faults`` and no
  ``--release``. It caught the two RTL faults in 453 s and noted that 7 faults
  are planted only at a release.
* The hand-off fault calls ``make -o build/handoff/MANIFEST handoff-check``.
  Sign-off's copy leaves out large built files that no fault lists (the views
  among them), and make would otherwise rebuild the hand-off from the layout.
* The slew on clock paths has no own check. The constraints set no clock path
  limit, and sign-off's electrical check judges slew on every pin.
* The lane report and the shift mode's delivered constraints have no fault.
* The faults match cells of run 19's layout by name (the gated core tree's
  first-level buffer and the ``lane1_clk`` input buffer). After a new layout a
  script stops with an error if its pattern no longer matches exactly one cell.

In the release runs
-------------------

Run 20 was the first whole release run with the faults. Eight were caught,
and the hand-off fault ended in an error: its clean pass found no hand-off
folder, because the ``signoff`` target made the hand-off only after sign-off.
The trial above had used run 19's build, which held the folder. The target
now makes the hand-off first, and run 21 caught all nine::

  PASS  faults       9 of 9 items passed, 660 s

Sign-off ran the clean passes side by side at ``-j 8``, from 08:06:37 UTC.
Each fault's faulted pass started once the short clean passes had ended,
at 08:07:11. The table gives the time from the check's start to the end of
each faulted pass, read from the times of their logs, so a fault costs at
most that:

=======================  =======
Fault                    Seconds
=======================  =======
wide_floorplan           36
output_word_reset        35
slvt_netlist             40
weak_core_clock_buffer   47
weak_lane_clock_input    51
skipped_scan_flop        57
fast_model_from_slow     98
mgmt_rdata_reset         605
core_gate_always_on      623
=======================  =======

The two long ones set the 660 s of the check, as in the trial.

