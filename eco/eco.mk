# Metal revision 1 of release 1.2

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch)
ECO_RUNS := $(wildcard eco/bench_runs.txt)
ECO_SOURCE_DIRS := rtl tb tests model

# Settings of the project checks for the revision
ECO_CHECK_VARS := CHECK_LAYOUT_DIR=build/eco/flow CHECK_SIGNOFF_DIR=build/signoff/plaice_lwe_eco \
  CHECK_DESIGN=build/eco/src/design.json CHECK_REGS=build/eco/src/rtl/lwe_axi_regs.sv \
  CHECK_CHANGES=eco/metal1_changes.csv

.PHONY: eco_sources eco_synth

# Copy the frozen sources and apply the patches, so that the RTL and benches of
# release 1.2 stay as they are in the checkout
eco_sources: $(ECO_SRC)/design.json

$(ECO_BUILD)/sources.sum: design.json $(ECO_PATCHES) $(ECO_RUNS) $(shell find $(ECO_SOURCE_DIRS) -type f) content_check
	$(hash_stamp)

$(ECO_SRC)/design.json: $(ECO_BUILD)/sources.sum scripts/eco_design.py
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_SOURCE_DIRS) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .; then echo "a patch left rejects"; exit 1; fi
	python3 scripts/eco_design.py --design design.json --prefix $(ECO_SRC) $(if $(ECO_RUNS),--runs $(ECO_RUNS)) --out $@

# Synthesize the patched RTL, the reference of the change list and of equivalence
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/plaice_lwe.v

