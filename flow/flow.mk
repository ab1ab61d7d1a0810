# PLACE AND ROUTE COMMAND
# tools/tools.mk names the team's place-and-route command in PNR_EXE. Until it does, the open tool that
# takes the same scripts stands in.
PNR_EXE ?= openroad
FLOW_PYTHON ?= python3
FLOW_BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CELLSET_REMOVED ?= cellset/removed.txt
FLOW_LEVELS := scheduler_queue instruction_window

# LEVEL INPUTS
NETLIST_scheduler_queue ?= build/scheduler_queue/synth/synth.v
NETLIST_instruction_window ?= build/instruction_window/synth/synth.v
# Until the constraints exist, the layout reads the stand-in that synthesis uses.
level_sdc = $(if $(synth_sdc),$(call synth_sdc,$(1)),constraints/$(1).func.sdc)
SDC_scheduler_queue ?= $(call level_sdc,scheduler_queue)
SDC_instruction_window ?= $(call level_sdc,instruction_window)
RTL_FILELIST_scheduler_queue ?= rtl/scheduler_queue.f
RTL_FILELIST_instruction_window ?= rtl/instruction_window.f
MACRO_LEFS_scheduler_queue := $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS_scheduler_queue := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
MACRO_LEFS_instruction_window := $(FLOW_BUILD)/scheduler_queue/scheduler_queue.lef
MACRO_LIBS_instruction_window := $(FLOW_BUILD)/scheduler_queue/scheduler_queue_slow.lib

CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/pins.tcl $(CELLSET_REMOVED)
FLOORPLAN_COMMON := flow/taps.tcl flow/scan_swap.tcl
PLACE_COMMON := flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_plan.py

