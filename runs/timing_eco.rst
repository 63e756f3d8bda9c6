Timing ECO stage (run 22)
=========================

The flow has a stage between routing and the final layout
(``flow/eco_timing.tcl``, ``make eco``, database ``build/eco/``) that mends
the last setup, hold, slew and capacitance misses of the routed layout:

* it extracts the routed layout as sign-off does (the platform's
  ``rcx_patterns.rules``, one process corner, sign-off's via resistances,
  V9 included) and reads the parasitics into both corners of both modes;
* it reports the worst slack and the failing endpoints of setup and hold in
  ``func`` and ``shift`` at SS and FF, with the slew and capacitance misses;
* with nothing failing it says so and writes the routed database on
  unchanged, with no routing run;
* otherwise it repairs only the kinds of miss it found (slew and
  capacitance, setup, hold), locks every unchanged cell around the
  legalizer so that only new and resized cells move, drops the wires of the
  nets whose pins changed or whose cells were resized, routes them with
  incremental global routing and detailed routing, and reports again. Fill
  follows in the final stage, as before.

On run 22
---------

Run 22's routed layout needed nothing:

::

   timing ECO before slow       setup worst     28.8 ps,     0 failing endpoints
   timing ECO before slow       hold  worst     32.5 ps,     0 failing endpoints
   timing ECO before fast       setup worst    282.1 ps,     0 failing endpoints
   timing ECO before fast       hold  worst     12.5 ps,     0 failing endpoints
   timing ECO before shift_slow setup worst   4623.0 ps,     0 failing endpoints
   timing ECO before shift_slow hold  worst     29.1 ps,     0 failing endpoints
   timing ECO before shift_fast setup worst   4892.8 ps,     0 failing endpoints
   timing ECO before shift_fast hold  worst      1.2 ps,     0 failing endpoints
   timing ECO before slew misses 0, capacitance misses 0
   timing ECO: nothing to fix, the routed database passes on unchanged

The stage took about a minute, most of it the extraction. The slacks it
reports are the stage's own reading of the extracted layout; sign-off's are
in the release record.

With planted misses
-------------------

To see the repair path work, ``tests/eco/plant_misses.tcl`` made a copy of
run 22's routed database with misses in it: the cells of the 20 worst setup
paths at SS went to RVT (47 cells), the buffers of the 20 tightest hold
paths at FF to SLVT (9), and the 10 hold buffers of the three tightest
shift-mode hold paths at FF were taken out, with the joined nets routed
again. The stage then ran on that copy (three threads, 1 minute 57 seconds):

.. list-table::
   :header-rows: 1
   :widths: 24 12 32 32

   * - Scene
     - Check
     - Before
     - After
   * - ``func`` SS
     - setup
     - -201.6 ps, 1,877 endpoints
     - +0.9 ps, 0
   * - ``func`` SS
     - hold
     - +20.7 ps
     - +32.5 ps
   * - ``func`` FF
     - hold
     - -23.3 ps, 1 endpoint
     - +9.3 ps, 0
   * - ``shift`` FF
     - hold
     - -23.3 ps, 1 endpoint
     - +1.2 ps, 0
   * - both modes
     - slew, capacitance
     - 0, 0
     - 0, 0

It resized 50 cells, added 2 hold buffers, removed none and rerouted 168
nets; detailed routing ended with no violation after three passes, in under
6 seconds.

Two faults of the first version came out of these runs:

* Cells were locked before the repair, which kept the repair from resizing
  any of them, and the -201.6 ps miss stayed. They are now locked around the
  legalizer only.
* Hold repair was run even with no hold miss, and the router's hold repair
  pads ends that already meet hold. Aiming at a 2 ps margin on a layout
  whose worst hold slack was +1.2 ps, it added 2,179 buffers, and aiming at
  0 ps it added 2,175 for a single planted miss. The
  stage now repairs only the kinds of miss it found, and the tool hook
  (``tools/``) keeps hold repair to the ends that miss, which took it to 2
  buffers.

Not checked
-----------

* The planted layout was not judged by sign-off; its slacks are the stage's
  own.
* A slew or capacitance repair has not been exercised, as no planted case
  had such a miss.