eco_synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json $(SYNTH_TOOL_FILES) $(wildcard constraints/*.sdc)
	@mkdir -p $(ECO_SYNTH_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))' \
	  > $(ECO_SYNTH_DIR)/rtl.f
	@echo "synthesizing the patched RTL"
	@$(SYNTH_RUN) $(ECO_SYNTH_DIR)/rtl.f $(ECO_SYNTH_DIR) $(SYNTH_THREADS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; echo "synthesis failed, log in $(ECO_SYNTH_DIR)/synth.log"; exit 1; }
	@cat $(ECO_SYNTH_DIR)/results.rpt

ifndef ECO_VIEWS
# Final DEF of release 1.2, which the change starts from and checks by its sha256
ECO_BASE_DEF := build/flow/final.def
ECO_BASE_SHA256 := 9510176f328bdb10e120e3479eebd071442e2d32227e2fee70c0af5c24fd1733
ECO_FLOW := $(ECO_BUILD)/flow
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)

.PHONY: eco_change eco_route eco_final eco_handoff

eco_change: $(ECO_FLOW)/7_1_change.def
eco_route: $(ECO_FLOW)/7_2_route.odb
eco_final: $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds

# Take the spares and rewire them on the routed database of release 1.2
$(ECO_BUILD)/change.sum: eco/metal1.py eco/metal1_functions.csv $(ECO_BASE_DEF) content_check
	$(hash_stamp)

$(ECO_BUILD)/route.sum: $(ECO_BUILD)/change.sum eco/metal1_route.tcl eco/metal1_splice.py flow/settings.tcl content_check
	$(hash_stamp)

$(ECO_BUILD)/finish.sum: $(ECO_BUILD)/route.sum flow/finish.tcl flow/load_stage.tcl content_check
	$(hash_stamp)

$(ECO_FLOW)/7_1_change.def: $(ECO_BUILD)/change.sum
	@mkdir -p $(ECO_FLOW)/reports
	@echo "metal change: eco/metal1.py"
	@$(OPENROAD) -python -exit eco/metal1.py --def $(ECO_BASE_DEF) --sha256 $(ECO_BASE_SHA256) \
	  --functions eco/metal1_functions.csv $(addprefix --lef ,$(ECO_LEFS)) --out-def $@.new \
	  --changes $(ECO_FLOW)/metal1_changes.csv --nets $(ECO_FLOW)/metal1_nets.txt --log $(ECO_FLOW)/7_1_change.log \
	  > $(ECO_FLOW)/7_1_change.out 2>&1 \
	  || { grep -v '^\[INFO' $(ECO_FLOW)/7_1_change.out | tail -5; echo "metal change failed, log in $(ECO_FLOW)/7_1_change.log"; exit 1; }
	@mv $@.new $@
	@grep "^changed\|^base DEF" $(ECO_FLOW)/7_1_change.log

# Route the changed nets with every other net held as fixed metal, splice
# their wires into the rewired DEF, and check the whole
$(ECO_FLOW)/7_2_route.odb: $(ECO_BUILD)/route.sum $(ECO_FLOW)/7_1_change.def
	@echo "layout: eco/metal1_route.tcl, holding the other nets"
	@ECO_ROUTE_STEP=hold FLOW_BUILD=$(abspath $(ECO_FLOW)) $(PNR) $(PNR_FLAGS) eco/metal1_route.tcl \
	  > $(ECO_FLOW)/7_2_route_held.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/7_2_route_held.log; echo "metal1_route.tcl failed, log in $(ECO_FLOW)/7_2_route_held.log"; exit 1; }
	@grep -h "^held\|^routing check" $(ECO_FLOW)/7_2_route_held.log
	python3 eco/metal1_splice.py --rewired $(ECO_FLOW)/7_1_change.def --routed $(ECO_FLOW)/7_2_held.def \
	  --changed $(ECO_FLOW)/metal1_nets.txt --out $(ECO_FLOW)/7_2_spliced.def
	@echo "layout: eco/metal1_route.tcl, checking the spliced layout"
	@ECO_ROUTE_STEP=assemble FLOW_BUILD=$(abspath $(ECO_FLOW)) $(PNR) $(PNR_FLAGS) eco/metal1_route.tcl \
	  > $(ECO_FLOW)/7_2_route.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/7_2_route.log; echo "metal1_route.tcl failed, log in $(ECO_FLOW)/7_2_route.log"; exit 1; }
	@grep -h "^routing check" $(ECO_FLOW)/7_2_route.log

# Write the final database, netlist and parasitics, and stream the GDS
$(ECO_FLOW)/final.def: $(ECO_BUILD)/finish.sum $(ECO_FLOW)/7_2_route.odb eco/metal1_wires.py
	@echo "layout: finish.tcl for metal revision 1"
	@FLOW_BUILD=$(abspath $(ECO_FLOW)) FLOW_INPUT_DB=$(abspath $(ECO_FLOW))/7_2_route.odb $(PNR) $(PNR_FLAGS) \
	  flow/finish.tcl > $(ECO_FLOW)/7_3_finish.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/7_3_finish.log; echo "finish.tcl failed, log in $(ECO_FLOW)/7_3_finish.log"; exit 1; }
	@grep -h "^corner" $(ECO_FLOW)/7_3_finish.log
	@python3 eco/metal1_wires.py --base $(ECO_BASE_DEF) --revision $@ --changed $(ECO_FLOW)/metal1_nets.txt \
	  --out $(ECO_FLOW)/reports/7_3_wires.txt

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/stream_gds.py
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd def_file=$(abspath $(ECO_FLOW))/final.def -rd gds_file=$(abspath $@) > $(ECO_FLOW)/7_4_gds.log 2>&1 \
	  || { tail -20 $(ECO_FLOW)/7_4_gds.log; echo "streaming failed, log in $(ECO_FLOW)/7_4_gds.log"; exit 1; }
	@tail -1 $(ECO_FLOW)/7_4_gds.log

# Write the revision's hand-off views with the layout rules, on its own final
# database, which these rules take as made. The folder is given whole, as the
# layout rules name their files.
$(ECO_FLOW)/final.sum: $(ECO_FLOW)/final.def
	@sha256sum $< $(ECO_FLOW)/final.odb > $@

# Write them all again whenever the final database changes, because the rules
# take the database as made and would keep views of an earlier one
eco_handoff: $(ECO_BUILD)/handoff.stamp

$(ECO_BUILD)/handoff.stamp: $(ECO_FLOW)/final.sum $(ECO_FLOW)/final.gds
	@rm -rf $(ECO_BUILD)/views $(ECO_BUILD)/handoff
	@$(MAKE) --no-print-directory FLOW_BUILD=$(abspath $(ECO_FLOW)) ECO_VIEWS=1 -o $(abspath $(ECO_FLOW))/final.def \
	  -o $(abspath $(ECO_FLOW))/final.sum -o $(abspath $(ECO_FLOW))/final.gds handoff
	@touch $@

# Equivalence of the revision's routed netlist and the patched RTL
.PHONY: eco_equiv eco_paths

# The spare flip-flops take their registers' names first, from the change
# list, since the search pairs registers far faster by name
eco_equiv: $(ECO_FLOW)/final.def $(ECO_SYNTH_NETLIST)
	python3 eco/metal1_registers.py --netlist $(ECO_FLOW)/final.v --changes $(ECO_FLOW)/metal1_changes.csv \
	  --reference $(ECO_SYNTH_NETLIST) --out $(ECO_BUILD)/equiv_netlist/final_registers.v
	$(EQUIV_RUN) $(ECO_BUILD)/equiv_netlist/final_registers.v $(ECO_SYNTH_DIR)/rtl.f $(ECO_SYNTH_DIR)/stages $(ECO_BUILD)/equiv

endif

# Draw the revision with the used cells and the new wires marked
ifndef ECO_VIEWS
$(ECO_FLOW)/routed.png: $(ECO_FLOW)/final.def flow/picture.tcl flow/mark_spares.py eco/mark_change.py
	FLOW_BUILD=$(abspath $(ECO_FLOW)) FLOW_PICTURE=routed FLOW_PICTURE_DEF=final FLOW_PICTURE_MARGIN=$(PICTURE_MARGIN) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	  > $(ECO_FLOW)/picture.log 2>&1 || { tail -20 $(ECO_FLOW)/picture.log; exit 1; }
	$(KLAYOUT) -zz -r flow/mark_spares.py -rd def_file=$(ECO_FLOW)/final.def \
	  -rd png_in=$(ECO_FLOW)/routed_plain.png -rd png_out=$(ECO_FLOW)/routed_spares.png -rd margin=$(PICTURE_MARGIN) \
	  >> $(ECO_FLOW)/picture.log 2>&1 || { tail -20 $(ECO_FLOW)/picture.log; exit 1; }
	$(KLAYOUT) -zz -r eco/mark_change.py -rd def_file=$(ECO_FLOW)/final.def -rd changes_file=$(ECO_FLOW)/metal1_changes.csv \
	  -rd nets_file=$(ECO_FLOW)/metal1_nets.txt -rd png_in=$(ECO_FLOW)/routed_spares.png -rd png_out=$@ \
	  -rd margin=$(PICTURE_MARGIN) >> $(ECO_FLOW)/picture.log 2>&1 || { tail -20 $(ECO_FLOW)/picture.log; exit 1; }
	@tail -1 $(ECO_FLOW)/picture.log

eco_final: $(ECO_FLOW)/routed.png
endif

# Report the worst slack through each output of the change, in every mode at
# the slow corner for setup and at the fast corner for hold, with the sign-off
# run's extraction of the revision
ECO_PATH_RUNS := $(foreach mode,func bist shift,$(mode)_SS $(mode)_FF)
ECO_PATH_PARASITICS ?= build/signoff/plaice_lwe_eco/parasitics

ifndef ECO_VIEWS
eco_paths: $(ECO_FLOW)/reports/7_paths.txt

$(ECO_FLOW)/reports/7_paths.txt: $(ECO_FLOW)/final.def eco/metal1_paths.tcl $(ECO_PATH_PARASITICS)/SS.spef
	@for spef in SS FF; do \
	  test $(ECO_PATH_PARASITICS)/$$spef.spef -nt $(ECO_FLOW)/final.def \
	    || { echo "eco_paths: $(ECO_PATH_PARASITICS)/$$spef.spef is older than the revision's DEF"; exit 1; }; \
	done
	@for run in $(ECO_PATH_RUNS); do \
	  echo "timing: metal1_paths.tcl in $${run%_*} at $${run#*_}"; \
	  PATH_MODE=$${run%_*} PATH_CORNER=$${run#*_} PATH_CHANGES=$(ECO_FLOW)/metal1_changes.csv \
	    FLOW_BUILD=$(abspath $(ECO_FLOW)) FLOW_INPUT_DB=$(abspath $(ECO_FLOW))/final.odb \
	    PATH_PARASITICS=$(abspath $(ECO_PATH_PARASITICS)) $(PNR) $(PNR_FLAGS) eco/metal1_paths.tcl > $(ECO_FLOW)/7_paths_$$run.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/7_paths_$$run.log; echo "metal1_paths.tcl failed for $$run"; exit 1; }; \
	done
	@{ echo "# Generated by make eco_paths from $(ECO_FLOW)/final.odb and the sign-off extraction: worst slack (ps) through each output of the change"; \
	  grep -h "^path" $(addprefix $(ECO_FLOW)/7_paths_,$(addsuffix .log,$(ECO_PATH_RUNS))); } > $@
	@test $$(grep -c "^path" $@) -gt 0 || { echo "eco_paths: no path figure"; exit 1; }
endif

# Run the change script on damaged inputs and expect it to stop
.PHONY: eco_selftest

eco_selftest: $(ECO_BASE_DEF)
	python3 eco/metal1_selftest.py --def $(ECO_BASE_DEF) --sha256 $(ECO_BASE_SHA256) \
	  --functions eco/metal1_functions.csv $(addprefix --lef ,$(ECO_LEFS)) --openroad "$(OPENROAD)" \
	  --build $(ECO_BUILD)/selftest
