Constraint audit time
=====================

Sign-off's checks ``sdc``, ``clocks``, ``constrained`` and ``exceptions``
share one constraint audit for each mode, run at SS. It is a single-threaded
timer session on the routed layout that reads the mode's SDC with the path
exceptions held back, and then searches for paths from or to each port in
turn, once before the exceptions are applied and once after. It also runs one
search for each exception to count the paths it covers.

A whole ``make signoff THREADS=8`` from a clean clone of main failed on all
four checks with one cause::

  SIGNOFF FAIL ... failed: clocks, sdc, constrained, exceptions
  openroad had not finished after 60 minutes (patience = 3 triples every
  time-out); see build/signoff/final/timing/shift/SS/audit.log

In that run the func audit took 55 minutes and the shift audit had not ended
after 60, the time-out that sign-off gives every tool.

Where the time goes
-------------------

We copied run 14's synthesis, clock tree, routing and final folders into a
build folder of our own and ran ``signoff run --only sdc -j 2`` on them
against main. The two audits ran one after the other, and the machine's load
average was between 3 and 15 from other jobs. We followed each audit's
progress through the rows it writes, and timed its kinds of search in our
own timer sessions on the same layout and SPEF (one thread, shift mode at SS).

* A search from one input took 1.3 to 2.6 s for the lane, decoder and
  register port inputs we timed, whether it found 2 paths or 94.
  A search to one output took under 0.01 s. Each input is searched twice, so
  the port searches took about 27 of the 38 minutes of the shift audit and
  22 of the 32 of the func audit.
* The same searches ran slower at higher load. They took 1.3 to 1.9 s each at
  a load average near 5, and 1.8 to 2.6 s near 12 in a session without the
  data-pin exception, so the audit's time follows the machine.
* Inputs timed with ``-clock`` alone, in place of ``at_mean_arrival``'s
  ``-reference_pin``, took 1.5 to 2.4 s at a load near 12, so the reference
  pin is not the cause.
* Reading shift.sdc took about 2 minutes, most of it the first arrival
  search behind ``at_mean_arrival`` (77 s) and the first ``all_registers``
  (25 s). Building the data-pin exception itself took 0.1 s.
* The data-pin hold exception did not make the port searches slower. The
  one search over its own paths, which starts from all 21,564 registers
  because its ``-from`` names them, took at most about 3 minutes of the shift
  audit, going by the rows the audit wrote. In our own sessions the same
  search had not finished after 9 minutes, so that figure is not a timing of
  the search itself.

Fix
---

The hold exception on the scan flops' D pins in shift mode is split by
whether an input reaches the pin:

* 21,155 D pins that no input reaches are excepted with ``-to`` alone. Only
  registers launch paths to them, so the meaning is unchanged.
* 374 D pins that inputs also reach are excepted ``-from`` the registers in
  their fan-in only, so paths from the ports keep their hold check as before.

Both lists are found by query when the SDC is read, in about 4 s. Slack at
every endpoint of run 14's layout in shift mode at SS is the same with both
versions of the constraint, at all 23,156 hold and 44,306 setup endpoints
(worst hold +23.6 ps, worst setup +4,556.7 ps). Sign-off's own timing
sessions agree: their slack rows for every endpoint in shift mode, 67,462 at
each of SS, TT and FF, are identical before and after (worst hold at FF
+9.7 ps). The coverage searches of the two new exceptions took 7.4 s and
14.7 s with the exception held back, so the split saves the shift audit at
most those 3 minutes. The flow's own reading of shift.sdc in the router, with
the shift scenes at both corners, ran without a warning, and the delivered
shift SDC shrank from 3.24 MB to 1.78 MB.

The port searches are the audit's main cost, and no constraint removes them,
so the configuration now sets ``patience = 3``, a time-out of 180 minutes a
tool, which is more than twice the slowest audit that finished (55 minutes).

Results
-------

Audit wall time on run 14's layout, in minutes:

==========================================  ============  ================
Run                                         func          shift
==========================================  ============  ================
Run 14 release run, whole sign-off          32            37
Clean clone of main, whole sign-off         55            over 60, stopped
Main, ``--only sdc -j 2``                   32            38
Split exception, four timing checks, -j 3   32            not finished
==========================================  ============  ================

The run on main ended with::

  PASS  sdc          26 of 26 items passed, 5280 s
  SIGNOFF PARTIAL amaryllis_arb (not signed off): 1 passed; ...

The run with the split exception (``--only sdc,clocks,constrained,exceptions
-j 3``, started at 20:47 UTC) had finished its func audit, unchanged as a
control, and had just started the shift audit when this record was written.
Its verdict and shift time are not yet known.

Not run
-------

* The layout flow was not rerun with the new constraint. Only its read of
  shift.sdc with both shift scenes (the delivered SDC step) was run.
* Sign-off's ``slack`` check itself was not run on the new constraint, only
  the timing sessions that it reads.
* The ``sdc``, ``clocks``, ``constrained`` and ``exceptions`` checks have
  not yet judged the new constraint, and the shift audit's time with it is
  not yet measured.
* The four timing checks were each not run alone. The run with the new
  constraint runs them together.

Release run
-----------

In run 19 (``closing.rst``), a whole ``make release-run THREADS=8`` of
commit 76d8af7 with the split exception and ``patience = 3``, the audits at
SS ran beside each other and beside the other sign-off jobs. The
``func`` audit took 36 minutes (23:00 to 23:37 UTC) and the ``shift`` audit
41 (23:04 to 23:46), both under a quarter of the 180 minutes allowed. The
shift audit's SDC was 0.26 MB. ``sdc``, ``clocks``, ``constrained`` and
``exceptions`` passed.
