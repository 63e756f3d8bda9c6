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
registers is `doc/interface.rst`, what the chip needs to integrate the block
is `doc/integration.rst`, and the design review table is
`doc/design_review.rst`. Runs and their records are in `runs/`.

## Targets against results

Figures come from the runs named; `runs/` has their records. Run 10 is the
frozen RTL (commit 2f473c1) laid out with the flow of commit cdd3b75 and
judged by one whole `make signoff`; its sign-off report excerpt is
`runs/signoff.rst`.

| Target (specification) | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, slow corner, func | 850 MHz | setup +45.1 ps, hold +40.5 ps at SS; setup +303 ps at FF | run 10, sign-off slack | met |
| Hold at the fast corner, func | 0 ps | +9.5 ps | run 10, sign-off slack | met |
| Shift mode, hold and removal | 0 ps | hold +8.1 ps, removal +40.2 ps (both at FF) | run 10, sign-off slack | met |
| Intake, four full lanes | 100 Gb/s at least | 100.0 Gb/s | bench run `workload`, run 10 | met |
| Latency, header to first word | 14 core cycles at most | 9 | bench run `latency`, run 10 | met |
| One channel on four full lanes | 0.92 words a cycle (specification's rates) | about 0.51 | bench run `single_channel` | open |
| Lane insertion / skew / data spread | 120 / 25 / 60 ps | 113.5 to 114.2 / 2.9 / 42.3 ps at SS | run 10, lane clock table script | met |
| Core insertion / skew | 350 / 80 ps | 335.8 / 39.9 ps at SS | run 10, core clock script | met |
| Idle to load standard-cell power | 15% at most | 18.64% (1.590 of 8.530 mW) | run 10, idle power script | open |
| SLVT share of cells | 25% at most | 0.85% | run 10, SLVT script | met |
| Outline | 1.4:1 | 1.400:1, core 253.64 x 181.17 um, die 255.80 x 183.33 um | run 10, outline script | met |
| Starting utilization | 54% | 54.04% with the scan flops | run 10, outline script | met |
| Static IR drop per rail | 3% | 1.60% VDD, 1.68% VSS | run 10, sign-off ir | met |
| Signal layers | M1 to M7, M8 and M9 power | as required | run 10, sign-off routing | met |
| DRC, LVS | clean | LVS clean; no DRC marker outside the classes that stock blocks break, on 99 of 494 windows | run 10, sign-off lvs and drc | met |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 98.4% lines, 98.5% branches; 27 of 30 and 16 of 20 (first draw), on the ten runs without `single_channel` | copy of commit 9b049c0 without that run | open while `single_channel` fails |
| Size | about 50,000 instances | 81,964 cells after synthesis, 94,553 placed instances | run 10 | missed, see `runs/first_synthesis.rst` |
| Sign-off verdict | SIGNOFF PASS | not reached: bench, coverage, mutants and gate simulation open | run 10 | open |

## RTL freeze

The RTL is frozen at commit 2f473c1. The outline at 54% starting
utilization with the scan flops is a core of 253.64 x 181.17 um (45,952 um2)
in a die of 255.80 x 183.33 um (46,895 um2). From here on an RTL change
names, in its commit, the report, review finding or failing test that asks
for it. The first such change waits: the `single_channel` run fails on the
frozen RTL (design review D2).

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

Each item is a row of `signoff/pending` with its figure.

* One channel fed in order from all four lanes at full rate leaves at about
  0.51 output words a cycle, against the 0.92 that the specification's rates
  need: each ring entry of the channel waits for its descriptor to be read
  back and re-enters the heap. The bench run `single_channel` fails on it
  (61 packets refused for space, 2,032 beyond the window). While it fails,
  sign-off's coverage, mutants and gate simulation cannot be judged; on the
  other ten runs coverage and the first mutant draw pass.
* Gate simulation: the resets run fails on the final netlist during its
  random start (3 to 45 ns), where `dec_valid` stays high with
  `core_rst_n` low; it passes on the RTL and the synthesis netlist. The
  cause is not found (`runs/signoff.rst`).
* Idle power is 18.64% of load power against 15% on run 10. What remains is
  mostly the core clock trunk down to the unit gates, the lane capture
  branches that the forwarded clocks keep running, and leakage at the slow
  corner. Synthesis cannot add register-level gates, because every register
  is clocked through its domain's clock multiplexer.
* The second mutant draw (`--seed 2`) caught 22 of 30 before the last bench
  cases, under the 26 of the bar; its survivors are listed in
  `runs/bench.rst`.
* Equivalence takes an x of the RTL reference as don't-care: with 48
  channels a 6-bit channel index can read past the end of the per-channel
  arrays, and the tracker refuses such channels. This rests on that
  argument, not on a proof.
* The size is far over the planned 50,000 instances with `CHANNELS` at 48.
* Hold at the fast corner has little margin in both modes, and about 11,600
  hold buffers pad the shift-mode paths between domains and from `scan_in`.
* A single level has no flat timing across a hierarchy, so the project has no
  flat-timing script.
