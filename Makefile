DESIGN  := amaryllis_arb
THREADS := 4
MACROS  := fakeram7_64x256 fakeram_256x128 fakeram7_2048x39 fakeram7_256x32
RTL_FILES := rtl/arb_pkg.sv $(filter-out rtl/arb_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include signoff/own.mk

SIGNOFF := signoff run signoff/$(DESIGN).toml

.PHONY: tools-present all synth floorplan place cts route eco final gds views handoff handoff-check lane-report picture picture-spares spare-reach signoff release-run early equiv check-floorplan ci \
  clean versions FORCE
.DELETE_ON_ERROR:

# The hand-off folder.
all: handoff

# CONTENT STAMPS
# A stamp is rewritten only when its file's content changes, so a stage is
# redone when the content of an input changes and not when a file is touched.
stamp = $(patsubst %,build/stamps/%.sha,$(1))

build/stamps/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

FLOW_COMMON := flow/settings.tcl flow/setup.tcl constraints/func.sdc tools/tools.mk tools/pnr_stage.tcl

# A stage keeps its full log in its folder and prints the tail on failure.
define run_stage
	@mkdir -p build/$(1)
	@echo "$(2)"
	@$(call pnr_stage,$(2)) > build/$(1)/$(notdir $(basename $(2))).log 2>&1 \
	  || { tail -25 build/$(1)/$(notdir $(basename $(2))).log; exit 1; }
	@tail -1 build/$(1)/$(notdir $(basename $(2))).log
endef

# SYNTHESIS
SYNTH_NETLIST := build/synth/$(DESIGN).v

$(SYNTH_NETLIST): $(call stamp,$(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk)
	@mkdir -p build/synth
	@rm -rf build/synth/stages
	@echo synthesis
	@$(call synthesize,$@,build/synth/stages) > build/synth/synth.log 2>&1 \
	  || { tail -25 build/synth/synth.log; exit 1; }
	@grep -E "^(cells|area|vt) " build/synth/synth.log

synth: $(SYNTH_NETLIST)

# FLOORPLAN
# Outline, macros, keep-outs, lane fences, pins, taps, power grid and scan flops.
FLOORPLAN := build/floorplan/$(DESIGN).odb

$(FLOORPLAN) build/floorplan/$(DESIGN).def &: $(call stamp,$(SYNTH_NETLIST) $(FLOW_COMMON) \
    flow/floorplan.tcl flow/grid.tcl flow/scan_swap.tcl)
	$(call run_stage,floorplan,flow/floorplan.tcl)

floorplan: $(FLOORPLAN)

# PLACEMENT
GLOBAL_PLACED := build/place/$(DESIGN)_global.odb
PLACED        := build/place/$(DESIGN).odb
PLACED_DEF    := build/place/$(DESIGN).def
PLACED_NETLIST := build/place/$(DESIGN).v

$(GLOBAL_PLACED) build/place/$(DESIGN)_global.def &: $(call stamp,$(FLOORPLAN) $(FLOW_COMMON) \
    flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_domains.tcl flow/checks.tcl flow/lane_fences.tcl)
	$(call run_stage,place,flow/global_place.tcl)

# Later stages take $(PLACED) as their input.
$(PLACED) $(PLACED_DEF) $(PLACED_NETLIST) &: $(call stamp,$(GLOBAL_PLACED) $(FLOW_COMMON) flow/detail_place.tcl \
    flow/lane_fences.tcl)
	$(call run_stage,place,flow/detail_place.tcl)

place: $(PLACED)

# CLOCK TREES
# From here on every stage times the slow and the fast corner, in both modes.
LAYOUT_COMMON := $(FLOW_COMMON) flow/corners.tcl flow/modes.tcl constraints/shift.sdc
CTS := build/cts/$(DESIGN).odb

$(CTS) build/cts/$(DESIGN).def &: $(call stamp,$(PLACED) $(LAYOUT_COMMON) flow/cts.tcl flow/lane_fences.tcl \
    flow/scan_restitch.tcl flow/scan_domains.tcl)
	$(call run_stage,cts,flow/cts.tcl)

cts: $(CTS)

# ROUTING
ROUTED := build/route/$(DESIGN).odb

$(ROUTED) build/route/$(DESIGN).def &: $(call stamp,$(CTS) $(LAYOUT_COMMON) flow/route.tcl flow/vt_recovery.tcl flow/lane_balance.tcl \
    flow/lane_fences.tcl flow/hold_classes.tcl)
	$(call run_stage,route,flow/route.tcl)

route: $(ROUTED)

# TIMING ECO
# The last setup, hold, slew and capacitance misses of the routed layout,
# fixed against extracted parasitics. With nothing to fix it passes the
# routed database on.
ECO := build/eco/$(DESIGN).odb

$(ECO) build/eco/$(DESIGN).def &: $(call stamp,$(ROUTED) $(LAYOUT_COMMON) flow/eco_timing.tcl)
	$(call run_stage,eco,flow/eco_timing.tcl)

eco: $(ECO)

# FINAL LAYOUT
# Fillers, the layout checks, the supply drop estimate, the netlist and the
# extracted parasitics of the timing ECO stage's result.
FINAL     := build/final/$(DESIGN).odb
FINAL_DEF := build/final/$(DESIGN).def
FINAL_OUT := $(FINAL_DEF) build/final/$(DESIGN).v build/final/$(DESIGN).sdc \
  build/final/$(DESIGN)_slow.spef build/final/$(DESIGN)_fast.spef

$(FINAL) $(FINAL_OUT) &: $(call stamp,$(ECO) $(LAYOUT_COMMON) flow/finish.tcl)
	$(call run_stage,final,flow/finish.tcl)

final: $(FINAL)

# GDS
# Standard cells take their layout from the platform's GDS, streamed with its
# layer map. The SRAMs stay black boxes.
GDS := build/final/$(DESIGN).gds

$(GDS): $(call stamp,$(FINAL_DEF) flow/gds.py)
	@echo flow/gds.py
	@MACROS="$(MACROS)" klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ \
	  > build/final/gds.log 2>&1 || { tail -25 build/final/gds.log; exit 1; }
	@tail -1 build/final/gds.log

gds: $(GDS)

# HAND-OFF VIEWS
# A LEF abstract and a Liberty model for each corner, each corner in a session
# of its own, so that no view takes another corner's delays. The delivered
# constraints of both modes come from one session with both corners, so that
# each port budget names a register near the mean arrival at either corner.
VIEWS := build/views/$(DESIGN).lef build/views/$(DESIGN)_slow.lib build/views/$(DESIGN)_fast.lib
DELIVERED_SDC := build/views/$(DESIGN)_func.sdc build/views/$(DESIGN)_shift.sdc

$(VIEWS) &: $(call stamp,$(FINAL) $(FINAL_OUT) $(LAYOUT_COMMON) flow/views.tcl)
	@mkdir -p build/views
	@echo flow/views.tcl
	@for corner in slow fast; do \
	  CORNER=$$corner $(call pnr_stage,flow/views.tcl) > build/views/views_$$corner.log 2>&1 \
	    || { tail -25 build/views/views_$$corner.log; exit 1; }; \
	done

$(DELIVERED_SDC) &: $(call stamp,$(FINAL) $(FINAL_OUT) $(LAYOUT_COMMON) flow/delivered_sdc.tcl)
	@mkdir -p build/views
	@echo flow/delivered_sdc.tcl
	@$(call pnr_script,flow/delivered_sdc.tcl) > build/views/delivered_sdc.log 2>&1 \
	  || { tail -25 build/views/delivered_sdc.log; exit 1; }

views: $(VIEWS) $(DELIVERED_SDC)

# HAND-OFF
# Everything the chip needs to place, connect and time the block, in one
# folder. The two SPEF files come from one extraction, because ASAP7 has one
# set of rules.
HANDOFF_DIR := build/handoff
HANDOFF_FILES := $(GDS) $(VIEWS) $(DELIVERED_SDC) build/final/$(DESIGN).v \
  build/final/$(DESIGN)_slow.spef build/final/$(DESIGN)_fast.spef

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@cp $^ $(HANDOFF_DIR)/
	@{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!runs' ':!doc' || echo ' with local changes')"; \
	  (cd $(HANDOFF_DIR) && sha256sum $(notdir $^)); } > $@.tmp && mv $@.tmp $@
	@echo "hand-off: $(words $^) files in $(HANDOFF_DIR)"

handoff: $(HANDOFF_DIR)/MANIFEST

# HAND-OFF CHECK
# The views are read as the chip would read them: the LEF for its size, pin
# sides and supply pins, the GDS for its outline, each corner's Liberty model
# in a parent that wires every pin to a port, with the block's budgets moved
# to its pins, and the netlist with its SPEF and delivered SDC. The slacks and
# clock arrivals are compared with the block's own timing of the final
# layout, one corner a session.
HANDOFF_CHECK_DIR := build/checks/handoff
BLOCK_TIMING_ENV = LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SDC=constraints/func.sdc LAYOUT_SPEF=build/final/$(DESIGN)_CORNER.spef

handoff-check: $(HANDOFF_DIR)/MANIFEST
	@rm -rf $(HANDOFF_CHECK_DIR) && mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=; \
	HANDOFF_DIR=$(HANDOFF_DIR) $(call pnr_script,signoff/checks/handoff_lef.tcl) > $(HANDOFF_CHECK_DIR)/lef.log 2>&1 \
	  || failed="$$failed lef"; \
	grep -E "^handoff_lef|^FIGURE|rror" $(HANDOFF_CHECK_DIR)/lef.log; \
	klayout -zz -r signoff/checks/handoff_gds.py -rd gds_file=$(HANDOFF_DIR)/$(DESIGN).gds -rd design=$(DESIGN) \
	  > $(HANDOFF_CHECK_DIR)/gds.log 2>&1 || failed="$$failed gds"; \
	grep -E "^handoff_gds|^FIGURE|rror" $(HANDOFF_CHECK_DIR)/gds.log; \
	for corner in slow fast; do \
	  CHECK_CORNERS=$$corner FIGURES=$(HANDOFF_CHECK_DIR)/block_$$corner.tsv PIN_SDC=$(HANDOFF_CHECK_DIR)/pins_$$corner.sdc \
	    $(BLOCK_TIMING_ENV) $(call pnr_script,signoff/checks/handoff_block_timing.tcl) \
	    > $(HANDOFF_CHECK_DIR)/block_$$corner.log 2>&1 || { failed="$$failed block_$$corner"; tail -3 $(HANDOFF_CHECK_DIR)/block_$$corner.log; }; \
	  CHECK_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) FIGURES=$(HANDOFF_CHECK_DIR)/model_$$corner.tsv \
	    PIN_SDC=$(HANDOFF_CHECK_DIR)/pins_$$corner.sdc $(call pnr_script,signoff/checks/handoff_model_timing.tcl) \
	    > $(HANDOFF_CHECK_DIR)/model_$$corner.log 2>&1 || { failed="$$failed model_$$corner"; tail -3 $(HANDOFF_CHECK_DIR)/model_$$corner.log; }; \
	  CHECK_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) FIGURES=$(HANDOFF_CHECK_DIR)/netlist_$$corner.tsv \
	    $(call pnr_script,signoff/checks/handoff_netlist_timing.tcl) \
	    > $(HANDOFF_CHECK_DIR)/netlist_$$corner.log 2>&1 || { failed="$$failed netlist_$$corner"; tail -3 $(HANDOFF_CHECK_DIR)/netlist_$$corner.log; }; \
	done; \
	python3 signoff/checks/handoff_compare.py --dir $(HANDOFF_CHECK_DIR) --out $(HANDOFF_CHECK_DIR)/handoff_views.rst \
	  || failed="$$failed compare"; \
	if [ -n "$$failed" ]; then echo "handoff-check failed:$$failed"; exit 1; fi

# LANE REPORT
# The lane clock table of the final layout, one corner a session, written
# to runs/ with the run number given here. A figure over its limit fails the
# target after the report is written.
RUN ?= 10
LANE_REPORT := runs/lane_clocks.rst
LANE_REPORT_DIR := build/checks/lane_report

lane-report: $(FINAL_OUT)
	@rm -rf $(LANE_REPORT_DIR) && mkdir -p $(LANE_REPORT_DIR)
	@failed=; \
	for corner in slow fast; do \
	  CHECK_CORNERS=$$corner TABLE=$(LANE_REPORT_DIR)/lane_clock_table_$$corner.rst $(BLOCK_TIMING_ENV) \
	    $(call pnr_script,signoff/checks/lane_clock_table.tcl) > $(LANE_REPORT_DIR)/lane_clock_table_$$corner.log 2>&1 \
	    || failed="$$failed $$corner"; \
	  grep -E "^lane_clock_table|rror" $(LANE_REPORT_DIR)/lane_clock_table_$$corner.log; \
	done; \
	python3 signoff/checks/lane_report.py --run $(RUN) --out $(LANE_REPORT) \
	  $(LANE_REPORT_DIR)/lane_clock_table_slow.log $(LANE_REPORT_DIR)/lane_clock_table_fast.log || failed="$$failed report"; \
	if [ -n "$$failed" ]; then echo "lane-report failed:$$failed"; exit 1; fi

# SPARE CELLS PICTURE
# The placed layout with each spare cluster marked and named.
SPARES_PICTURE := build/place/$(DESIGN)_spares.png

$(SPARES_PICTURE): $(call stamp,$(PLACED_DEF) flow/picture_spares.py)
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture_spares.py -rd def_file=$(PLACED_DEF) -rd png_file=$@ \
	  > build/place/picture_spares.log 2>&1 || { tail -25 build/place/picture_spares.log; exit 1; }
	@tail -1 build/place/picture_spares.log

picture-spares: $(SPARES_PICTURE)

# How far each cell of the final layout lies from its nearest spare cluster.
spare-reach: $(FINAL_DEF)
	@python3 flow/spare_reach.py $(FINAL_DEF)

# PICTURE
PICTURE := build/final/$(DESIGN).png

$(PICTURE): $(call stamp,$(GDS) flow/picture.py)
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd gds_file=$(GDS) -rd png_file=$@ \
	  > build/final/picture.log 2>&1 || { tail -25 build/final/picture.log; exit 1; }
	@tail -1 build/final/picture.log

picture: $(PICTURE)

# SIGN-OFF
# From a clean checkout this builds everything up to the GDS and the views,
# runs the whole sign-off and then every own check of signoff/own.mk. A failure
# of either part never stops the other: each exit status is kept and the target
# fails at the end. By default the run records its figures in runs/signoff.csv.
# The release run applies the release bars instead and compares its figures
# with that file.
SIGNOFF_OUT := build/signoff/final
SIGNOFF_LOG := build/signoff_final.log
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?= --record

# The hand-off folder is made first, because the fault of the hand-off check
# reads it.
signoff: $(SYNTH_NETLIST) $(GDS) $(VIEWS) $(DELIVERED_SDC) $(PICTURE) $(HANDOFF_DIR)/MANIFEST
	@mkdir -p build
	@{ $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1; echo $$? > $(SIGNOFF_LOG).status; } \
	  | tee $(SIGNOFF_LOG); \
	signoff_status=$$(cat $(SIGNOFF_LOG).status); \
	$(MAKE) --no-print-directory own-checks; own_status=$$?; \
	echo "sign-off exit $$signoff_status, own checks exit $$own_status"; \
	[ $$signoff_status -eq 0 ] && [ $$own_status -eq 0 ]

# RELEASE RUN
# Sign-off at the release bars, the hand-off and its check, and the lane
# report, in one run. The start, the end and the verdict lines go to
# build/release_run.log.
RELEASE_LOG := build/release_run.log

release-run:
	@mkdir -p build
	@rm -f $(SIGNOFF_LOG) $(SIGNOFF_LOG).status
	@echo "release run start $$(date -u '+%Y-%m-%d %H:%M:%S') UTC, commit $$(git rev-parse --short HEAD)" | tee $(RELEASE_LOG)
	@failed=; \
	for target in signoff handoff-check lane-report; do \
	  $(MAKE) --no-print-directory $$target SIGNOFF_FLAGS=--release || failed="$$failed $$target"; \
	done; \
	verdict=$$(grep -E "^SIGNOFF " $(SIGNOFF_LOG) 2> /dev/null | tail -1); \
	{ echo "release run end $$(date -u '+%Y-%m-%d %H:%M:%S') UTC"; \
	  echo "sign-off verdict: $${verdict:-none, the sign-off log has no verdict line}"; \
	  echo "failed targets:$${failed:- none}"; } | tee -a $(RELEASE_LOG); \
	[ -z "$$failed" ]

# CHECKS
early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF)

