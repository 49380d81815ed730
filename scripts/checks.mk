# Project checks

CHECK_PYTHON ?= python3
CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4
CHECK_LAYOUT_TOOL = $(PNR) $(PNR_FLAGS)

CHECK_LAYOUT_DIR ?= build/flow
CHECK_DEF ?= $(CHECK_LAYOUT_DIR)/final.def
CHECK_FLOORPLAN_DEF ?= $(CHECK_LAYOUT_DIR)/2_floorplan.def
CHECK_PLACED_DEF ?= $(CHECK_LAYOUT_DIR)/3_place.def
CHECK_SIGNOFF_DIR ?= build/signoff/plaice_lwe

# Parasitics of CHECK_DEF: the sign-off run's extraction, or 'estimate' for a
# layout that sign-off has not extracted (placed, or with its clock trees)
CHECK_PARASITICS ?= $(CHECK_SIGNOFF_DIR)/parasitics

# Flops that stay out of the chains
CHECK_UNCHAINED ?= u_bist_sync.*

CHECKS := scan_shift scan_capture reset_xcheck macro_clock read_repeat macro_margin port_paths slvt_share chain_lengths utilization candidate_rate spare_cells metal_revision mutant_proofs

# Layout of the wrapper copy whose read data stays on the macro in test mode
CAPTURE_BAD_BUILD ?= build/capture_bad

.PHONY: checks checks-selftest capture-selftest bench_run spare_map spare_uses $(addprefix check-,$(CHECKS))

