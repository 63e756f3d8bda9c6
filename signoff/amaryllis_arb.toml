include = "signoff/amaryllis_arb.limits.toml"

design = "design.json"

# The constraint audit is one single-threaded timer session a mode, against a
# time-out of 60 minutes a tool. On run 14's layout it took 32 minutes (func)
# and 38 (shift) in a timing-only run, and 55 (func) in a whole run beside
# other jobs, where shift passed 60. Three times the time-out leaves twice the
# slowest finished session with room to spare.
patience = 3

# A stage's layout can be judged early with -D stage=place.
[vars]
stage = "final"

[files]
synth = "build/synth/amaryllis_arb.v"
def = "build/$stage/amaryllis_arb.def"
gds = "build/$stage/amaryllis_arb.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# The block is fed as a flip-chip die would feed it: bumps on a 43.2 um grid
# for each rail, on every other M9 strap of that rail, with the two rails
# interleaved 21.6 um apart. Each bump is a 12 um pad, fed at three points
# along its strap.
[power]
sources.VDD = [
  ["M9", 5.68, 15.6], ["M9", 5.68, 21.6], ["M9", 5.68, 27.6], ["M9", 48.88, 15.6], ["M9", 48.88, 21.6], ["M9", 48.88, 27.6],
  ["M9", 92.08, 15.6], ["M9", 92.08, 21.6], ["M9", 92.08, 27.6], ["M9", 135.28, 15.6], ["M9", 135.28, 21.6], ["M9", 135.28, 27.6],
  ["M9", 178.48, 15.6], ["M9", 178.48, 21.6], ["M9", 178.48, 27.6], ["M9", 221.68, 15.6], ["M9", 221.68, 21.6], ["M9", 221.68, 27.6],
  ["M9", 5.68, 58.8], ["M9", 5.68, 64.8], ["M9", 5.68, 70.8], ["M9", 48.88, 58.8], ["M9", 48.88, 64.8], ["M9", 48.88, 70.8],
  ["M9", 92.08, 58.8], ["M9", 92.08, 64.8], ["M9", 92.08, 70.8], ["M9", 135.28, 58.8], ["M9", 135.28, 64.8], ["M9", 135.28, 70.8],
  ["M9", 178.48, 58.8], ["M9", 178.48, 64.8], ["M9", 178.48, 70.8], ["M9", 221.68, 58.8], ["M9", 221.68, 64.8], ["M9", 221.68, 70.8],
  ["M9", 5.68, 102.0], ["M9", 5.68, 108.0], ["M9", 5.68, 114.0], ["M9", 48.88, 102.0], ["M9", 48.88, 108.0], ["M9", 48.88, 114.0],
  ["M9", 92.08, 102.0], ["M9", 92.08, 108.0], ["M9", 92.08, 114.0], ["M9", 135.28, 102.0], ["M9", 135.28, 108.0], ["M9", 135.28, 114.0],
  ["M9", 178.48, 102.0], ["M9", 178.48, 108.0], ["M9", 178.48, 114.0], ["M9", 221.68, 102.0], ["M9", 221.68, 108.0], ["M9", 221.68, 114.0],
  ["M9", 5.68, 145.2], ["M9", 5.68, 151.2], ["M9", 5.68, 157.2], ["M9", 48.88, 145.2], ["M9", 48.88, 151.2], ["M9", 48.88, 157.2],
  ["M9", 92.08, 145.2], ["M9", 92.08, 151.2], ["M9", 92.08, 157.2], ["M9", 135.28, 145.2], ["M9", 135.28, 151.2], ["M9", 135.28, 157.2],
  ["M9", 178.48, 145.2], ["M9", 178.48, 151.2], ["M9", 178.48, 157.2], ["M9", 221.68, 145.2], ["M9", 221.68, 151.2], ["M9", 221.68, 157.2],
]
sources.VSS = [
  ["M9", 24.68, 15.6], ["M9", 24.68, 21.6], ["M9", 24.68, 27.6], ["M9", 67.88, 15.6], ["M9", 67.88, 21.6], ["M9", 67.88, 27.6],
  ["M9", 111.08, 15.6], ["M9", 111.08, 21.6], ["M9", 111.08, 27.6], ["M9", 154.28, 15.6], ["M9", 154.28, 21.6], ["M9", 154.28, 27.6],
  ["M9", 197.48, 15.6], ["M9", 197.48, 21.6], ["M9", 197.48, 27.6], ["M9", 240.68, 15.6], ["M9", 240.68, 21.6], ["M9", 240.68, 27.6],
  ["M9", 24.68, 58.8], ["M9", 24.68, 64.8], ["M9", 24.68, 70.8], ["M9", 67.88, 58.8], ["M9", 67.88, 64.8], ["M9", 67.88, 70.8],
  ["M9", 111.08, 58.8], ["M9", 111.08, 64.8], ["M9", 111.08, 70.8], ["M9", 154.28, 58.8], ["M9", 154.28, 64.8], ["M9", 154.28, 70.8],
  ["M9", 197.48, 58.8], ["M9", 197.48, 64.8], ["M9", 197.48, 70.8], ["M9", 240.68, 58.8], ["M9", 240.68, 64.8], ["M9", 240.68, 70.8],
  ["M9", 24.68, 102.0], ["M9", 24.68, 108.0], ["M9", 24.68, 114.0], ["M9", 67.88, 102.0], ["M9", 67.88, 108.0], ["M9", 67.88, 114.0],
  ["M9", 111.08, 102.0], ["M9", 111.08, 108.0], ["M9", 111.08, 114.0], ["M9", 154.28, 102.0], ["M9", 154.28, 108.0], ["M9", 154.28, 114.0],
  ["M9", 197.48, 102.0], ["M9", 197.48, 108.0], ["M9", 197.48, 114.0], ["M9", 240.68, 102.0], ["M9", 240.68, 108.0], ["M9", 240.68, 114.0],
  ["M9", 24.68, 145.2], ["M9", 24.68, 151.2], ["M9", 24.68, 157.2], ["M9", 67.88, 145.2], ["M9", 67.88, 151.2], ["M9", 67.88, 157.2],
  ["M9", 111.08, 145.2], ["M9", 111.08, 151.2], ["M9", 111.08, 157.2], ["M9", 154.28, 145.2], ["M9", 154.28, 151.2], ["M9", 154.28, 157.2],
  ["M9", 197.48, 145.2], ["M9", 197.48, 151.2], ["M9", 197.48, 157.2], ["M9", 240.68, 145.2], ["M9", 240.68, 151.2], ["M9", 240.68, 157.2],
]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset input is asserted asynchronously and released through its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_store.u_free_list.store_ready", "g_lane_reset[*].u_write_reset.stage2", "g_lane[*].u_rx.u_fifo.u_read_reset_lane.stage2"]
modes = ["func"]
reason = "a domain's reset and the store's ready flag hold the other side of each lane, and the register port's management side, in reset; they are asserted asynchronously and released through that side's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_rx.u_fifo.write_gray*", "g_lane*.u_rx.u_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["*.src_level*"]
reason = "event toggles, one change per event, with events spaced by the source"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.access_req*", "u_registers.access_ack*"]
reason = "request and acknowledge levels of the four-phase register port"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_rx.u_fifo.g_entry*.word*"]
reason = "FIFO words, selected only behind the synchronized write pointer that covers them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_we*", "u_reg_port.access_addr*", "u_reg_port.access_wdata*", "u_registers.access_rdata*"]
reason = "register port fields, held while the synchronized request or acknowledge is up"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"