equiv: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	@echo equivalence
	@$(call equivalence,$(PLACED_NETLIST),build/synth/stages,build/equiv) > build/equiv.log 2>&1 \
	  || { tail -25 build/equiv.log; exit 1; }
	@tail -1 build/equiv.log

check-floorplan: $(PLACED_DEF) $(SYNTH_NETLIST)
	@PLACED_DEF=$(PLACED_DEF) SYNTH_NETLIST=$(SYNTH_NETLIST) $(call pnr_script,signoff/check_floorplan.tcl) \
	  > build/check_floorplan.log 2>&1 || { grep -E "^(FAIL|Error)" build/check_floorplan.log; exit 1; }
	@grep -E "^(pass|FAIL)|check:" build/check_floorplan.log

# CONTINUOUS INTEGRATION
# Mutants repeat the bench about a hundred times, so they get eight cores.
ci:
	$(SIGNOFF) -j 8 --only lock,design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) equiv early check-floorplan

tools-present:
	@for command in $(TOOL_COMMANDS) signoff verilator; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed" >&2; exit 1; }; \
	done

versions:
	@$(tool_versions)

clean:
	rm -rf build/stamps build/synth build/floorplan build/place build/cts build/route build/eco build/final build/views build/handoff \
	  build/libs build/equiv build/signoff build/*.log

# MODELS
# Murphi models of the feed protocol and the release pipeline. They run by
# hand, outside CI, in about two and three minutes on four threads.
MODELS := feed_protocol release_pipeline

.PHONY: model
model: $(MODELS:%=build/model/%.log)

build/model/%: murphi/%.m
	@mkdir -p $(@D)
	rumur --quiet --threads $(THREADS) --pack-state off --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

build/model/%.log: build/model/%
	@echo "model $*"
	@$< > $@.run 2>&1 || { grep -E -m1 -A2 "error trace for|violated|not hit" $@.run; \
	  echo "model $* failed, full trace in $@.run"; exit 1; }
	@mv $@.run $@
	@grep -E "states,|cover" $@
