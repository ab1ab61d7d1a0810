# RESET AND SCAN SIMULATIONS
# The simulator runs through sim_run FILE_LIST,TOP,PLUSARGS and the place-and-route tool through PNR, both
# from tools/tools.mk.
VERIFY_BUILD := $(BUILD)/verification
VERIFY_PYTHON ?= python3
VERIFY_LEVELS := scheduler_queue instruction_window
VERIFY_PARTITION := scheduler_queue
MACRO_MODELS := macros/fakeregfile_32x46.sv macros/fakeregfile_128x64.sv

need_sim_run = $(if $(value sim_run),,$(error sim_run is not defined: tests/verification.mk takes it from tools/tools.mk))

# run_sim BASE,TOP,PLUSARGS,PASS_LINE: BASE.f must pass and print PASS_LINE
define run_sim
	$(need_sim_run)
	@$(call sim_run,$(1).f,$(2),$(3)) > $(1).log 2>&1 || { tail -n 30 $(1).log; echo "$(1): simulation failed"; exit 1; }
	@grep -h -E '^(reset_x|scan_shift):' $(1).log
	@grep -q -E '$(4)' $(1).log || { tail -n 30 $(1).log; echo "$(1): no result line"; exit 1; }
endef

# expect_failure BASE,TOP,PLUSARGS,FAILURE_LINE: BASE.f must end with the simulator's error exit and print FAILURE_LINE
define expect_failure
	$(need_sim_run)
	@status=0; $(call sim_run,$(1).f,$(2),$(3)) > $(1).log 2>&1 || status=$$?; \
	grep -h -E '^(reset_x|scan_shift):' $(1).log; \
	if [ $$status -ne $(SIM_ERROR_STATUS) ] || ! grep -q -E '$(4)' $(1).log; then \
	  tail -n 30 $(1).log; echo "$(1): expected exit $(SIM_ERROR_STATUS) and '$(4)', got exit $$status"; exit 1; \
	fi
	@echo "$(1): fails as it must"
endef

# CELL MODELS
# The kit models its RVT cells only. The LVT and SLVT copies differ from them in the name alone, and the
# primitives that they share are guarded, so each primitive is defined once.
CELL_MODEL_DIR := $(KIT)/verilog/stdcell
CELL_MODEL_FILES := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
  $(wildcard $(CELL_MODEL_DIR)/empty.v)
CELL_MODELS := $(VERIFY_BUILD)/cells/asap7_cells.v

$(CELL_MODELS): $(CELL_MODEL_FILES)
	@test $(words $(CELL_MODEL_FILES)) -eq 6 || { echo "cell models: expected 6 files in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(dir $@)
	@for vt in R L SL; do \
	  for file in $(CELL_MODEL_FILES); do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file || exit 1; done; \
	done > $@.new
	@mv $@.new $@

# RESET FROM X
# RESET_X_NETLIST_<folder> adds a run on that netlist. The top's netlist holds the partition as a black box, so
# it runs with the partition's netlist when one is given and with the partition's RTL otherwise.
RESET_X_NETLIST_scheduler_queue ?=
RESET_X_NETLIST_instruction_window ?=
RESET_X_FILELIST_scheduler_queue := rtl/scheduler_queue.f
RESET_X_FILELIST_instruction_window := rtl/instruction_window.f
RESET_X_PARTITION_FILES = $(if $(RESET_X_NETLIST_$(VERIFY_PARTITION)),$(RESET_X_NETLIST_$(VERIFY_PARTITION)),\
  $$(cat rtl/$(VERIFY_PARTITION).f))

# The core clock runs at the grade's period, against the APB clock's 10 ns.
RESET_X_PERIOD := +define+CORE_PERIOD_PS=$(CORE_PERIOD)

# reset_x_rules FOLDER,LEVEL: LEVEL from the RTL of RESET_X_FILELIST_<folder> and the netlist of that folder
define reset_x_rules
.PHONY: reset-x-$(1)
reset-x-$(1): $(CELL_MODELS) $(RESET_X_FILELIST_$(1))
	@mkdir -p $(VERIFY_BUILD)/reset_x/$(1)
	@{ echo $(RESET_X_PERIOD) && cat $(RESET_X_FILELIST_$(1)) && \
	  printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) tests/reset_x/reset_x_$(2)_tb.sv; } > $(VERIFY_BUILD)/reset_x/$(1)/rtl.f
	$$(call run_sim,$(VERIFY_BUILD)/reset_x/$(1)/rtl,reset_x_$(2)_tb,,control outputs known)
