# METAL-ONLY ECO
# Connection changes on a routed level's final database, applied from an edit list, with every instance left
# where it was. The result stands in a folder of its own, beside the level's.
METAL_LEVEL ?= instruction_window
METAL_FOLDER := $(METAL_LEVEL)_metal
METAL_BUILD := $(FLOW_BUILD)/$(METAL_FOLDER)
METAL_START ?= $(FLOW_BUILD)/$(METAL_LEVEL)/final.odb
METAL_EDITS ?= eco/rehearsal_edits.tcl
NETLIST_$(METAL_FOLDER) := $(NETLIST_$(METAL_LEVEL))
RTL_FILELIST_$(METAL_FOLDER) := $(RTL_FILELIST_$(METAL_LEVEL))
METAL_INPUTS := $(SDC_$(METAL_LEVEL)) $(MACRO_LIBS_$(METAL_LEVEL)) $(BACKEND_COMMON) flow/route_checks.tcl $(PNR_STEPS)

# CANDIDATE NETS
# Nets near a spare buffer in the band or a channel, with a single load and slack for the buffer's delay
METAL_REACH ?= 8
METAL_SETUP_NEED ?= 150
METAL_HOLD_NEED ?= 20

.PHONY: metal-candidates
metal-candidates: private export METAL_REACH := $(METAL_REACH)
metal-candidates: private export METAL_SETUP_NEED := $(METAL_SETUP_NEED)
metal-candidates: private export METAL_HOLD_NEED := $(METAL_HOLD_NEED)
metal-candidates: $(METAL_START)
	$(call run_backend_in,$(METAL_FOLDER),$(METAL_LEVEL),candidates,$(METAL_START),eco/metal_candidates.tcl)
	@head -n 12 $(METAL_BUILD)/reports/metal_candidates.rpt
