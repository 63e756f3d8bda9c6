SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# SYNTHESIS
# $(1) netlist, $(2) folder for the stages that guide equivalence.
synthesize = NETLIST=$(1) STAGES=$(2) TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" SDC=constraints/func.sdc \
  MACROS="$(MACROS)" THREADS=$(THREADS) $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
# A stage stops where a constraint matches nothing or a setting falls back to
# a default (--no-guess), and fails on the run checks that tools/pnr_stage.tcl names.
pnr_stage = FLOW_STAGE=$(1) $(PNR) --no-guess -threads $(THREADS) -exit tools/pnr_stage.tcl
pnr_script = $(PNR) -threads $(THREADS) -exit $(1)

# EQUIVALENCE
# $(1) netlist, $(2) synthesis stages, $(3) work folder.
equivalence = RTL_FILES="$(RTL_FILES)" MACROS="$(MACROS)" TOP=$(DESIGN) THREADS=$(THREADS) \
  tools/equiv.sh $(1) $(2) $(3)

# VERSIONS
tool_versions = $(SYNTH) --version; $(PNR) -version; $(SIM) --version; $(EQUIV) --version

# Commands the flow needs on the machine
TOOL_COMMANDS := $(SYNTH) $(PNR) $(SIM) $(EQUIV)

# SIMULATION
# $(1) sources and options, $(2) top modules, $(3) seed. Files without a
# timescale of their own (the testbench, RTL and netlists) take the bench's,
# because the simulator's default of whole nanoseconds rounds every clock.
simulate = $(SIM) sim --timescale $(BENCH_TIMESCALE) $(1) $(addprefix --top ,$(2)) --seed $(3) --threads $(THREADS)
simulate_random_start = $(call simulate,$(1),$(2),$(3)) --two-state=random:$(3) \
  $(addprefix --two-state-module ,$(4))
record_activity = $(call simulate,$(1),$(2),$(3)) --activity $(4) --activity-scope $(5) --activity-from $(6)