ifneq ($$(RESET_X_NETLIST_$(1)),)
	@test -f $$(RESET_X_NETLIST_$(1)) || { echo "reset-x-$(1): no netlist $$(RESET_X_NETLIST_$(1))"; exit 1; }
	@printf '%s\n' $(RESET_X_PERIOD) $$(RESET_X_NETLIST_$(1)) $(if $(filter instruction_window,$(2)),$$(RESET_X_PARTITION_FILES)) \
	  $(MACRO_MODELS) $(CELL_MODELS) tests/reset_x/reset_x_$(2)_tb.sv > $(VERIFY_BUILD)/reset_x/$(1)/netlist.f
	$$(call run_sim,$(VERIFY_BUILD)/reset_x/$(1)/netlist,reset_x_$(2)_tb,,control outputs known)
endif
endef
$(foreach level,$(VERIFY_LEVELS),$(eval $(call reset_x_rules,$(level),$(level))))

# A copy of the RTL with a reset term removed by a patch from tests/cases/reset_x must fail at both levels.
RESET_X_BAD_CASE := tests/cases/reset_x/entry_valid_no_reset.patch
RESET_X_BAD_RTL := $(VERIFY_BUILD)/reset_x/bad_rtl

.PHONY: test-reset-x
test-reset-x: $(CELL_MODELS)
	@rm -rf $(RESET_X_BAD_RTL)
	@mkdir -p $(RESET_X_BAD_RTL)
	@cp -r rtl $(RESET_X_BAD_RTL)/
	@patch --quiet -p1 -d $(RESET_X_BAD_RTL) < $(RESET_X_BAD_CASE)
	@for level in $(VERIFY_LEVELS); do \
	  { echo $(RESET_X_PERIOD) && sed 's|^rtl/|$(RESET_X_BAD_RTL)/rtl/|' rtl/$$level.f && \
	    printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) tests/reset_x/reset_x_$${level}_tb.sv; } \
	    > $(VERIFY_BUILD)/reset_x/bad_$$level.f || exit 1; \
	done
	$(call expect_failure,$(VERIFY_BUILD)/reset_x/bad_scheduler_queue,reset_x_scheduler_queue_tb,,issue_valid is x)
	$(call expect_failure,$(VERIFY_BUILD)/reset_x/bad_instruction_window,reset_x_instruction_window_tb,,issue_valid is x)

# SCAN SHIFT
# The stitched netlist is written from the placed DEF unless SCAN_NETLIST_<folder> names one. The top's
# partition chains run through the partition's stitched netlist.
SCAN_DEF_scheduler_queue ?= $(BUILD)/scheduler_queue/place.def
SCAN_DEF_instruction_window ?= $(BUILD)/instruction_window/place.def
SCAN_CHAINS_scheduler_queue ?= $(BUILD)/scheduler_queue/scan_chains.txt
SCAN_CHAINS_instruction_window ?= $(BUILD)/instruction_window/scan_chains.txt
SCAN_NETLIST_scheduler_queue ?= $(VERIFY_BUILD)/scan_shift/scheduler_queue/stitched.v
SCAN_NETLIST_instruction_window ?= $(VERIFY_BUILD)/scan_shift/instruction_window/stitched.v
SCAN_PORTS_scheduler_queue := 8
SCAN_PORTS_instruction_window := 61
SCAN_TOP_FILES_scheduler_queue :=
SCAN_TOP_FILES_instruction_window = $(SCAN_NETLIST_$(VERIFY_PARTITION))
SCAN_TABLE_ARGS_scheduler_queue :=
SCAN_TABLE_ARGS_instruction_window = --partition-chains $(SCAN_CHAINS_$(VERIFY_PARTITION)) \
  --partition-netlist $(SCAN_NETLIST_$(VERIFY_PARTITION))

# scan_shift_rules FOLDER,LEVEL
define scan_shift_rules
$(VERIFY_BUILD)/scan_shift/$(1)/stitched.v: $$(SCAN_DEF_$(1)) tests/scan_shift/write_netlist.tcl
	@mkdir -p $$(dir $$@)
	@env PLATFORM_DIR=$(KIT) MACRO_LEFS="$$(MACRO_LEFS_$(2))" DEF=$$< NETLIST=$$@ \
	  $(PNR) tests/scan_shift/write_netlist.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -n 20 $$(basename $$@).log; rm -f $$@; exit 1; }

