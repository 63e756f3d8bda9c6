# OWN SIGN-OFF CHECKS
# Each target is named after its key in signoff/pending. The checks judge the
# final layout unless CHECK_STAGE names another. The base layout has
# extracted parasitics of its own; those of an earlier stage, such as place,
# are estimated from the placement.
CHECK_STAGE   ?= final
CHECK_DIR     := build/checks/$(CHECK_STAGE)
CHECK_DEF     := build/$(CHECK_STAGE)/$(DESIGN).def
CHECK_NETLIST := build/$(CHECK_STAGE)/$(DESIGN).v
CHECK_SPEF    := $(if $(filter final base,$(CHECK_STAGE)),build/$(CHECK_STAGE)/$(DESIGN)_CORNER.spef)
CHECK_SDC     := constraints/func.sdc
OWN_CHECKS    := scan_shift reset_unknowns lane_clock_table core_clock_tree floorplan_outline slvt_share \
  idle_power_ratio lane_reset_gate reset_crossings flush_split

SRAM_MODELS := $(addprefix models/,$(addsuffix .sv,$(MACROS)))
# The RTL and bench checks read the sources of the project's root unless a
# check's own folder variable names another copy for a bad input.
SOURCE_DIR := .
BENCH_FILES := $(addprefix $(SOURCE_DIR)/,tb/arb_packet.sv tb/arb_ref_model.sv tb/arb_scoreboard.sv tb/arb_tb.sv)
# Bench timescale from design.json
BENCH_TIMESCALE := $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['timescale'])")
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
LAYOUT_ENV = LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SDC=$(CHECK_SDC) LAYOUT_SPEF=$(CHECK_SPEF)

.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	@failed=; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# CELL MODELS
# Simulation models of the netlist's cells, made from the Liberty files. The
# netlist is read as it stands, so that no check starts a layout run.
make_cell_models = mkdir -p $(CHECK_DIR) && python3 signoff/checks/cell_models.py --netlist $(CHECK_NETLIST) \
  --empty 'TAPCELL*' --empty 'FILLER*' --empty 'DECAP*' --out $(CHECK_DIR)/cells.v $(CELL_LIBERTY)

# SCAN SHIFT
# Every chain shifts a random stream in shift mode, starting from unknown.
SCAN_SOURCES := $(CHECK_DIR)/cells.v $(SRAM_MODELS) $(CHECK_NETLIST) $(CHECK_DIR)/scan/scan_shift_tb.sv

scan_shift:
	@$(make_cell_models)
	@python3 signoff/checks/scan_shift.py prepare $(CHECK_NETLIST) $(CHECK_DIR)/scan
	@$(call simulate,$(SCAN_SOURCES),scan_shift_tb,1) > $(CHECK_DIR)/scan/scan_shift.log 2>&1 || { tail -5 $(CHECK_DIR)/scan/scan_shift.log; exit 1; }
	@python3 signoff/checks/scan_shift.py judge $(CHECK_DIR)/scan

