# PLAICE-LWE build

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/plaice_lwe.toml
SIGNOFF_FLAGS := -j 4

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/plaice_lwe.v
FLOW_BUILD := build/flow

.PHONY: all synth floorplan place equiv early bench ci signoff content_check constraint_check rebuilt equiv_final \
  macro_power

all: place

# Rewrite a stamp only when the content of its inputs changes, so that a stage
# reruns on new content and never on a new date alone
define hash_stamp
	@mkdir -p $(@D)
	@{ echo "$(filter-out content_check,$^)"; cat $(filter-out content_check,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sum: design.json $(RTL) $(wildcard constraints/*.sdc) $(SYNTH_TOOL_FILES) content_check
	$(hash_stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	@echo "synthesizing $(words $(RTL)) RTL files"
	@printf '%s\n' $(RTL) > $(SYNTH_DIR)/rtl.f
	@$(SYNTH_RUN) $(SYNTH_DIR)/rtl.f $(SYNTH_DIR) $(SYNTH_THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; echo "synthesis failed, log in $(SYNTH_DIR)/synth.log"; exit 1; }
	@cat $(SYNTH_DIR)/results.rpt $(SYNTH_DIR)/cells_by_module.rpt

# Floorplan and placement
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
floorplan place:
	@echo "flow/flow.mk is missing, so the layout stages can't run" >&2
	@exit 1
endif

# Project checks of the targets that sign-off does not measure
include scripts/checks.mk

# Equivalence of the last placed netlist and the RTL
FLOW_LAST_DB ?= $(FLOW_BUILD)/3_place.odb

equiv: place
	$(EQUIV_RUN) $(FLOW_LAST_DB) $(SYNTH_DIR)/rtl.f $(SYNTH_DIR)/stages build/equiv

# Constraints and taps before routing, on the placed DEF or, given
# EARLY_INPUT=build/synth/plaice_lwe.v, on the synthesized netlist
EARLY_INPUT ?= $(FLOW_BUILD)/3_place.def

early: $(if $(filter %.v,$(EARLY_INPUT)),$(SYNTH_NETLIST),place)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --early $(EARLY_INPUT) --out build/signoff/early

# Testbench on the RTL, with mutants once they join BENCH_CHECKS
BENCH_CHECKS ?= lock,design,bench

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --only $(BENCH_CHECKS) --out build/signoff/bench

# Hand-off views of this build against the committed ones
rebuilt: handoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --only rebuilt --out build/signoff/rebuilt

# Continuous integration
ci: bench place constraint_check layout_check equiv early rebuilt

# Full sign-off from a clean checkout
FINAL_DEF ?= $(FLOW_BUILD)/final.def
FINAL_GDS ?= $(FLOW_BUILD)/final.gds

# Equivalence of the routed netlist and the RTL
equiv_final: $(FINAL_DEF)
	$(EQUIV_RUN) $(FLOW_BUILD)/final.odb $(SYNTH_DIR)/rtl.f $(SYNTH_DIR)/stages build/equiv_final

SIGNOFF_INPUTS := $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) handoff

signoff: $(SIGNOFF_INPUTS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	  $(MAKE) --no-print-directory equiv_final || status=1; \
	  $(MAKE) --no-print-directory checks || status=1; exit $$status

# Macro power at the specification's SRAM figures, from the access rates of a
# sign-off run's workload
MACRO_POWER_RUN ?= build/signoff/plaice_lwe

macro_power:
	python3 scripts/macro_power.py --run $(MACRO_POWER_RUN)

# Every endpoint of the placed design is constrained, and every name in the
# constraints matches an object
constraint_check: place
	@echo "layout: constraint_check.tcl"
	@FLOW_INPUT_DB=$(abspath $(FLOW_BUILD))/3_place.odb $(PNR) $(PNR_FLAGS) flow/constraint_check.tcl \
	  > $(FLOW_BUILD)/constraint_check.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/constraint_check.log; echo "constraint check failed, log in $(FLOW_BUILD)/constraint_check.log"; exit 1; }
	@if grep -E "STA-0366|not found" $(FLOW_BUILD)/constraint_check.log; then \
	  echo "constraint check: FAIL, a name in the constraints matches nothing"; exit 1; fi
	@tail -1 $(FLOW_BUILD)/constraint_check.log