# GATE BENCH
# The main bench with a probe on the core activity gate, which has no port. It
# judges how long a lane held in reset keeps the gate open.
[[extra_bench]]
top = "arb_gate_tb"
files = ["tb/arb_packet.sv", "tb/arb_ref_model.sv", "tb/arb_scoreboard.sv", "tb/arb_tb.sv", "tb/arb_gate_probe.sv",
         "tb/arb_gate_tb.sv"]
inc = ["tb"]
plusargs = ["+test=lane_held_in_reset +seed=14"]
timescale = "1ns/1ps"

# COVERAGE
[[coverage.exclude]]
module = "arb_registers"
text = ["default: state <= IDLE;"]
reason = "the access state takes five of its eight codes, and no input leads from reset to the other three"

[[coverage.exclude]]
module = "arb_release_engine"
text = ["default: begin"]
reason = "the sequencer state takes six of its eight codes, and no input leads from reset to the other two"

# FAULTS
# Each own check gets one bad input of the kind it exists to catch. The
# layout faults damage a copy of the release build, so they run with
# --release only.
[[fault]]
name = "slvt_netlist"
build = "python3 tests/faults/swap_threshold.py build/final/amaryllis_arb.v R SL"
command = "make slvt_share"
says = "of cells are SLVT, over 25%"
needs = ["build/final/amaryllis_arb.v"]
release = true

