include tools/tools.mk

PYTHON ?= python3
BUILD := build
KIT := $(FLOW_HOME)/platforms/asap7
LEVELS := scheduler_queue instruction_window

# SPEED GRADES
# One layout serves both grades. Synthesis and layout close to the faster one, and each grade's checks
# read the same layout with their own core period in ps, which the constraints take from CORE_PERIOD.
# The checks that follow a whole sign-off run take GRADE=850 for the slower grade.
GRADE ?= 900
PERIOD_900 := 1111
PERIOD_850 := 1176
# Sign-off configurations of the 900 MHz grade carry this suffix, and those of 850 MHz none.
GRADE_SUFFIX_900 := _900
GRADE_SUFFIX_850 :=
CORE_PERIOD := $(PERIOD_$(GRADE))
ifeq ($(CORE_PERIOD),)
$(error GRADE must be 900 or 850)
endif
export CORE_PERIOD

.PHONY: all cellset test-scripts content-force
all: $(foreach level,$(LEVELS),check-cells-$(level))
content-force:

# CONTENT STAMPS
# The stamp file changes only when the sha256 sums of its inputs or its settings change, so a stage
# that depends on it redoes on content, not on dates.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# CELL SET
cellset:
	$(PYTHON) scripts/cellset.py --kit $(KIT) --out $(BUILD)/cellset

test-scripts:
	SYNTH="$(SYNTH)" EQUIVALENCE="$(EQUIVALENCE)" tests/run_script_tests.sh

# SYNTHESIS SETTINGS
SYNTH_FLAVOURS ?= RVT LVT SLVT
SLVT_CAP ?= 25
MACRO_CELLS := fakeregfile_32x46 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACRO_CELLS),$(KIT)/lib/NLDM/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACRO_CELLS),$(KIT)/lef/$(macro).lef)
CELL_LIBS := $(foreach flavour,$(SYNTH_FLAVOURS),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))

BLACKBOXES_scheduler_queue :=
BLACKBOXES_instruction_window := scheduler_queue
CLOCKS_scheduler_queue := clk
CLOCKS_instruction_window := clk apb_clk
SCAN_OUTPUTS_scheduler_queue := scan_out
SCAN_OUTPUTS_instruction_window := scan_out

# STAND-IN CONSTRAINTS
# Synthesis reads constraints/<level>.func.sdc. Until that file exists, a stand-in with the core
# clock and flat port budgets is written under build/, which is enough to size the logic.
synth_sdc = $(if $(wildcard constraints/$(1).func.sdc),constraints/$(1).func.sdc,$(BUILD)/$(1)/standin.func.sdc)

$(BUILD)/%/standin.func.sdc:
	@mkdir -p $(dir $@)
	@printf '%s\n' \
	  'create_clock -name core_clk -period $(CORE_PERIOD) [get_ports clk]' \
	  'if {[llength [get_ports -quiet apb_clk]]} {' \
	  '  create_clock -name apb_clk -period 10000 [get_ports apb_clk]' \
	  '  set_clock_groups -asynchronous -group core_clk -group apb_clk' \
	  '}' \
	  'set_clock_uncertainty 35 [all_clocks]' \
	  'set_input_delay 530 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk apb_clk}]]' \
	  'set_output_delay 590 -clock core_clk [all_outputs]' > $@

# SYNTHESIS, CELL CHECK AND EQUIVALENCE
define synth_rules
$(BUILD)/$(1)/synth.stamp: content-force $(call synth_sdc,$(1))
	$$(call content_stamp,$$@,rtl/$(1).f $$(shell cat rtl/$(1).f 2>/dev/null) $(call synth_sdc,$(1)) \
	  cellset/dont_use.txt tools/synth.tcl tools/tools.mk,$(SYNTH_FLAVOURS) $(SYNTH) $(CORE_PERIOD) \
	  $(BLACKBOXES_$(1)) $(CELL_LIBS) $(MACRO_LIBS) $$(SYNTH_VERSION))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "synthesis: $(1)"
	@$(SYNTH) top=$(1) file_list=rtl/$(1).f sdc=$(call synth_sdc,$(1)) dont_use=cellset/dont_use.txt \
	  kit=$(KIT) out=$(BUILD)/$(1)/synth threads=$(TOOL_THREADS) \
	  "flavours=$(SYNTH_FLAVOURS)" "blackboxes=$(BLACKBOXES_$(1))" "macro_libs=$(MACRO_LIBS)" \
	  "macro_lefs=$(MACRO_LEFS)" \
	  > $(BUILD)/$(1)/synth.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/$(1)/synth.log

.PHONY: synth-$(1) check-cells-$(1) equivalence-$(1)
synth-$(1): $(BUILD)/$(1)/synth/synth.v

