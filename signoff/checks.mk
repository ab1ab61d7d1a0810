# CHECKS ACROSS THE LEVELS
CHECKS_BUILD := $(BUILD)/signoff_checks
CHECK_PYTHON ?= python3
STA_EXE ?= sta
SIGNOFF_EXE ?= signoff
SIGNOFF_RUNS := $(BUILD)/signoff
SIGNOFF_THREADS := 4
PARTITION := scheduler_queue
TOP_LEVEL := instruction_window
# The checks across the levels judge the grade's runs in these folders of build/signoff unless they are set
TOP_FOLDER ?= $(TOP_LEVEL)$(GRADE_SUFFIX_$(GRADE))
PARTITION_FOLDER ?= $(PARTITION)$(GRADE_SUFFIX_$(GRADE))
PARTITION_COPIES := u_queue0 u_queue1 u_queue2 u_queue3 u_queue4 u_queue5
PARTITION_CLOCK_PINS := clk

# FLAT TIMING LIBRARIES
# The clock gates' falling clock arc carries a condition on the enable, which stops the rising edge in the
# timer where the enable is held. The run-time copies drop that condition, so gated registers stay timed.
FLAT_LIB_DIR := $(CHECKS_BUILD)/liberty
FLAT_CORNERS := slow fast
FLAT_STEM_slow := SS
FLAT_STEM_fast := FF
FLAT_FLAVOURS := RVT LVT SLVT

$(FLAT_LIB_DIR)/%.lib: $(KIT)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	@sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@.new
	@mv $@.new $@

flat_libs = $(foreach flavour,$(FLAT_FLAVOURS),\
  $(foreach group,AO_$(flavour)_$(1)_nldm_211120 INVBUF_$(flavour)_$(1)_nldm_220122 OA_$(flavour)_$(1)_nldm_211120 \
    SIMPLE_$(flavour)_$(1)_nldm_211120,$(KIT)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
  $(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib) $(MACRO_LIBS)

# FLAT TIMING
FLAT_TOP ?= $(TOP_LEVEL)
FLAT_NETLISTS ?= $(SIGNOFF_RUNS)/$(TOP_FOLDER)/layout/final.v $(SIGNOFF_RUNS)/$(PARTITION_FOLDER)/layout/final.v
FLAT_SDC ?= constraints/$(TOP_LEVEL).func.sdc
FLAT_TOP_SPEF_DIR ?= $(SIGNOFF_RUNS)/$(TOP_FOLDER)/parasitics
FLAT_BLOCK_SPEF_DIR ?= $(SIGNOFF_RUNS)/$(PARTITION_FOLDER)/parasitics
FLAT_INSTANCES ?= $(PARTITION_COPIES)
FLAT_BUILD ?= $(CHECKS_BUILD)/flat-$(TOP_FOLDER)-$(GRADE)

define flat_corner_rules
$(FLAT_BUILD)/$(1)/timing.tsv: $(FLAT_NETLISTS) $(FLAT_SDC) $(FLAT_TOP_SPEF_DIR)/$(FLAT_STEM_$(1)).spef \
  $(if $(FLAT_INSTANCES),$(FLAT_BLOCK_SPEF_DIR)/$(FLAT_STEM_$(1)).spef) $(call flat_libs,$(FLAT_STEM_$(1))) \
  flow/flat_timing.tcl
	@mkdir -p $$(dir $$@)
	@echo "flat timing: $(1) at $(CORE_PERIOD) ps, $(FLAT_NETLISTS) with the parasitics of $(FLAT_TOP_SPEF_DIR)"
	@rm -f $$@
	@env CORNER=$(1) OUT_DIR=$$(dir $$@) THREADS=$(SIGNOFF_THREADS) TOP=$(FLAT_TOP) SDC=$(FLAT_SDC) \
	  "LIBERTY_FILES=$(call flat_libs,$(FLAT_STEM_$(1)))" "NETLISTS=$(FLAT_NETLISTS)" \
	  TOP_SPEF=$(FLAT_TOP_SPEF_DIR)/$(FLAT_STEM_$(1)).spef BLOCK_SPEF=$(FLAT_BLOCK_SPEF_DIR)/$(FLAT_STEM_$(1)).spef \
	  "BLOCK_INSTANCES=$(FLAT_INSTANCES)" "BLOCK_CLOCK_PINS=$(PARTITION_CLOCK_PINS)" "MACRO_CELLS=$(MACRO_CELLS)" \
	  $(STA_EXE) -no_init -no_splash -threads $(SIGNOFF_THREADS) -exit flow/flat_timing.tcl \
	  > $$(dir $$@)sta.log 2>&1 || { tail -n 20 $$(dir $$@)sta.log; rm -f $$@; exit 1; }
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_corner_rules,$(corner))))

