# Metal revision 1 of release 1.2

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/bench.patch)
ECO_RUNS := $(wildcard eco/bench_runs.txt)
ECO_SOURCE_DIRS := rtl tb tests model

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