$(VERIFY_BUILD)/scan_shift/$(1)/chains.hex: $$(SCAN_NETLIST_$(1)) $$(SCAN_CHAINS_$(1)) $$(SCAN_TOP_FILES_$(2)) \
  tests/scan_shift/chain_table.py
	@mkdir -p $$(dir $$@)
	$(VERIFY_PYTHON) tests/scan_shift/chain_table.py --chains $$(SCAN_CHAINS_$(1)) --netlist $$(SCAN_NETLIST_$(1)) \
	  --ports $(SCAN_PORTS_$(2)) $$(SCAN_TABLE_ARGS_$(2)) --out $$@

.PHONY: scan-shift-$(1)
scan-shift-$(1): $(VERIFY_BUILD)/scan_shift/$(1)/chains.hex $(CELL_MODELS)
	@printf '%s\n' $$(SCAN_NETLIST_$(1)) $$(SCAN_TOP_FILES_$(2)) $(MACRO_MODELS) $(CELL_MODELS) \
	  tests/scan_shift/scan_shift_checker.sv tests/scan_shift/scan_shift_$(2)_tb.sv > $(VERIFY_BUILD)/scan_shift/$(1)/good.f
	$$(call run_sim,$(VERIFY_BUILD)/scan_shift/$(1)/good,scan_shift_$(2)_tb,+chain_table=$(VERIFY_BUILD)/scan_shift/$(1)/chains.hex,all [0-9]+ chains deliver)
endef
$(foreach level,$(VERIFY_LEVELS),$(eval $(call scan_shift_rules,$(level),$(level))))

# Copies of the partition's stitched netlist broken as the cases in tests/cases/scan_shift say must fail.
SCAN_BAD_BUILD := $(VERIFY_BUILD)/scan_shift/bad

# scan_shift_case CASE,FAILURE_LINE
define scan_shift_case
	@mkdir -p $(SCAN_BAD_BUILD)
	@$(VERIFY_PYTHON) tests/scan_shift/break_chain.py --netlist $(SCAN_NETLIST_$(VERIFY_PARTITION)) \
	  --chains $(SCAN_CHAINS_$(VERIFY_PARTITION)) --case tests/cases/scan_shift/$(1).txt --out $(SCAN_BAD_BUILD)/$(1).v
	@printf '%s\n' $(SCAN_BAD_BUILD)/$(1).v $(MACRO_MODELS) $(CELL_MODELS) tests/scan_shift/scan_shift_checker.sv \
	  tests/scan_shift/scan_shift_$(VERIFY_PARTITION)_tb.sv > $(SCAN_BAD_BUILD)/$(1).f
	$(call expect_failure,$(SCAN_BAD_BUILD)/$(1),scan_shift_$(VERIFY_PARTITION)_tb,+chain_table=$(VERIFY_BUILD)/scan_shift/$(VERIFY_PARTITION)/chains.hex,$(2))
endef

.PHONY: test-scan-shift
test-scan-shift: $(VERIFY_BUILD)/scan_shift/$(VERIFY_PARTITION)/chains.hex $(CELL_MODELS)
	@mkdir -p $(SCAN_BAD_BUILD)
	@status=0; $(VERIFY_PYTHON) tests/scan_shift/chain_table.py --chains tests/cases/scan_shift/chains_wrong_length.txt \
	  --netlist $(SCAN_NETLIST_$(VERIFY_PARTITION)) --ports 1 --out $(SCAN_BAD_BUILD)/wrong_length.hex \
	  > $(SCAN_BAD_BUILD)/wrong_length.log 2>&1 || status=$$?; \
	cat $(SCAN_BAD_BUILD)/wrong_length.log; \
	if [ $$status -ne 2 ] || ! grep -q 'lists 2 flops, its header says 3' $(SCAN_BAD_BUILD)/wrong_length.log; then \
	  echo "chain table: expected exit 2 on a chain of the wrong length, got $$status"; exit 1; \
	fi
	@echo "$(SCAN_BAD_BUILD)/wrong_length: fails as it must"
	$(call scan_shift_case,chain_cut,chain 3 is broken)
	$(call scan_shift_case,flop_bypassed,chain 5 delivers the stream inverted after [0-9]+ cycles.*too short)

.PHONY: test-verification
test-verification: $(foreach level,$(VERIFY_LEVELS),reset-x-$(level)) test-reset-x scan-shift-$(VERIFY_PARTITION) \
  test-scan-shift
