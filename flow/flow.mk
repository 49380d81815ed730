# Layout stages

# The place-and-route command and its flags come from the tool include
PNR ?= $(error PNR is not set: include tools/tools.mk first)
PNR_FLAGS ?=
OPENROAD ?= openroad
PYTHON ?= python3

SYNTH_NETLIST ?= build/synth/plaice_lwe.v
FLOW_SDC ?= constraints/func.sdc
FLOW_BUILD ?= build/flow
FLOW_SCRIPTS := flow

export FLOW_BUILD := $(abspath $(FLOW_BUILD))
export FLOW_SDC := $(abspath $(FLOW_SDC))
export FLOW_NETLIST := $(abspath $(SYNTH_NETLIST))

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(wildcard constraints/*.sdc) $(TOOL_FILES) \
  $(addprefix $(FLOW_SCRIPTS)/,settings.tcl load_design.tcl export_instances.tcl floorplan.py \
  floorplan.tcl scan_swap.tcl pins.tcl pdn.tcl)
PLACE_INPUTS := $(FLOW_BUILD)/floorplan.sum \
  $(addprefix $(FLOW_SCRIPTS)/,place.tcl scan_stitch.tcl)

.PHONY: floorplan place layout_check flow_force

floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/placed.png

# Rewrite a stamp only when the content of its inputs changes
define content_stamp
	@mkdir -p $(@D)
	@{ echo "$(filter-out flow_force,$^)"; cat $(filter-out flow_force,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Run one layout script on the database of the stage before, and show its log's end if it fails
define run_layout_step
	@echo "layout: $(1).tcl"
	@$(if $(2),FLOW_INPUT_DB=$(FLOW_BUILD)/$(2).odb) $(PNR) $(PNR_FLAGS) $(FLOW_SCRIPTS)/$(1).tcl \
	  > $(FLOW_BUILD)/$(3).log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(3).log; echo "$(1).tcl failed, log in $(FLOW_BUILD)/$(3).log"; exit 1; }
endef

$(FLOW_BUILD)/floorplan.sum: $(FLOORPLAN_INPUTS) flow_force
	$(content_stamp)

$(FLOW_BUILD)/place.sum: $(PLACE_INPUTS) flow_force
	$(content_stamp)

# Export the instances, plan the floorplan and build it stage by stage
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.sum
	$(call run_layout_step,export_instances,,1_export)
	$(PYTHON) $(FLOW_SCRIPTS)/floorplan.py --settings $(FLOW_SCRIPTS)/settings.tcl \
	  --instances $(FLOW_BUILD)/instances.tsv --masters $(FLOW_BUILD)/masters.tsv --out $(FLOW_BUILD)
	$(call run_layout_step,floorplan,,2_1_floorplan)
	$(call run_layout_step,scan_swap,2_1_floorplan,2_2_scan_swap)
	$(call run_layout_step,pins,2_2_scan_swap,2_3_pins)
	$(call run_layout_step,pdn,2_3_pins,2_4_pdn)
	@grep -h "^added\|^swapped\|ports on\|PSM-0040" $(FLOW_BUILD)/2_*.log

# Place, stitch the chains, repair and report
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.sum $(FLOW_BUILD)/2_floorplan.odb
	$(call run_layout_step,place,2_floorplan,3_place)
	@grep -h "^chain\|^stitched\|^worst\|^tns\|^Design area\|^MISSING" $(FLOW_BUILD)/3_place.log

# Draw the placed layout
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/3_place.odb $(FLOW_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl \
	  > $(FLOW_BUILD)/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

# Hold the layout to the floorplan and scan targets
layout_check: $(FLOW_BUILD)/3_place.odb
	$(PYTHON) $(FLOW_SCRIPTS)/check_layout.py --settings $(FLOW_SCRIPTS)/settings.tcl \
	  --floorplan $(FLOW_BUILD)/2_floorplan.def --placed $(FLOW_BUILD)/3_place.def
