# AMARYLLIS-ARB

AMARYLLIS-ARB is the lossless A/B market-data line arbitrator of a trading
gateway chip. It takes four sequenced feeds from the receive block on its west
side (the A line, the B line, the retransmission feed and the snapshot feed),
keeps the first copy of every message, puts each channel's packets back in
sequence order with the replays filling the gaps, and hands one merged 128-bit
stream to the message decoder on its east side. It is one flat block,
`amaryllis_arb`, in ASAP7 at 850 MHz with seven SRAM macros. Release 1.0
(commit 92ebe44, run 14) passed the sign-off command, but it is **not
signed off**. The idle power check misses its limit, and the pass did not
repeat on a later clean run. The open items are listed below and in
`signoff/pending`.

![routed layout](runs/routed.png)

The specification is `doc/specification.rst`, what is seen at the ports and
registers is `doc/interface.rst`, what the chip needs to integrate the block
is `doc/integration.rst`, and the design review table is
`doc/design_review.rst`. Runs and their records are in `runs/`.

## Targets against results

Figures come from the runs named; `runs/` has their records. Run 14 is the
release run: commit 92ebe44 taken from a clean clone through
`make release-run`, that is the layout to GDS, one whole sign-off run with
`--record`, every own check, the hand-off views read back and the lane report
(`runs/closing.rst`). It gave `SIGNOFF PASS amaryllis_arb: 27 passed` and
every own check passed except the idle power ratio.

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, slow corner, func | 850 MHz | setup +44.0 ps, hold +40.9 ps at SS | run 14, sign-off slack | met |
| Hold at the fast corner, func | 0 ps | +9.7 ps | run 14, sign-off slack | met |
| Shift mode, hold and removal | 0 ps | hold +9.7 ps, removal +34.9 ps (both at FF) | run 14, sign-off slack | met |
| Intake, four full lanes | 100 Gb/s at least | 100.0 Gb/s | run 14, bench run `workload` | met |
| Latency, header to first word | 14 core cycles at most | 9 | run 14, bench | met |
| One channel on four full lanes | 0.92 words a cycle | 0.920, bench run `single_channel` passes | run 14 (rate measured at commit a5c9dba, `runs/bench.rst`) | met |
| Lane insertion / skew / data spread | 120 / 25 / 60 ps | 115.3 to 118.3 / at most 3.6 / at most 51.6 ps at SS | run 14, `runs/lane_clocks.rst` | met |
| Core insertion / skew | 350 / 80 ps | 337.0 / 32.6 ps at SS | run 14, core clock script | met |
| Idle to load standard-cell power | 15% at most | 19.15% (1.510 of 7.881 mW) | run 14, idle power script (`runs/idle_power_report.rst`) | open |
| SLVT share of cells | 25% at most | 0.72% | run 14, SLVT script | met |
| Outline | 1.4:1, die at most 46,900 um2 | 1.400:1, die 255.80 x 183.33 um (46,895 um2) | run 14, outline script and sign-off goals | met |
| Starting utilization | 54% | 54.39% with the scan flops | run 14, outline script | met |
| Static IR drop per rail | 3% | 1.56% VDD, 1.71% VSS | run 14, sign-off ir | met |
| Signal layers | M1 to M7, M8 and M9 power | as required | run 14, sign-off routing | met |
| DRC, LVS | clean | LVS clean; no DRC marker outside the classes that stock blocks break, on 99 of 494 windows | run 14, sign-off lvs and drc | met |
| Coverage | 90% of lines and branches | 98.45% lines, 98.74% branches, all runs | run 14, sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (first draw); second draw 25 of 30 on the frozen RTL | run 14; `runs/bench.rst` | first draw met, second open |
| Size | about 50,000 instances | 83,238 cells after synthesis, 96,815 placed | run 14, sign-off size | missed, see `runs/first_synthesis.rst` |
| Sign-off verdict | SIGNOFF PASS and every own check | SIGNOFF PASS; own check `idle_power_ratio` fails. The clean run of ee09ac9 gave SIGNOFF FAIL (see Release 1.0) | run 14 | open |

## Release 1.0

A release is named by its commit and the run that judged it.

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | 92ebe44 | 14 | SIGNOFF PASS with idle power ratio open (19.15%); did not repeat on a clean run (see below) |

Release 1.0 carries the results of run 14 above. **The block is not signed
off**. Sign-off passed on run 14, but the project's own idle power check
failed, and that item stays in `signoff/pending` with its best figure. The
views are built by `make handoff` from a clean checkout (GDS, abstract
LEF, Liberty models at SS and FF, netlist, SPEF at both corners, delivered
`func` and `shift` constraints); `doc/integration.rst` gives what the chip needs, and `runs/handoff.rst` compares the views with
the block's own timing (60 figures within 3 ps on run 14). The release run
took 68 minutes on 8 threads.

### Clean run of ee09ac9