# Run every check, even after a failure, and fail at the end
checks:
	@failed=0; \
	for check in $(CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory check-$$check || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$(($(words $(CHECKS)) - failed)) passed, $$failed failed"; \
	test $$failed -eq 0

check-scan_shift:
	$(CHECK_PYTHON) scripts/scan_shift.py --def $(CHECK_DEF) --build $(CHECKS_BUILD)/scan_shift \
	  --sim "$(SIM) $(SIM_FLAGS)" --layout-tool "$(CHECK_LAYOUT_TOOL)" --threads $(CHECKS_THREADS)

check-scan_capture:
	$(CHECK_PYTHON) scripts/scan_capture.py --def $(CHECK_DEF) --build $(CHECKS_BUILD)/scan_capture \
	  --sim "$(SIM) $(SIM_FLAGS)" --layout-tool "$(CHECK_LAYOUT_TOOL)" --threads $(CHECKS_THREADS)

check-reset_xcheck:
	$(CHECK_PYTHON) scripts/reset_xcheck.py --sim "$(SIM) $(SIM_FLAGS)" --build $(CHECKS_BUILD)/reset_xcheck \
	  --threads $(CHECKS_THREADS)

check-macro_clock:
	$(CHECK_PYTHON) scripts/macro_clock.py --sim "$(SIM) $(SIM_FLAGS)" --build $(CHECKS_BUILD)/macro_clock \
	  --threads $(CHECKS_THREADS)

check-read_repeat:
	$(CHECK_PYTHON) scripts/read_repeat.py --sim "$(SIM) $(SIM_FLAGS)" --build $(CHECKS_BUILD)/read_repeat \
	  --threads $(CHECKS_THREADS)

check-macro_margin:
	$(CHECK_PYTHON) scripts/macro_margin.py --def $(CHECK_DEF) --parasitics $(CHECK_PARASITICS) \
	  --sdc constraints/func.sdc --build $(CHECKS_BUILD)/macro_margin --layout-tool "$(CHECK_LAYOUT_TOOL)"

check-port_paths:
	$(CHECK_PYTHON) scripts/port_paths.py --def $(CHECK_DEF) --parasitics $(CHECK_PARASITICS) \
	  --sdc constraints/func.sdc constraints/bist.sdc --build $(CHECKS_BUILD)/port_paths \
	  --layout-tool "$(CHECK_LAYOUT_TOOL)"

check-slvt_share:
	$(CHECK_PYTHON) scripts/slvt_share.py --def $(CHECK_DEF)

check-chain_lengths:
	$(CHECK_PYTHON) scripts/chain_lengths.py --def $(CHECK_DEF) --unchained $(foreach pattern,$(CHECK_UNCHAINED),'$(pattern)')

# Core size frozen at RTL freeze, from the layout settings
FROZEN_CORE := $(shell sed -n 's/^set frozen_core {\(.*\)}/\1/p' flow/settings.tcl)

check-utilization:
	$(CHECK_PYTHON) scripts/utilization.py --floorplan $(CHECK_FLOORPLAN_DEF) --def $(CHECK_DEF) \
	  $(if $(FROZEN_CORE),--frozen-core "$(FROZEN_CORE)")

check-candidate_rate:
	$(CHECK_PYTHON) scripts/candidate_rate.py --logs '$(CHECK_SIGNOFF_DIR)/bench/run.*.log'

# Netlist of the layout, whose revision ties a metal change would move
CHECK_NETLIST ?= $(CHECK_LAYOUT_DIR)/final.v

check-metal_revision:
	$(CHECK_PYTHON) scripts/metal_revision.py --sim "$(SIM) $(SIM_FLAGS)" --netlist $(CHECK_NETLIST) \
	  --build $(CHECKS_BUILD)/metal_revision --threads $(CHECKS_THREADS)

check-spare_cells:
	$(CHECK_PYTHON) scripts/spare_cells.py --def $(CHECK_DEF) --settings flow/settings.tcl --rtl rtl/lwe_axi_regs.sv

# Map of the spare cells for the integration notes, written by the same check
SPARE_MAP ?= build/handoff/plaice_lwe_spares.csv

spare_map:
	@mkdir -p $(dir $(SPARE_MAP))
	$(CHECK_PYTHON) scripts/spare_cells.py --def $(CHECK_DEF) --settings flow/settings.tcl --rtl rtl/lwe_axi_regs.sv \
	  --map $(SPARE_MAP)

# Distances from the loop decision and the limit crossing to the spares, for a run record
spare_uses:
	$(CHECK_PYTHON) scripts/spare_uses.py --def $(CHECK_DEF) --settings flow/settings.tcl

# Prove the surviving mutants under tests/proofs equivalent, and see the wrong ones fail
PROOFS_ONLY ?=
.PHONY: mutant_proofs check-mutant_proofs
mutant_proofs check-mutant_proofs:
	$(CHECK_PYTHON) scripts/mutant_proof.py --build $(CHECKS_BUILD)/mutant_proofs --threads $(CHECKS_THREADS) \
	  $(if $(PROOFS_ONLY),--only $(PROOFS_ONLY))

# One run of a bench on the RTL, named by its top and plusargs
BENCH_TOP ?= plaice_lwe_bypass_tb
BENCH_PLUSARGS ?= +test=bist_test_mode

bench_run:
	$(CHECK_PYTHON) scripts/bench_run.py --sim "$(SIM) $(SIM_FLAGS)" --top $(BENCH_TOP) --plusargs "$(BENCH_PLUSARGS)" \
	  --build $(CHECKS_BUILD)/bench_run --threads $(CHECKS_THREADS)

# Run each check on a damaged or missing input and expect it to fail
checks-selftest:
	$(CHECK_PYTHON) scripts/selftest.py --build $(CHECKS_BUILD)/selftest --placed $(CHECK_PLACED_DEF) \
	  --floorplan $(CHECK_FLOORPLAN_DEF) --netlist $(CHECK_NETLIST) --constraints constraints --bench $(CHECK_SIGNOFF_DIR)/bench \
	  --sim "$(SIM) $(SIM_FLAGS)" --layout-tool "$(CHECK_LAYOUT_TOOL)" --threads $(CHECKS_THREADS) \
	  --capture-build $(CAPTURE_BAD_BUILD) $(if $(SELFTEST_ONLY),--only $(SELFTEST_ONLY))

# Only the scan capture cases, which synthesize and place the damaged wrapper
capture-selftest:
	$(MAKE) --no-print-directory checks-selftest SELFTEST_ONLY=scan_capture
