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

.PHONY: tools-present all synth floorplan place cts route final gds views picture signoff early equiv check-floorplan ci \
  clean versions FORCE
.DELETE_ON_ERROR:

all: place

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
    flow/global_place.tcl flow/scan_stitch.tcl flow/scan_domains.tcl flow/checks.tcl flow/lane_fences.tcl)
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

# FINAL LAYOUT
FINAL     := build/final/$(DESIGN).odb
FINAL_DEF := build/final/$(DESIGN).def
FINAL_OUT := $(FINAL_DEF) build/final/$(DESIGN).v build/final/$(DESIGN).sdc \
  build/final/$(DESIGN)_slow.spef build/final/$(DESIGN)_fast.spef

$(FINAL) $(FINAL_OUT) &: $(call stamp,$(ROUTED) $(LAYOUT_COMMON) flow/finish.tcl)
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
# of its own, so that no view takes another corner's delays.
VIEWS := build/views/$(DESIGN).lef build/views/$(DESIGN)_slow.lib build/views/$(DESIGN)_fast.lib

$(VIEWS) &: $(call stamp,$(FINAL) $(FINAL_OUT) $(LAYOUT_COMMON) flow/views.tcl)
	@mkdir -p build/views
	@echo flow/views.tcl
	@for corner in slow fast; do \
	  CORNER=$$corner $(call pnr_stage,flow/views.tcl) > build/views/views_$$corner.log 2>&1 \
	    || { tail -25 build/views/views_$$corner.log; exit 1; }; \
	done

views: $(VIEWS)

# PICTURE
PICTURE := build/final/$(DESIGN).png

$(PICTURE): $(call stamp,$(GDS) flow/picture.py)
	@QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd gds_file=$(GDS) -rd png_file=$@ \
	  > build/final/picture.log 2>&1 || { tail -25 build/final/picture.log; exit 1; }
	@tail -1 build/final/picture.log

picture: $(PICTURE)

# SIGN-OFF
# From a clean checkout this builds everything up to the GDS and the views,
# judges the final layout, and then runs the project's own checks, which are
# the make targets named in SIGNOFF_CHECKS.
SIGNOFF_OUT := build/signoff/final
SIGNOFF_CHECKS := $(OWN_CHECKS)

signoff: $(GDS) $(VIEWS) $(PICTURE)
	$(SIGNOFF) --out $(SIGNOFF_OUT)
	@for check in $(SIGNOFF_CHECKS); do \
	  echo $$check; $(MAKE) --no-print-directory $$check || exit 1; \
	done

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
	rm -rf build/stamps build/synth build/floorplan build/place build/cts build/route build/final build/views \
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