Run 14's SIGNOFF PASS did not repeat. We ran `make signoff THREADS=8` on a
clean clone of main at commit ee09ac9, with the lock folder beside the
clone. Between 92ebe44 and ee09ac9 only the records, the README, the
integration notes and `signoff/pending` changed. The run ended with this
verdict:

    SIGNOFF FAIL amaryllis_arb (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

All four failures have one cause. The constraint audit at SS did not finish
within the time that sign-off allows it. The `func` audit took 55 minutes,
and the `shift` audit had not finished after 60. The effective SDC of
`shift` is 3.2 MB against 0.2 MB for `func`, because the hold exception on
the scan flop data pins (`constraints/shift.sdc`) expands to a list of
43,079 pins. Every figure that finished matched run 14, and `lock`, which
was not applicable in run 14's clone, passed.

A fix is in progress and has no result yet. Until a clean run passes
again, release 1.0 rests on run 14 alone.

## RTL freeze

The RTL was frozen at commit 2f473c1. The outline at 54% starting
utilization with the scan flops is a core of 253.64 x 181.17 um (45,952 um2)
in a die of 255.80 x 183.33 um (46,895 um2), which the floorplan now keeps
as fixed rows. Each RTL change since names what asks for it:

* the release prefetch and keep (commits 9801145, a5c9dba) for the bench run
  `single_channel` (design review D2), with the review findings P1 to P5 in
  `doc/design_review.rst`;
* the window tracker's channel flags bounded to the channel count (commit
  19c9568) for the equivalence argument on x;
* the slot manager's per-channel lookups bounded the same way (commit
  75f33d4), so that equivalence no longer takes x as don't-care
  (`runs/equivalence.rst`);
* the lane capture gates (commit 5b3f042) for the idle power ratio, taken
  back in commit 5889e45 until the clock tree stage can build around them.

Starting utilization moved from 54.04% to 54.39%.

## Building

The tools are named only in `tools/` (`tools/README.rst` gives their versions
and which tool runs each step). The sign-off command `signoff` judges the
project; `signoff/amaryllis_arb.toml` is its configuration and
`signoff/amaryllis_arb.limits.toml` holds the locked targets.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout and the floorplan check |
| `make synth`, `floorplan`, `place` | synthesis and the layout stages, each saving a database under `build/` |
| `make cts`, `route`, `final`, `gds`, `views`, `picture` | clock trees, routing, final layout, GDS, LEF and Liberty views, layout picture |
| `make handoff` | the GDS, LEF, Liberty models, netlist, SPEF and delivered SDCs in `build/handoff/` |
| `make handoff-check`, `lane-report` | the views read back as the chip would (`runs/handoff.rst`), the lane clock table (`runs/lane_clocks.rst`) |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run with `--record` and every own check of `signoff/own.mk`; fails at the end if either failed |
| `make release-run` | `signoff`, `handoff-check` and `lane-report` in one run, with start, end and verdict in `build/release_run.log` |
| `make own-checks` | the own checks alone on the final layout |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Open items

Each sign-off miss is a row of `signoff/pending` with its figure.

* Run 14's sign-off pass did not repeat on the clean run of ee09ac9, where
  the constraint audit at SS ran out of time (section Release 1.0).
* Idle power is 19.15% of load power against 15% on run 14, after four
  attempts (unit gates; LVT trees with threshold recovery; RTL gates on five
  units; runs 12a to 12d on the core gates and the trunk). The core clock
  trunk above the unit gates is 41% of idle power, the lane trees 14%, and
  leakage about a quarter (`runs/idle_power.rst`). The lane capture gates
  are written but wait for the clock tree stage.
* The second mutant draw (`--seed 2`) caught 25 of 30 on the frozen RTL
  with the new cases, under the 26 of the bar, and was not repeated on the
  changed RTL; sign-off runs the first draw, which passes. Its survivors and
  why each stands are in `runs/bench.rst`.
* Equivalence no longer takes x as don't-care and proves the placed
  netlist in 25 s (`runs/equivalence.rst`), but run 14's layout was built
  before the slot manager change and has not been rebuilt since.
* Global routing ends with 29 overflows on M6 above the banks on run 14,
  down from 3,275 on run 10, so detailed routing does not start from none.
* The lane insertion is 115.3 to 118.3 ps on run 14 against 113.5 to 114.2
  on run 10, and lane 3's data spread 51.6 ps against 42.3, inside the 120
  and 60 ps budgets. Removal in shift mode fell from +40.2 to +34.9 ps.
* A shift capture cycle (`scan_en` at 0, every domain on `scan_clk`) is not
  timed in any mode, so the patterns must mask the registers that capture
  from another domain (`doc/integration.rst`, section Scan). Shift hold to
  scan flop data pins is not checked on register-launched paths
  (`constraints/shift.sdc`, with its reason).
* Two details of the release change came after its review: a finish waits
  one cycle for a word landing in an empty prefetch queue (written in
  commit 35ed9f3), and the keep terms and prefetch gate were reworked for
  timing (commit a5c9dba). The bench runs pass on them, but they were not
  reviewed.
* The SRAM timing views are typical only and the SRAMs are empty in the GDS.
* The size is far over the planned 50,000 instances with `CHANNELS` at 48.
* A single level has no flat timing across a hierarchy, so the project has no
  flat-timing script.
