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
  capacitance, setup to a 5 ps margin, hold), locks every unchanged cell
  around the legalizer so that only new and resized cells move, drops the
  wires of the nets whose pins changed or whose cells were resized, routes
  them with incremental global routing and detailed routing, and reports
  again. Fill follows in the final stage, as before.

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

Slew and capacitance repair
---------------------------

The plant script now takes the kinds of miss in ``MISSES`` (``setup hold``
unless set). With ``slew`` it takes the ``NETS`` signal nets (12 unless
set) with the largest load at SS and a combinational driver, and gives each
driver the weakest master of its function and pins that is no wider. Every
net on a changed cell is then routed again, so the copy stays routed. Clock
nets, kept cells, spare cells and nets held by case analysis are left alone.
The fractional sizes on the dont-use list count as weakest, because routing's
repair left no net of this layout above 49.5 fF, within the limit of every
usable size but INVx1 (46 fF), so only INVxp33 (23 fF) gives a capacitance
miss.

The runs used the routed database of release 1.4's build (the frozen
design's, from which the base layout is made), copied into a scratch folder
with links to ``flow/``, ``constraints/``, ``tools/`` and ``tests/``. The
plant script ran there as a plain script (``pnr_script``) and the stage as
make runs it (``pnr_stage``), on four threads. The plant script is that of
commit ded4112.

``MISSES=slew`` weakened twelve drivers of 38.0 to 49.5 fF loads in 37
seconds, with no router violation left:

::

   plant_misses: rebuffer7853 BUFx24_ASAP7_75t_R to BUFx2_ASAP7_75t_R, driving net7853, 44.1 fF
   plant_misses: rebuffer1963 INVx13_ASAP7_75t_R to INVxp33_ASAP7_75t_R, driving net1963, 39.4 fF
   plant_misses: rebuffer5684 INVx8_ASAP7_75t_R to INVxp33_ASAP7_75t_R, driving net5684, 39.3 fF
   plant_misses: 0 cells to RVT on setup paths, 0 buffers to SLVT, 0 hold buffers removed, 12 drivers weakened

In all, eight became BUFx2, two INVxp33 and two CKINVDCx5p33. The stage
then found and mended the misses:

::

   timing ECO before slew misses 376, capacitance misses 2
   timing ECO: 4 cells added, 0 removed, 8 resized, 19 nets rerouted
   timing ECO after  slew misses 0, capacitance misses 0

.. list-table::
   :header-rows: 1
   :widths: 24 12 32 32

   * - Scene
     - Check
     - Before
     - After
   * - ``func`` SS
     - setup
     - -1010.4 ps, 123 endpoints
     - +30.0 ps, 0
   * - ``func`` FF
     - setup
     - +148.4 ps
     - +307.1 ps
   * - both modes
     - slew, capacitance
     - 376, 2
     - 0, 0

Hold did not move (+36.3 ps at SS and +13.4 ps at FF in ``func``, +27.3 ps
and +13.4 ps in ``shift``). Slew repair found seven nets over the slew
limit and two over the capacitance limit. It resized seven of the weakened
drivers and put 4 buffers on three nets, and setup repair resized one more.
The four drivers left weak (``rebuffer3477`` and ``rebuffer7486`` as BUFx2,
``rebuffer3766`` and ``_093765_`` as CKINVDCx5p33) are within both limits
and on paths that meet setup, which is why setup at SS ends 6.1 ps below the
unplanted layout's +36.1 ps. Detailed routing took four passes (15, 5, 1 and
0 violations) and 5.6 seconds. The stage took 1 minute 8 seconds, with a peak
of 5.0 GB. These figures are from the stage of commit b4b7ad2. The stage of
the commit before it gave the same ones.

All three kinds together
------------------------

With ``MISSES="setup hold slew"`` the plant script moved 39 cells to RVT and
13 buffers to SLVT, took out 22 hold buffers and weakened the same twelve
drivers (44 seconds). Here the stage showed a fault of its setup repair,
which aimed at 0 ps. Repair ended at +0.5 ps on its own estimate, which times
the changed nets on estimated wires, and after routing and extraction one
endpoint read -1.3 ps at SS. The stage printed that misses remain and
passed the layout on, since it does not judge timing. Setup is now repaired
to a 5 ps margin (commit b4b7ad2). Hold keeps 0 ps, as its repair pads only
the ends that miss.

.. list-table::
   :header-rows: 1
   :widths: 30 26 22 22

   * - Figure
     - Before
     - After, 0 ps aim
     - After, 5 ps aim
   * - ``func`` SS setup
     - -1010.4 ps, 1,346 endpoints
     - -1.3 ps, 1
     - +4.4 ps, 0
   * - ``func`` SS hold
     - +20.9 ps
     - +35.3 ps
     - +35.3 ps
   * - ``func`` and ``shift`` FF hold
     - -23.2 ps, 3 endpoints each
     - +2.9 ps, 0
     - +2.9 ps, 0
   * - Slew, capacitance misses
     - 376, 2
     - 0, 0
     - 0, 0
   * - Cells added, resized
     -
     - 10, 48
     - 10, 50
   * - Nets rerouted
     -
     - 119
     - 128
   * - Router violations at the end
     -
     - 0
     - 0
   * - Stage wall time
     -
     - 1 min 22 s
     - 1 min 16 s

The ten added cells are the four slew buffers and six hold buffers. With
nothing to fix the margin changes nothing. After the change, ``make final``
ran the build's ECO stage again, which wrote a database and DEF with the same
SHA-256 as before, so the base and final layouts were not rebuilt.

Not checked
-----------

* The planted layouts were not judged by sign-off. Their slacks are the
  stage's own.
* No clock net was planted, so a slew miss on a clock tree has not been put
  to the stage.
* The 5 ps setup margin was run on the two cases above only. Run 22's
  setup and hold case was not run again with it.
