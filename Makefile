DESIGN  := amaryllis_arb
THREADS := 4
MACROS  := fakeram7_64x256 fakeram_256x128 fakeram7_2048x39 fakeram7_256x32
RTL_FILES := rtl/arb_pkg.sv $(filter-out rtl/arb_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) \
  $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

SIGNOFF := signoff run signoff/$(DESIGN).toml

.PHONY: tools-present all synth floorplan place early equiv check-floorplan ci clean versions FORCE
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
    flow/global_place.tcl flow/scan_stitch.tcl flow/checks.tcl)
	$(call run_stage,place,flow/global_place.tcl)

# Later stages take $(PLACED) as their input.
$(PLACED) $(PLACED_DEF) $(PLACED_NETLIST) &: $(call stamp,$(GLOBAL_PLACED) $(FLOW_COMMON) flow/detail_place.tcl)
	$(call run_stage,place,flow/detail_place.tcl)

place: $(PLACED)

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
ci:
	$(SIGNOFF) --only lock,design,bench,mutants
	$(MAKE) place
	$(MAKE) equiv early check-floorplan

tools-present:
	@for command in $(TOOL_COMMANDS) signoff verilator; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed" >&2; exit 1; }; \
	done

versions:
	@$(tool_versions)

clean:
	rm -rf build/stamps build/synth build/floorplan build/place build/equiv build/signoff build/*.log