# CONTROL OUTPUTS AFTER RESET
# One run with every register unknown, then three with the SRAM contents
# drawn at random instead.
RESET_SOURCES := $(addprefix $(SOURCE_DIR)/,$(RTL_FILES)) $(wildcard models/*.sv) signoff/checks/reset_unknowns_tb.sv

reset_unknowns: $(SOURCE_DIR)/design.json
	@mkdir -p build/checks/rtl
	@$(call simulate,$(RESET_SOURCES),reset_unknowns_tb,1) > build/checks/rtl/reset_unknowns.log 2>&1 \
	  || { grep -E "unknown|ERROR|rror" build/checks/rtl/reset_unknowns.log | head -12; exit 1; }
	@grep "^reset_unknowns:" build/checks/rtl/reset_unknowns.log
	@for seed in 2 3 4; do \
	  $(call simulate_random_start,$(RESET_SOURCES),reset_unknowns_tb,$$seed,$(MACROS)) \
	    > build/checks/rtl/reset_unknowns_$$seed.log 2>&1 \
	    || { grep -E "unknown|ERROR|rror" build/checks/rtl/reset_unknowns_$$seed.log | head -12; exit 1; }; \
	  grep "samples" build/checks/rtl/reset_unknowns_$$seed.log; \
	done

# LANE HELD IN RESET
# The gate bench's case on the RTL and on the netlist. The bench binds its
# probe to ICGx1, the clock gate cell of the RTL. The layout resizes every
# clock gate, so the netlist run also binds it to the netlist's own clock gate
# cells. For a bad input, GATE_RTL_DIR names a source folder with release
# 1.3's lane reader.
GATE_RTL_DIR ?= $(SOURCE_DIR)
GATE_BENCH_FILES := -I$(SOURCE_DIR)/tb $(BENCH_FILES) $(addprefix $(SOURCE_DIR)/,tb/arb_gate_probe.sv tb/arb_gate_tb.sv)
GATE_BENCH_ARGS := +test=lane_held_in_reset +seed=14
GATE_RTL_SOURCES := $(addprefix $(GATE_RTL_DIR)/,$(RTL_FILES)) $(wildcard $(GATE_RTL_DIR)/models/*.sv) $(GATE_BENCH_FILES)
GATE_NETLIST_SOURCES := $(CHECK_DIR)/cells.v $(SRAM_MODELS) $(CHECK_NETLIST) $(GATE_BENCH_FILES) \
  $(CHECK_DIR)/gate_binds.sv
GATE_RTL_LOG := build/checks/rtl/lane_reset_gate.log

lane_reset_gate: $(SOURCE_DIR)/design.json
	@mkdir -p build/checks/rtl $(CHECK_DIR)
	@failed=0; \
	$(call simulate,$(GATE_RTL_SOURCES),arb_gate_tb,1) $(GATE_BENCH_ARGS) > $(GATE_RTL_LOG) 2>&1; \
	python3 signoff/checks/lane_reset_gate.py judge "RTL of $(GATE_RTL_DIR)" $$? $(GATE_RTL_LOG) || failed=1; \
	{ $(make_cell_models) \
	  && python3 signoff/checks/lane_reset_gate.py binds $(CHECK_NETLIST) $(CHECK_DIR)/gate_binds.sv \
	  && $(call simulate,$(GATE_NETLIST_SOURCES),arb_gate_tb arb_gate_binds,1) $(GATE_BENCH_ARGS); } \
	  > $(CHECK_DIR)/lane_reset_gate.log 2>&1; \
	python3 signoff/checks/lane_reset_gate.py judge "netlist $(CHECK_NETLIST)" $$? $(CHECK_DIR)/lane_reset_gate.log \
	  || failed=1; \
	exit $$failed

# RESET CROSSINGS
# Each reset synchronizer output and reset pin is traced, in the mode that
# CHECK_SDC sets, to the registers, clock gates and macros that take it as
# data. Entries of the accepted list are judged by argument, not proved.
MACRO_LIBERTY := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

reset_crossings:
	@mkdir -p $(CHECK_DIR)
	@python3 signoff/checks/reset_crossings.py --netlist $(CHECK_NETLIST) --sdc $(CHECK_SDC) \
	  --accepted signoff/checks/reset_crossings_accepted.toml --empty 'TAPCELL*' --empty 'FILLER*' --empty 'DECAP*' \
	  $(addprefix --macro ,$(MACRO_LIBERTY)) $(CELL_LIBERTY) > $(CHECK_DIR)/reset_crossings.log 2>&1; \
	  status=$$?; cat $(CHECK_DIR)/reset_crossings.log; exit $$status

# FLUSH SPLIT
# The split bench binds a model to each lane reader that lets its registers
# take a rising flush at different core edges (runs/flush_split.rst), on the
# RTL. The reader of release 1.5 has a flush synchronizer, whose two
# flops the model then also splits. A second model lets one flop of each
# lane's overflow receiver take the flush one edge late, for the case that
# follows the sweep. For a bad input, SPLIT_RTL_DIR names a source folder
# with release 1.4's reader.
SPLIT_RTL_DIR ?= $(SOURCE_DIR)
SPLIT_BENCH_FILES := -I$(SOURCE_DIR)/tb $(BENCH_FILES) \
  $(addprefix $(SOURCE_DIR)/,tb/arb_flush_split.sv tb/arb_overflow_split.sv tb/arb_flush_split_tb.sv)
SPLIT_SOURCES = $(addprefix $(SPLIT_RTL_DIR)/,$(RTL_FILES)) $(wildcard $(SPLIT_RTL_DIR)/models/*.sv) $(SPLIT_BENCH_FILES)
SPLIT_ARGS := +test=flush_split +seed=15
SPLIT_LOG := build/checks/rtl/flush_split.log

flush_split: $(SOURCE_DIR)/design.json
	@mkdir -p build/checks/rtl
	@synchronizer=$$(grep -qs u_flush_sync $(SPLIT_RTL_DIR)/rtl/arb_lane_reader.sv && echo -DSPLIT_FLUSH_SYNCHRONIZER); \
	$(call simulate,$(SPLIT_SOURCES) $$synchronizer,arb_flush_split_tb,1) $(SPLIT_ARGS) > $(SPLIT_LOG) 2>&1; \
	python3 signoff/checks/flush_split.py "RTL of $(SPLIT_RTL_DIR)" $$? $(SPLIT_LOG)

# LANE CLOCKS AND INPUTS
lane_clock_table:
	@mkdir -p $(CHECK_DIR)
	@CHECK_CORNERS="slow fast" TABLE=$(CHECK_DIR)/lane_clock_table.rst $(LAYOUT_ENV) \
	  $(call pnr_script,signoff/checks/lane_clock_table.tcl) > $(CHECK_DIR)/lane_clock_table.log 2>&1; \
	  status=$$?; grep -E "^lane_clock_table|^FIGURE|rror" $(CHECK_DIR)/lane_clock_table.log; \
	  cat $(CHECK_DIR)/lane_clock_table.rst 2> /dev/null; exit $$status

# CORE CLOCK
core_clock_tree:
	@mkdir -p $(CHECK_DIR)
	@CHECK_CORNERS=slow $(LAYOUT_ENV) $(call pnr_script,signoff/checks/core_clock_tree.tcl) \
	  > $(CHECK_DIR)/core_clock_tree.log 2>&1; \
	  status=$$?; grep -E "^core_clock_tree|^FIGURE|rror" $(CHECK_DIR)/core_clock_tree.log; exit $$status

# FLOORPLAN
floorplan_outline:
	@mkdir -p build/checks
	@FLOORPLAN_DEF=build/floorplan/$(DESIGN).def $(call pnr_script,signoff/checks/floorplan_outline.tcl) \
	  > build/checks/floorplan_outline.log 2>&1; \
	  status=$$?; grep -E "^floorplan_outline|^FIGURE|rror" build/checks/floorplan_outline.log; exit $$status

# THRESHOLD VOLTAGES
slvt_share:
	@python3 signoff/checks/slvt_share.py $(CHECK_NETLIST)

# IDLE POWER
# The workload runs on the netlist to find its load and idle windows, and
# again for each lane of IDLE_RESET_LANES with that lane held in reset
# through its idle window (the lane's held window). Each window is then run
# once more, recording the activity from the window's start and ending the
# run at its close. Power is taken at the slow corner from the layout with
# each window's activity, and broken down by clock tree, register unit, hold
# buffers, logic and threshold flavour. Every idle window is judged against
# the load window of the normal workload.
POWER_DIR := $(CHECK_DIR)/power
POWER_RUN ?= build/$(CHECK_STAGE)
POWER_COMMIT := $(shell git describe --always --dirty --abbrev=7 2>/dev/null)
WORKLOAD_SOURCES := -I$(SOURCE_DIR)/tb $(CHECK_DIR)/cells.v $(SRAM_MODELS) $(CHECK_NETLIST) $(BENCH_FILES) \
  signoff/checks/activity_window.sv
WORKLOAD_ARGS := +test=workload +seed=1
IDLE_RESET_LANES ?= 0 1 2 3
HELD_WINDOWS := $(addprefix held_lane,$(IDLE_RESET_LANES))

.PHONY: idle_power_windows power-report

idle_power_windows: $(SOURCE_DIR)/design.json
	@$(make_cell_models)
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@$(call simulate,$(WORKLOAD_SOURCES),arb_tb activity_window,1) $(WORKLOAD_ARGS) \
	  > $(POWER_DIR)/workload.log 2>&1; grep "^BENCH" $(POWER_DIR)/workload.log
	@for lane in $(IDLE_RESET_LANES); do \
	  $(call simulate,$(WORKLOAD_SOURCES),arb_tb activity_window,1) $(WORKLOAD_ARGS) +idle_reset_lane=$$lane \
	    > $(POWER_DIR)/workload_held_lane$$lane.log 2>&1; \
	  verdict=$$(grep "^BENCH" $(POWER_DIR)/workload_held_lane$$lane.log) \
	    || { echo "idle_power_ratio: FAIL the run with lane $$lane held ended without a verdict"; exit 1; }; \
	  echo "lane $$lane held: $$verdict"; \
	done
	@for window in load idle $(HELD_WINDOWS); do \
	  workload=workload; arguments="$(WORKLOAD_ARGS)"; \
	  case $$window in held_lane*) workload=workload_$$window; arguments="$$arguments +idle_reset_lane=$${window#held_lane}";; esac; \
	  limits=$$(python3 signoff/checks/idle_power_ratio.py window $$window $(POWER_DIR)/$$workload.log) \
	    || { echo "$$limits"; exit 1; }; \
	  set -- $$limits; \
	  $(call record_activity,$(WORKLOAD_SOURCES),arb_tb activity_window,1,$(POWER_DIR)/$$window.saif,arb_tb.dut,$$1) \
	    $$arguments +activity_to_ns=$$2 > $(POWER_DIR)/$$window.log 2>&1; \
	  test -s $(POWER_DIR)/$$window.saif || { echo "idle_power_ratio: FAIL no activity for $$window"; exit 1; }; \
	  CHECK_CORNERS=slow ACTIVITY_SCOPE=arb_tb/dut ACTIVITY_FILE=$(POWER_DIR)/$$window.saif \
	    POWER_JSON=$(POWER_DIR)/$$window.json POWER_CELLS=$(POWER_DIR)/$${window}_cells.json \
	    POWER_GROUPS=$(POWER_DIR)/groups.tsv $(LAYOUT_ENV) $(call pnr_script,signoff/checks/window_power.tcl) \
	    > $(POWER_DIR)/$${window}_power.log 2>&1 || { tail -5 $(POWER_DIR)/$${window}_power.log; exit 1; }; \
	done

idle_power_ratio: idle_power_windows
	@python3 signoff/checks/idle_power_ratio.py breakdown $(POWER_DIR) "$(POWER_RUN)" "$(POWER_COMMIT)" $(IDLE_RESET_LANES)
	@python3 signoff/checks/idle_power_ratio.py ratio $(POWER_DIR) $(IDLE_RESET_LANES)

# IDLE AND LOAD POWER REPORT
# The same windows written up as a record, with the SRAMs apart.
POWER_REPORT ?= runs/idle_power_report.rst

power-report: idle_power_windows
	@python3 signoff/checks/power_report.py $(POWER_DIR) $(POWER_REPORT) "$(POWER_RUN)" "$(POWER_COMMIT)" \
	  $(IDLE_RESET_LANES)
