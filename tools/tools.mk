# Tool commands and options

# Synthesis
SYNTH := gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
PNR := laypnr
PNR_THREADS ?= 4
PNR_FLAGS := -exit -no_init -no_splash -threads $(PNR_THREADS)

# Simulation
SIM := poppy
SIM_FLAGS := sim

# Equivalence
EQUIV := eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_RUN = EQUIV="$(EQUIV)" PNR="$(PNR)" SYNTH="$(SYNTH)" EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv.sh

# Tool files that synthesis depends on
SYNTH_TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)