FLAT_TABLES = $(foreach corner,$(FLAT_CORNERS),--corner $(corner)=$(FLAT_BUILD)/$(corner)/timing.tsv)

.PHONY: flat-timing check-flat-timing check-port-skew
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(corner)/timing.tsv)

check-flat-timing: flat-timing
	$(CHECK_PYTHON) scripts/check_flat_timing.py $(FLAT_TABLES)

# PORT-REGISTER SKEW AND PARTITION INSERTION
check-port-skew: flat-timing
	$(CHECK_PYTHON) scripts/check_port_skew.py $(FLAT_TABLES)

# IR DROP OF BOTH LEVELS
IR_TOTAL_PCT := 3.0

.PHONY: check-ir-levels
check-ir-levels:
	$(CHECK_PYTHON) scripts/check_ir_levels.py --total-pct $(IR_TOTAL_PCT) \
	  --level $(PARTITION_FOLDER)=$(SIGNOFF_RUNS)/$(PARTITION_FOLDER) --level $(TOP_FOLDER)=$(SIGNOFF_RUNS)/$(TOP_FOLDER)

# FINAL FLOORPLAN
FINAL_DEF_scheduler_queue ?= $(BUILD)/scheduler_queue/final.def
FINAL_DEF_instruction_window ?= $(BUILD)/instruction_window/final.def
FINAL_NETLIST_scheduler_queue ?= $(BUILD)/scheduler_queue/final.v
FINAL_NETLIST_instruction_window ?= $(BUILD)/instruction_window/final.v
DIE_RATIO := 2.5

# final_level_rules FOLDER,LEVEL
define final_level_rules
.PHONY: check-final-floorplan-$(1) check-cells-final-$(1)
check-final-floorplan-$(1):
	$(CHECK_PYTHON) scripts/check_final_floorplan.py --level $(2) --def $$(FINAL_DEF_$(1)) --settings flow/settings.tcl \
	  --die-ratio $(DIE_RATIO) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS_$(2)),--lef $(lef))

check-cells-final-$(1):
	$(PYTHON) scripts/check_cells.py $$(FINAL_NETLIST_$(1)) --top $(2) --slvt-cap $(SLVT_CAP) \
	  $(foreach cell,$(MACRO_CELLS) $(BLACKBOXES_$(2)),--allow $(cell))
endef
$(foreach level,$(PARTITION) $(TOP_LEVEL),$(eval $(call final_level_rules,$(level),$(level))))

# FOOTPRINT AGAINST RELEASE 1.1
# Outline, pins, pin order, macro and partition places and the supply grid must equal release 1.1, so that
# both levels stay drop-in for integration. The summaries were written from the release run of 1.1.
FOOTPRINT_RELEASE := tests/fixtures/release-1.1

define footprint_rules
.PHONY: check-footprint-$(1)
check-footprint-$(1):
	$(CHECK_PYTHON) scripts/check_footprint.py check --def $$(FINAL_DEF_$(1)) --lef $(BUILD)/views/$(1)/$(1).lef \
	  --macro $(1) --release $(FOOTPRINT_RELEASE)/$(1).footprint
endef
$(foreach level,$(PARTITION) $(TOP_LEVEL),$(eval $(call footprint_rules,$(level))))

# CHECK TESTS
.PHONY: test-signoff-checks
test-signoff-checks:
	$(CHECK_PYTHON) -m pytest -q tests/test_signoff_checks.py

# WHOLE SIGN-OFF
# Every step runs even after a failure, so that one pass shows all that is open.
SIGNOFF_LOGS := $(CHECKS_BUILD)/signoff_logs
SIGNOFF_SUMMARY := $(SIGNOFF_LOGS)/summary.txt
SIGNOFF_VERIFY := VERIFY_BUILD=$(CHECKS_BUILD)/verification \
  $(foreach folder,$(PARTITION) $(TOP_LEVEL),RESET_X_NETLIST_$(folder)=$(FINAL_NETLIST_$(folder)) \
    SCAN_DEF_$(folder)=$(FINAL_DEF_$(folder)))

# signoff_step NAME,COMMAND
define signoff_step
	@start=$$(date +%s); \
	if { $(2); } > $(SIGNOFF_LOGS)/$(1).log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	printf '%-36s %-6s %6s s\n' $(1) $$verdict $$(( $$(date +%s) - start )) | tee -a $(SIGNOFF_SUMMARY)
endef

