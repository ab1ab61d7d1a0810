# TOOLS
TOOL_THREADS := 4
SYNTH_EXE := gatesyn
PNR_EXE := laypnr
SIM_EXE := poppy
EQCHECK_EXE := eqcheck

# SYNTHESIS OPTIONS
# The constraints source the sign-off helper, so synthesis reads SDC files from its one folder as well.
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?=
SDC_READ_DIRS ?= /opt/signoff
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_EXE) $(SYNTH_SCRIPT) effort=$(SYNTH_EFFORT) sdc_dirs=$(SDC_READ_DIRS) leak_price=$(SYNTH_LEAK_PRICE)
SYNTH_VERSION = $(shell $(SYNTH_EXE) --version)

# COMMON OPTIONS
SYNTH_SUMMARY := grep -h -E 'FLOW-04[0-2]'
PNR := $(PNR_EXE) -no_init -no_splash -threads $(TOOL_THREADS) -exit
PNR_STEPS := tools/pnr_steps.tcl
SIM := $(SIM_EXE) sim
SIM_ERROR_STATUS := 1
EQCHECK := tools/eqcheck.sh
EQCHECK_BUDGET_S := 1800

# SIMULATION
# sim_run FILE_LIST,TOP,PLUSARGS
sim_run = $(SIM) -f $(1) --top $(2) --seed 1 --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --timescale 1ns/1ps -nospecify $(3)

# NAMES FOR THE REST OF THE PROJECT
EQUIVALENCE := $(EQCHECK)
EQUIVALENCE_BUDGET_S := $(EQCHECK_BUDGET_S)