# CONTENT STAMPS
# A stamp is rewritten only when the sums of its inputs change, so stages redo on content, not on dates.
define write_stamp
	@mkdir -p $(dir $(1))
	@{ md5sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define run_stage
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@echo "layout: $(1) $(2)"
	@env LEVEL=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(FLOW_BUILD)/$(1) \
	  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) RTL_FILELIST=$(RTL_FILELIST_$(1)) \
	  CELLSET_REMOVED=$(CELLSET_REMOVED) MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	  INPUT_DB=$(3) OUTPUT_DB=$(FLOW_BUILD)/$(1)/$(2).odb OUTPUT_DEF=$(FLOW_BUILD)/$(1)/$(2).def \
	  FLOW_PYTHON=$(FLOW_PYTHON) $(PNR_EXE) -no_init -exit $(4) > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 40 $(FLOW_BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

.PHONY: flow-force
flow-force:

# STAGES
define level_rules
$(FLOW_BUILD)/$(1)/floorplan.stamp: flow-force $(NETLIST_$(1)) $(SDC_$(1)) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1))
	$$(call write_stamp,$$@,$(NETLIST_$(1)) $(SDC_$(1)) $(RTL_FILELIST_$(1)) $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) $(FLOW_COMMON) $(FLOORPLAN_COMMON) $(wildcard flow/pdn_*.tcl) $(wildcard flow/$(1)/*.tcl),$(PNR_EXE) $(PLATFORM_DIR) $(CORE_PERIOD))

$(FLOW_BUILD)/$(1)/floorplan.odb: $(FLOW_BUILD)/$(1)/floorplan.stamp
	$$(call run_stage,$(1),floorplan,,flow/$(1)/floorplan.tcl)

$(FLOW_BUILD)/$(1)/place.stamp: flow-force $(FLOW_BUILD)/$(1)/floorplan.odb
	$$(call write_stamp,$$@,$(FLOW_BUILD)/$(1)/floorplan.odb $(SDC_$(1)) $(MACRO_LIBS_$(1)) $(FLOW_COMMON) $(PLACE_COMMON) $(wildcard flow/$(1)/place.tcl),$(PNR_EXE) $(PLATFORM_DIR) $(CORE_PERIOD))

$(FLOW_BUILD)/$(1)/place.odb: $(FLOW_BUILD)/$(1)/place.stamp
	$$(call run_stage,$(1),place,$(FLOW_BUILD)/$(1)/floorplan.odb,flow/place.tcl)

.PHONY: floorplan-$(1) place-$(1) picture-$(1) check-floorplan-$(1)
floorplan-$(1): $(FLOW_BUILD)/$(1)/floorplan.odb
place-$(1): $(FLOW_BUILD)/$(1)/place.odb

picture-$(1): $(FLOW_BUILD)/$(1)/place.odb
	@env QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/$(1)/place.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(MACRO_LEFS_$(1))" IMAGE=$(abspath $(FLOW_BUILD)/$(1)/layout.png) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/$(1)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/$(1)/logs/picture.log; exit 1; }

check-floorplan-$(1): $(FLOW_BUILD)/$(1)/place.odb
	$(FLOW_PYTHON) scripts/check_floorplan.py --level $(1) --def $(FLOW_BUILD)/$(1)/place.def \
	  --chains $(FLOW_BUILD)/$(1)/scan_chains.txt --settings flow/settings.tcl \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS_$(1)),--lef $(lef))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS
# The top reads the routed partition as a block through its abstract and its slow timing view, which the
# back end writes.
$(FLOW_BUILD)/scheduler_queue/scheduler_queue.lef $(FLOW_BUILD)/scheduler_queue/scheduler_queue_slow.lib: \
  $(FLOW_BUILD)/scheduler_queue/views.done

.PHONY: floorplan place
floorplan: $(foreach level,$(FLOW_LEVELS),floorplan-$(level))
place: $(foreach level,$(FLOW_LEVELS),place-$(level))

# IR FEED POINTS
# The list goes under [power] as sources in the top's sign-off configuration.
$(FLOW_BUILD)/instruction_window/power_sources.toml: $(FLOW_BUILD)/instruction_window/place.odb flow/power_sources.py
	$(FLOW_PYTHON) flow/power_sources.py --def $(FLOW_BUILD)/instruction_window/place.def -o $@

.PHONY: power-sources
power-sources: $(FLOW_BUILD)/instruction_window/power_sources.toml

# SCAN PORT RESERVATION
# The stitcher must refuse reserved ports that are taken, too few for the domain, or given to a clock that
# reaches no scan flop. Each case runs on the partition's floorplan with its own reservation.
SCAN_RESERVED_BUILD := $(FLOW_BUILD)/scan_reserved

# scan_reserved_case CASE,MESSAGE
define scan_reserved_case
	@mkdir -p $(SCAN_RESERVED_BUILD)/$(1)
	@status=0; env LEVEL=scheduler_queue FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	  BUILD_DIR=$(SCAN_RESERVED_BUILD)/$(1) NETLIST=$(NETLIST_scheduler_queue) SDC=$(SDC_scheduler_queue) \
	  CELLSET_REMOVED=$(CELLSET_REMOVED) MACRO_LEFS="$(MACRO_LEFS_scheduler_queue)" \
	  MACRO_LIBS="$(MACRO_LIBS_scheduler_queue)" INPUT_DB=$(FLOW_BUILD)/scheduler_queue/floorplan.odb \
	  CASE=tests/cases/scan_stitch/$(1).tcl $(PNR_EXE) -no_init -exit tests/scan_stitch/reserved_ports.tcl \
	  > $(SCAN_RESERVED_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '$(2)' $(SCAN_RESERVED_BUILD)/$(1).log; then \
	  tail -n 20 $(SCAN_RESERVED_BUILD)/$(1).log; echo "scan reservation $(1): expected a refusal with '$(2)'"; exit 1; \
	fi
	@echo "scan reservation $(1): refused as it must"
endef

.PHONY: test-scan-reserved
test-scan-reserved: $(FLOW_BUILD)/scheduler_queue/floorplan.odb
	$(call scan_reserved_case,reserved_taken,reserved port scan_in\[99\] of clk is not free)
	$(call scan_reserved_case,reserved_short,clk needs [0-9]* chains and has 1 reserved ports)
	$(call scan_reserved_case,reserved_unclocked,ports reserved for apb_clk, which clocks no scan flop)
include flow/backend.mk