# A whole run passes only with the verdict PASS. OPEN, with failures on the pending list, is not signed off.
# SIGNOFF_RECORD=1 adds each level's row to runs/signoff.csv. Otherwise the 900 MHz configurations also take
# the release bars, so that each configuration runs once; the command refuses the release bars in a run
# that records, since they compare figures with the record.
signoff_whole = $(SIGNOFF_EXE) run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(if $(SIGNOFF_RECORD),--record,$(2)) \
  && grep -q '"verdict": "PASS"' $(SIGNOFF_RUNS)/$(1)/report.json

# signoff_grade_steps GRADE: the own checks that read a grade's whole runs or its period. Scan shift runs on
# its own 100 MHz clock, once.
define signoff_grade_steps
	$(call signoff_step,flat-timing-$(1),$(MAKE) check-flat-timing GRADE=$(1))
	$(call signoff_step,port-skew-$(1),$(MAKE) check-port-skew GRADE=$(1))
	$(call signoff_step,ir-levels-$(1),$(MAKE) check-ir-levels GRADE=$(1))
	$(call signoff_step,cells-placed-$(PARTITION)-$(1),$(MAKE) check-cells-placed-$(PARTITION) GRADE=$(1))
	$(call signoff_step,cells-placed-$(TOP_LEVEL)-$(1),$(MAKE) check-cells-placed-$(TOP_LEVEL) GRADE=$(1))
	$(call signoff_step,reset-x-$(PARTITION)-$(1),$(MAKE) $(SIGNOFF_VERIFY) reset-x-$(PARTITION) GRADE=$(1))
	$(call signoff_step,reset-x-$(TOP_LEVEL)-$(1),$(MAKE) $(SIGNOFF_VERIFY) reset-x-$(TOP_LEVEL) GRADE=$(1))
endef

# The own checks that follow the whole runs
define own_check_steps
	$(call signoff_grade_steps,900)
	$(call signoff_grade_steps,850)
	$(call signoff_step,floorplan-$(PARTITION),$(MAKE) check-final-floorplan-$(PARTITION))
	$(call signoff_step,floorplan-$(TOP_LEVEL),$(MAKE) check-final-floorplan-$(TOP_LEVEL))
	$(call signoff_step,footprint-$(PARTITION),$(MAKE) check-footprint-$(PARTITION))
	$(call signoff_step,footprint-$(TOP_LEVEL),$(MAKE) check-footprint-$(TOP_LEVEL))
	$(call signoff_step,cells-$(PARTITION),$(MAKE) check-cells-final-$(PARTITION))
	$(call signoff_step,cells-$(TOP_LEVEL),$(MAKE) check-cells-final-$(TOP_LEVEL))
	$(call signoff_step,spares-$(PARTITION),$(MAKE) check-spares-$(PARTITION))
	$(call signoff_step,spares-$(TOP_LEVEL),$(MAKE) check-spares-$(TOP_LEVEL))
	$(call signoff_step,scan-shift-$(PARTITION),$(MAKE) $(SIGNOFF_VERIFY) scan-shift-$(PARTITION))
	$(call signoff_step,scan-shift-$(TOP_LEVEL),$(MAKE) $(SIGNOFF_VERIFY) scan-shift-$(TOP_LEVEL))
endef

define signoff_verdict
	@echo "signoff: logs in $(SIGNOFF_LOGS)"
	@if grep -q ' FAIL ' $(SIGNOFF_SUMMARY); then \
	  echo "signoff: FAIL in $$(grep -c ' FAIL ' $(SIGNOFF_SUMMARY)) steps: $$(awk '$$2 == "FAIL" { printf "%s ", $$1 }' $(SIGNOFF_SUMMARY))"; \
	  exit 1; \
	fi
	@echo "signoff: PASS, every step passed"
endef

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@printf '%-36s %-6s %8s\n' step result time > $(SIGNOFF_SUMMARY)
	$(call signoff_step,layout-$(PARTITION),$(MAKE) final-$(PARTITION))
	$(call signoff_step,views-$(PARTITION),$(MAKE) views-$(PARTITION))
	$(call signoff_step,layout-$(TOP_LEVEL),$(MAKE) final-$(TOP_LEVEL))
	$(call signoff_step,views,$(MAKE) views)
	$(call signoff_step,check-views,$(MAKE) check-views)
	$(call signoff_step,layout-metal-rehearsal,$(MAKE) metal-final metal-picture)
	$(call signoff_step,metal-eco-guard,$(MAKE) test-metal-eco-guard)
	$(call signoff_step,signoff-$(PARTITION)_900,$(call signoff_whole,$(PARTITION)_900,--release))
	$(call signoff_step,signoff-$(PARTITION),$(call signoff_whole,$(PARTITION)))
	$(call signoff_step,signoff-$(TOP_LEVEL)_900,$(call signoff_whole,$(TOP_LEVEL)_900,--release))
	$(call signoff_step,signoff-$(TOP_LEVEL),$(call signoff_whole,$(TOP_LEVEL)))
	$(call signoff_step,signoff-metal-rehearsal,$(MAKE) signoff-metal)
	$(own_check_steps)
	$(signoff_verdict)

