# AMARYLLIS-ARB

AMARYLLIS-ARB is the lossless A/B market-data line arbitrator of a trading
gateway chip. It takes four sequenced feeds from the receive block on its west
side (the A line, the B line, the retransmission feed and the snapshot feed),
keeps the first copy of every message, puts each channel's packets back in
sequence order with the replays filling the gaps, and hands one merged 128-bit
stream to the message decoder on its east side. It is one flat block,
`amaryllis_arb`, in ASAP7 at 850 MHz with seven SRAM macros, and it is **not
signed off yet**: the open items are listed below and in `signoff/pending`.

![routed layout](runs/routed.png)

The specification is `doc/specification.rst`, what is seen at the ports and
registers is `doc/interface.rst`, and the design review table is
`doc/design_review.rst`. Runs and their records are in `runs/`.

## Targets against results

Figures come from the runs named; `runs/` has their records. "Run 5" is the
first routed layout (RTL of commit a204963, flow of commit 413ccdd), judged by one whole sign-off run.

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, slow corner, func | 850 MHz | setup +44.8 ps, hold +22.2 ps (run 5); +69.2 ps setup on the current RTL (run 7, flow's report) | run 5 sign-off slack, run 7 | met |
| Hold at the fast corner, func | 0 ps | +6.9 ps | run 5, sign-off slack | met |
| Shift mode, hold and removal | 0 ps | -91 ps hold, -100 ps removal | run 5, sign-off slack | open |
| Intake, four full lanes | 100 Gb/s at least | 100.0 Gb/s | bench run `workload`, commit 7fe3261 | met |
| Latency, header to first word | 14 core cycles at most | 9 | bench run `latency`, commit 7fe3261 | met |
| Lane insertion / skew / data spread | 120 / 25 / 60 ps | 111-117 / 5 / 14.9 ps | run 5 and the lane clock table script | met |
| Core insertion / skew | 350 / 80 ps | 335.2 / 127.3 ps | run 7, core clock script | open (skew) |
| Idle to load standard-cell power | 15% at most | 46.0% before the unit gates; not taken on run 7 | idle power script | open |
| SLVT share of cells | 25% at most | 1.9% | SLVT script, first final layout | met |
| Outline | 1.4:1 | 1.40:1, core 245.32 x 175.23 um | run 3 | met |
| Starting utilization | 54% | 54.1% of synthesized area, 57.72% with scan flops | runs 3 and 7, outline script | open |
| Static IR drop per rail | 3% | 0.95% VDD, 0.86% VSS | run 5, sign-off ir | met |
| Signal layers | M1 to M7, M8 and M9 power | as required | run 5, sign-off routing | met |
| DRC, LVS | clean | LVS clean, DRC grid via spacing open | run 5 | open |
| Size | about 50,000 instances | 81,578 cells, 97,673 placed | runs 2 and 5 | missed, see `runs/first_synthesis.rst` |
| Sign-off verdict | SIGNOFF PASS | not reached | run 5 | open |

## Building

The tools are named only in `tools/` (`tools/README.rst` gives their versions
and which tool runs each step). The sign-off command `signoff` judges the
project; `signoff/amaryllis_arb.toml` is its configuration and
`signoff/amaryllis_arb.limits.toml` holds the locked targets.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the flow through placement, equivalence of the placed netlist with the RTL, the early sign-off on the placed layout and the floorplan check |
| `make synth`, `floorplan`, `place` | synthesis and the layout stages, each saving a database under `build/` |
| `make cts`, `route`, `final`, `gds`, `views`, `picture` | clock trees, routing, final layout, GDS, LEF and Liberty views, layout picture |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run and the own checks of `signoff/own.mk` |
| `make own-checks` | the own checks alone on the final layout |
| `make model` | the two Murphi protocol models (outside CI; needs the Debian package rumur) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. A single level has no flat timing across a hierarchy, so
the project has no flat-timing script.

## Open items

Each item is a row of `signoff/pending` with its figure.

* The resets bench run fails on two RTL findings: after a lane 0 reset drops
  a one-beat packet right behind its header, the next packet on lane 1, which
  was never reset, leaves after 4 of its 5 beats with `dec_error`; and the
  beats of a header ignored at the first lane edge after a reset are not
  counted as orphans, as the interface document says they are. Coverage,
  mutants and gate simulation cannot run until the bench passes, so RTL
  freeze is not declared.
* If the packet whose lane clock stops is the one cutting through to the
  output, every other packet waits for the stall timeout (4096 core cycles
  by default) and the buffer can fill. The bench does not test this case.
* Shift-mode hold and reset removal miss by up to 91 and 100 ps: the flow
  repairs hold in the functional mode only.
* DRC: the power grid's via stacks between M6 and M8 break V6.S.1-2-3.
* Idle power was 46% of load power against 15% on the first final layout,
  with the slot manager, buffer writer and free list clocking with no
  packets. Unit clock gates for these three are in the RTL since commit
  10f57f2. On run 7 the workload run on the final netlist fails with 366
  errors, so the ratio could not be taken; the gate-level workload is not
  diagnosed yet.
* Core clock skew is 127.3 ps against 80 ps on run 7 (insertion 335.2 ps).
* Equivalence takes an x of the RTL reference as don't-care: with 48
  channels a 6-bit channel index can read past the end of the per-channel
  arrays, and the tracker refuses such channels. This rests on that
  argument, not on a proof.
* Starting utilization is sized before the scan flops are swapped in.
* The planned turned descriptor table could not be routed (its turned pins
  have no access), so it and the free list stand upright; the specification's
  floorplan section still shows the plan.
* The lane reader may request a third packet's header while the first one's
  end is still in its handshake, which the store's two records per lane do not
  cover. This was found by reading the RTL and is not shown by a test yet.
* The size is far over the planned 50,000 instances with `CHANNELS` at 48.
