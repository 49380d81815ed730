# Layout stages

# The place-and-route command and its flags come from the tool include
PNR ?= $(error PNR is not set: include tools/tools.mk first)
PNR_FLAGS ?=
OPENROAD ?= openroad
KLAYOUT ?= klayout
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
CTS_INPUTS := $(FLOW_BUILD)/place.sum $(addprefix $(FLOW_SCRIPTS)/,load_stage.tcl cts.tcl)
ROUTE_INPUTS := $(FLOW_BUILD)/cts.sum $(FLOW_SCRIPTS)/route.tcl
FINAL_INPUTS := $(FLOW_BUILD)/route.sum $(FLOW_SCRIPTS)/finish.tcl
VIEWS_INPUTS := $(FLOW_BUILD)/final.sum $(addprefix $(FLOW_SCRIPTS)/,views.tcl views.sdc)
VIEWS_BUILD := $(dir $(FLOW_BUILD))views

.PHONY: floorplan place cts route final views layout_check flow_force

floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/placed.png
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/routed.png
final: $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.gds
views: $(VIEWS_BUILD)/plaice_lwe.lef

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

$(FLOW_BUILD)/cts.sum: $(CTS_INPUTS) flow_force
	$(content_stamp)

$(FLOW_BUILD)/route.sum: $(ROUTE_INPUTS) flow_force
	$(content_stamp)

$(FLOW_BUILD)/final.sum: $(FINAL_INPUTS) flow_force
	$(content_stamp)

$(FLOW_BUILD)/views.sum: $(VIEWS_INPUTS) flow_force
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

# Build the clock trees and repair at both corners
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.sum $(FLOW_BUILD)/3_place.odb
	$(call run_layout_step,cts,3_place,4_cts)
	@grep -h "^disconnected\|^corner\|^clock\|^scan_en" $(FLOW_BUILD)/4_cts.log

# Route, repair and fill
$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/route.sum $(FLOW_BUILD)/4_cts.odb
	$(call run_layout_step,route,4_cts,5_route)
	@grep -h "^overflow\|^global\|^routed\|^corner\|^filled" $(FLOW_BUILD)/5_route.log

# Write the final database, netlist and parasitics
$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/final.sum $(FLOW_BUILD)/5_route.odb
	$(call run_layout_step,finish,5_route,6_finish)
	@grep -h "^wrote\|^corner" $(FLOW_BUILD)/6_finish.log

# Stream the GDS from the final DEF
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def $(FLOW_SCRIPTS)/stream_gds.py
	$(KLAYOUT) -zz -r $(FLOW_SCRIPTS)/stream_gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ > $(FLOW_BUILD)/6_gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/6_gds.log; echo "streaming failed, log in $(FLOW_BUILD)/6_gds.log"; exit 1; }
	@tail -3 $(FLOW_BUILD)/6_gds.log

# Write the block's abstract and one timing view per corner, each in a session of its own
$(VIEWS_BUILD)/plaice_lwe.lef: $(FLOW_BUILD)/views.sum $(FLOW_BUILD)/final.def
	@mkdir -p $(VIEWS_BUILD)
	@for corner in SS TT FF; do \
	  echo "layout: views.tcl at $$corner"; \
	  VIEW_CORNER=$$corner VIEWS_BUILD=$(abspath $(VIEWS_BUILD)) FLOW_INPUT_DB=$(FLOW_BUILD)/final.odb \
	    $(PNR) $(PNR_FLAGS) $(FLOW_SCRIPTS)/views.tcl > $(FLOW_BUILD)/7_views_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/7_views_$$corner.log; echo "views.tcl failed at $$corner"; exit 1; }; \
	done
	@grep -h "^wrote" $(FLOW_BUILD)/7_views_*.log

# Draw the placed and the routed layout
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/3_place.odb $(FLOW_SCRIPTS)/picture.tcl
	FLOW_PICTURE=placed FLOW_PICTURE_DEF=3_place QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl \
	  > $(FLOW_BUILD)/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/5_route.odb $(FLOW_SCRIPTS)/picture.tcl
	FLOW_PICTURE=routed FLOW_PICTURE_DEF=5_route QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl \
	  > $(FLOW_BUILD)/routed_picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/routed_picture.log; exit 1; }

# Hold the layout to the floorplan and scan targets
layout_check: $(FLOW_BUILD)/3_place.odb
	$(PYTHON) $(FLOW_SCRIPTS)/check_layout.py --settings $(FLOW_SCRIPTS)/settings.tcl \
	  --floorplan $(FLOW_BUILD)/2_floorplan.def --placed $(FLOW_BUILD)/3_place.def