# OWN CHECKS ALONE
# The own checks of a finished layout and its whole runs, without redoing either.
.PHONY: signoff-own-checks
signoff-own-checks:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@printf '%-36s %-6s %8s\n' step result time > $(SIGNOFF_SUMMARY)
	$(own_check_steps)
	$(signoff_verdict)

# SETUP PATHS BY CLASS
# The worst setup path of every endpoint under CLASS_SLACK_BOUND ps at the slow corner, counted by class, for
# each level alone and flat, from the grade's whole runs. A partition's view stands for it at the top.
CLASS_SLACK_BOUND ?= 50
CLASS_STAGES ?= 10
CLASS_BUILD ?= $(CHECKS_BUILD)/classes-$(GRADE)
CLASS_LIBS := $(call flat_libs,SS)
CLASS_NETLISTS_partition = $(SIGNOFF_RUNS)/$(PARTITION_FOLDER)/layout/final.v
CLASS_NETLISTS_top = $(SIGNOFF_RUNS)/$(TOP_FOLDER)/layout/final.v
CLASS_NETLISTS_flat = $(FLAT_NETLISTS)
CLASS_TOP_partition := $(PARTITION)
CLASS_TOP_top := $(TOP_LEVEL)
CLASS_TOP_flat := $(TOP_LEVEL)
CLASS_SPEF_partition = $(SIGNOFF_RUNS)/$(PARTITION_FOLDER)/parasitics/SS.spef
CLASS_SPEF_top = $(SIGNOFF_RUNS)/$(TOP_FOLDER)/parasitics/SS.spef
CLASS_SPEF_flat = $(SIGNOFF_RUNS)/$(TOP_FOLDER)/parasitics/SS.spef
CLASS_SDC_partition := constraints/$(PARTITION).func.sdc
CLASS_SDC_top := constraints/$(TOP_LEVEL).func.sdc
CLASS_SDC_flat := constraints/$(TOP_LEVEL).func.sdc
CLASS_EXTRA_LIBS_top := $(BUILD)/$(PARTITION)/$(PARTITION)_slow.lib
CLASS_INSTANCES_flat := $(PARTITION_COPIES)

define class_rules
.PHONY: timing-classes-$(1)
timing-classes-$(1): $(CLASS_LIBS)
	@mkdir -p $(CLASS_BUILD)/$(1)
	@echo "timing classes: $(1) at $(CORE_PERIOD) ps"
	@env OUT_DIR=$(CLASS_BUILD)/$(1) THREADS=$(SIGNOFF_THREADS) TOP=$(CLASS_TOP_$(1)) SDC=$(CLASS_SDC_$(1)) \
	  "LIBERTY_FILES=$(CLASS_LIBS) $(CLASS_EXTRA_LIBS_$(1))" "NETLISTS=$(CLASS_NETLISTS_$(1))" \
	  TOP_SPEF=$(CLASS_SPEF_$(1)) BLOCK_SPEF=$(SIGNOFF_RUNS)/$(PARTITION_FOLDER)/parasitics/SS.spef \
	  "BLOCK_INSTANCES=$(CLASS_INSTANCES_$(1))" "MACRO_CELLS=$(MACRO_CELLS)" SLACK_BOUND=$(CLASS_SLACK_BOUND) \
	  $(STA_EXE) -no_init -no_splash -threads $(SIGNOFF_THREADS) -exit flow/timing_paths.tcl \
	  > $(CLASS_BUILD)/$(1)/sta.log 2>&1 || { tail -n 20 $(CLASS_BUILD)/$(1)/sta.log; exit 1; }
	$(CHECK_PYTHON) scripts/timing_classes.py $(CLASS_BUILD)/$(1)/paths.tsv --level $(1) --stages $(CLASS_STAGES) \
	  > $(CLASS_BUILD)/$(1)/classes.rst
	@head -n 30 $(CLASS_BUILD)/$(1)/classes.rst
endef
$(foreach kind,partition top flat,$(eval $(call class_rules,$(kind))))

.PHONY: timing-classes
timing-classes: $(foreach kind,partition top flat,timing-classes-$(kind))