check-cells-$(1): $(BUILD)/$(1)/synth/synth.v
	$(PYTHON) scripts/check_cells.py $$< --top $(1) --slvt-cap $(SLVT_CAP) \
	  $(foreach cell,$(MACRO_CELLS) $(BLACKBOXES_$(1)),--allow $(cell))

equivalence-$(1): $(BUILD)/$(1)/synth/synth.v
	$(EQUIVALENCE) --top $(1) --netlist $$< --synth-dir $(BUILD)/$(1)/synth --files rtl/$(1).f \
	  --work $(BUILD)/$(1)/equivalence --budget $(EQUIVALENCE_BUDGET_S) --threads $(TOOL_THREADS) \
	  --constant scan_en=0 $(foreach port,$(SCAN_OUTPUTS_$(1)),--skip-output $(port)) \
	  $(foreach clock,$(CLOCKS_$(1)),--clock $(clock)) $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
	  $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib))
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# LAYOUT
# The floorplan, placement and routing targets live in flow/flow.mk, which reads the synthesized
# netlists above as build/<level>/synth/synth.v.
-include flow/flow.mk
include tests/verification.mk
include tb/bench.mk
include signoff/checks.mk
include signoff/spares.mk
include flow/views.mk
include eco/metal.mk

# PLACED-DESIGN CHECK
# Fails on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply. The patterns are the timer's own messages for the first two.
CHECK_PLACED_PATTERN := \[WARNING STA-[0-9]+\] .*(not found|does nothing)|^Warning: There (is|are) [0-9]+

# check_placed LEVEL,LOG,FAULT
define check_placed
	@mkdir -p $(dir $(2))
	@env LEVEL=$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(FLOW_BUILD)/$(1) \
	  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) CELLSET_REMOVED=$(CELLSET_REMOVED) \
	  MACRO_LEFS="$(MACRO_LEFS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" INPUT_DB=$(FLOW_BUILD)/$(1)/place.odb \
	  CHECK_FAULT=$(3) $(PNR_EXE) -no_init -exit flow/check_placed.tcl > $(2) 2>&1; echo "exit $$?" >> $(2)
	@$(PYTHON) scripts/check_log.py $(2) --done 'check_placed: done' \
	  --pattern '$(CHECK_PLACED_PATTERN)' --pattern '^check_placed: FAIL'
endef

.PHONY: $(foreach level,$(LEVELS),check-placed-$(level)) test-check-placed
$(foreach level,$(LEVELS),check-placed-$(level)): check-placed-%: $(FLOW_BUILD)/%/place.odb
	$(call check_placed,$*,$(FLOW_BUILD)/$*/logs/check_placed.log,)

# Each fault case must fail the check on the placed partition.
test-check-placed: $(FLOW_BUILD)/scheduler_queue/place.odb
	@for fault in tests/cases/check_placed/*.tcl; do \
	  name=$$(basename $$fault .tcl); \
	  expected=$$(sed -n 's/^# Expected: //p' $$fault); \
	  out=$(FLOW_BUILD)/scheduler_queue/logs/fault_$$name.out; \
	  if $(MAKE) --no-print-directory check-placed-fault LEVEL_FAULT=$$fault > $$out 2>&1; then \
	    echo "check_placed: fault $$name passed the check"; exit 1; \
	  elif [ -z "$$expected" ] || ! grep -q -- "$$expected" $$out; then \
	    echo "check_placed: fault $$name failed without '$$expected'"; exit 1; \
	  else echo "check_placed: fault $$name fails as it must"; fi; \
	done

.PHONY: check-placed-fault
check-placed-fault:
	$(call check_placed,scheduler_queue,$(FLOW_BUILD)/scheduler_queue/logs/check_placed_$(notdir $(LEVEL_FAULT)).log,$(abspath $(LEVEL_FAULT)))

# EQUIVALENCE OF THE PLACED NETLIST
# The stitched netlist written from the placed layout is proved equal to the RTL in functional mode.
define placed_equivalence_rules
.PHONY: equivalence-placed-$(1)
equivalence-placed-$(1): $(VERIFY_BUILD)/scan_shift/$(1)/stitched.v $(BUILD)/$(1)/synth/synth.v
	$(EQUIVALENCE) --top $(1) --netlist $$< --synth-dir $(BUILD)/$(1)/synth --files rtl/$(1).f \
	  --work $(BUILD)/$(1)/equivalence_placed --budget $(EQUIVALENCE_BUDGET_S) --threads $(TOOL_THREADS) \
	  --constant scan_en=0 $(foreach port,$(SCAN_OUTPUTS_$(1)),--skip-output $(port)) \
	  $(foreach clock,$(CLOCKS_$(1)),--clock $(clock)) $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) \
	  $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib))
endef
$(foreach level,$(LEVELS),$(eval $(call placed_equivalence_rules,$(level))))

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	tests/ci.sh