[[fault]]
name = "wide_floorplan"
build = "python3 tests/faults/widen_die.py build/floorplan/amaryllis_arb.def 25.6"
command = "make floorplan_outline"
says = "floorplan_outline: FAIL aspect"
needs = ["build/floorplan/amaryllis_arb.def"]
release = true

# The core trunk's first buffer below the activity gate hangs from net
# _022621_, the gate's output. The net's number comes from synthesis, so the
# name changes with every new synthesis.
[[fault]]
name = "weak_core_clock_buffer"
build = "python3 tests/faults/resize_cell.py build/final/amaryllis_arb.def clkbuf_1_0__f__022621_ BUFx2_ASAP7_75t_R"
command = "make core_clock_tree"
says = "core_clock_tree: FAIL insertion"
needs = ["build/final/amaryllis_arb.def", "build/final/amaryllis_arb_slow.spef"]
release = true

[[fault]]
name = "weak_lane_clock_input"
build = "python3 tests/faults/resize_cell.py build/final/amaryllis_arb.def lane1_clk_input* BUFx2_ASAP7_75t_R"
command = "make lane_clock_table"
says = "lane_clock_table: FAIL lane 1 slow insertion"
needs = ["build/final/amaryllis_arb.def", "build/final/amaryllis_arb_slow.spef", "build/final/amaryllis_arb_fast.spef"]
release = true

[[fault]]
name = "core_gate_always_on"
build = "python3 tests/faults/tie_enable.py build/final/amaryllis_arb.v u_core_gate.u_icg"
command = "make idle_power_ratio"
says = "idle_power_ratio: FAIL idle power is"
needs = ["build/final/amaryllis_arb.v", "build/final/amaryllis_arb.def", "build/final/amaryllis_arb_slow.spef"]
release = true

# The lane 0 reader's flush flag held low keeps the activity gate open
# behind a lane held in reset, as in release 1.3.
[[fault]]
name = "flush_flag_tied_low"
build = "python3 tests/faults/tie_data.py build/final/amaryllis_arb.v g_lane[0].u_reader.flush_seen"
command = "make lane_reset_gate"
says = "lane_reset_gate: FAIL netlist"
needs = ["build/final/amaryllis_arb.v"]
release = true

# The lane 0 reader's frame flag taking the raw lane flush at D, as release
# 1.4's reader took it.
[[fault]]
name = "raw_flush_into_reader"
build = "python3 tests/faults/raw_flush_data.py build/final/amaryllis_arb.v g_lane[0].u_reader.frame_seen g_lane[0].u_reader.u_flush_sync.stage1"
command = "make reset_crossings"
says = "reset_crossings: FAULT g_lane[0].u_rx.u_fifo.u_write_reset_core.stage2"
needs = ["build/final/amaryllis_arb.v"]
release = true

# The copy leaves out large built files that no fault lists, such as the
# views, so the check takes the hand-off folder as it stands (-o) instead of
# remaking it from the layout.
[[fault]]
name = "fast_model_from_slow"
build = "cp --remove-destination build/handoff/amaryllis_arb_slow.lib build/handoff/amaryllis_arb_fast.lib"
command = "make -o build/handoff/MANIFEST handoff-check"
says = "handoff_compare: FAIL FF"
needs = [
  "build/handoff/amaryllis_arb.gds", "build/handoff/amaryllis_arb.v", "build/handoff/amaryllis_arb_slow.lib",
  "build/handoff/amaryllis_arb_fast.lib", "build/handoff/amaryllis_arb_slow.spef", "build/handoff/amaryllis_arb_fast.spef",
  "build/final/amaryllis_arb.def", "build/final/amaryllis_arb_slow.spef", "build/final/amaryllis_arb_fast.spef",
]
release = true

[[fault]]
name = "skipped_scan_flop"
build = "python3 tests/faults/skip_scan_flop.py build/final/amaryllis_arb.v"
command = "make scan_shift"
says = "scan_shift: FAIL chain"
needs = ["build/final/amaryllis_arb.v"]
release = true

[[fault]]
name = "output_word_reset"
patch = "tests/faults/output_word_reset.patch"
command = "make reset_unknowns"
says = "unknown decoder control"

[[fault]]
name = "mgmt_rdata_reset"
patch = "tests/faults/mgmt_rdata_reset.patch"
fails = "bench:run/test=resets,seed=10"
