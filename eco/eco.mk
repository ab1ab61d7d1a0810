# FUNCTIONAL ECO OF THE TOP
# Release 1.0 stays buildable as it was: the ECO patches a copy of the sources under build/, synthesizes
# that copy, and changes the routed 1.0 top to match it.
ECO_BUILD := $(BUILD)/instruction_window_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_RTL_PATCHES := eco/rtl.patch
ECO_BENCH_PATCHES := $(wildcard eco/bench.patch)
ECO_SOURCES := $(shell cat rtl/instruction_window.f) tb/window_model_pkg.sv tb/instruction_window_tb.sv
ECO_FILELIST := $(ECO_SRC)/instruction_window.f
# The released RTL with the bench patch alone, on which the ECO's bench must fail
ECO_FAULT_SRC := $(ECO_BUILD)/fault_src

# PATCHED SOURCES
# eco_sources FOLDER,PATCHES: a copy of the sources in FOLDER with PATCHES applied, its RTL file list and
# the bench's file list
define eco_sources
$(1).stamp: content-force
	$$(call content_stamp,$$@,$(ECO_SOURCES) rtl/instruction_window.f $(2) eco/eco.mk,)

$(1)/done: $(1).stamp
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp --parents $(ECO_SOURCES) $(1)/
	@for patch in $(2); do \
	  patch -p1 -s -d $(1) < $$$$patch || { echo "eco: $$$$patch does not apply"; exit 1; }; \
	done
	@sed 's#^rtl/#$(1)/rtl/#' rtl/instruction_window.f > $(1)/instruction_window.f
	@touch $$@
	@echo "eco: sources patched in $(1)"

$(1)/instruction_window.f: $(1)/done

$(1)/bench.f: $(1)/done $(CELL_MODELS)
	@{ printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) && cat $(1)/instruction_window.f && \
	  printf '%s\n' $(1)/tb/window_model_pkg.sv $(1)/tb/instruction_window_tb.sv; } > $$@
endef
$(eval $(call eco_sources,$(ECO_SRC),$(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES)))
$(eval $(call eco_sources,$(ECO_FAULT_SRC),$(ECO_BENCH_PATCHES)))

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as the released top, so that registers keep their names.
$(ECO_BUILD)/synth.stamp: content-force $(ECO_SRC)/done
	$(call content_stamp,$@,$(shell cat rtl/instruction_window.f | sed 's#^rtl/#$(ECO_SRC)/rtl/#') \
	  $(call synth_sdc,instruction_window) cellset/dont_use.txt tools/synth.tcl tools/tools.mk,$(SYNTH_FLAVOURS) \
	  $(SYNTH) $(BLACKBOXES_instruction_window) $(CELL_LIBS) $(MACRO_LIBS) $(SYNTH_VERSION))

$(ECO_BUILD)/synth/synth.v: $(ECO_BUILD)/synth.stamp
	@mkdir -p $(ECO_BUILD)/synth
	@echo "synthesis: instruction_window with the ECO"
	@$(SYNTH) top=instruction_window file_list=$(ECO_FILELIST) sdc=$(call synth_sdc,instruction_window) \
	  dont_use=cellset/dont_use.txt kit=$(KIT) out=$(ECO_BUILD)/synth threads=$(TOOL_THREADS) \
	  "flavours=$(SYNTH_FLAVOURS)" "blackboxes=$(BLACKBOXES_instruction_window)" "macro_libs=$(MACRO_LIBS)" \
	  "macro_lefs=$(MACRO_LEFS)" \
	  > $(ECO_BUILD)/synth.log 2>&1 || { tail -n 30 $(ECO_BUILD)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_BUILD)/synth.log

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/done
eco-synth: $(ECO_BUILD)/synth/synth.v

# ECO ON THE ROUTED TOP
# run_eco STAGE,INPUT_DB,SCRIPT
define run_eco
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "layout: instruction_window ECO $(1)"
	@start=$$(date +%s); \
	env LEVEL=instruction_window FLOW_DIR=flow ECO_DIR=eco PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(ECO_BUILD) \
	  NETLIST=$(ECO_BUILD)/synth/synth.v SDC=$(SDC_instruction_window) RTL_FILELIST=$(ECO_FILELIST) \
	  CELLSET_REMOVED=$(CELLSET_REMOVED) MACRO_LEFS="$(MACRO_LEFS_instruction_window)" \
	  MACRO_LIBS="$(MACRO_LIBS_instruction_window)" INPUT_DB=$(2) OUTPUT_DB=$(ECO_BUILD)/$(1).odb \
	  OUTPUT_DEF=$(ECO_BUILD)/$(1).def PNR_STEPS=$(PNR_STEPS) \
	  $(PNR_EXE) -no_init -exit $(3) > $(ECO_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 40 $(ECO_BUILD)/logs/$(1).log; exit 1; }; \
	echo "layout: instruction_window ECO $(1) took $$(( $$(date +%s) - start )) s"
endef

$(ECO_BUILD)/edit.stamp: flow-force $(FLOW_BUILD)/instruction_window/final.odb
	$(call write_stamp,$@,$(FLOW_BUILD)/instruction_window/final.odb $(SDC_instruction_window) \
	  $(MACRO_LIBS_instruction_window) $(BACKEND_COMMON) eco/eco.tcl eco/netlist_edits.tcl flow/route_checks.tcl \
	  $(PNR_STEPS),$(PNR_EXE) $(PLATFORM_DIR))

$(ECO_BUILD)/edit.odb: $(ECO_BUILD)/edit.stamp
	$(call run_eco,edit,$(FLOW_BUILD)/instruction_window/final.odb,eco/eco.tcl)

.PHONY: eco-edit
eco-edit: $(ECO_BUILD)/edit.odb

$(ECO_BUILD)/final.stamp: flow-force $(ECO_BUILD)/edit.odb
	$(call write_stamp,$@,$(ECO_BUILD)/edit.odb $(SDC_instruction_window) $(MACRO_LIBS_instruction_window) \
	  $(BACKEND_COMMON) flow/final.tcl $(PNR_STEPS) $(wildcard flow/instruction_window/backend/final.tcl \
	  flow/instruction_window/backend/clocks.tcl),$(PNR_EXE) $(PLATFORM_DIR))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	$(call run_eco,final,$(ECO_BUILD)/edit.odb,flow/final.tcl)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb scripts/merge_gds.py flow/instruction_window/merge_blocks.py \
  $(GDS_BLOCKS_instruction_window)
	@echo "layout: instruction_window ECO gds"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $(ECO_BUILD)/final.def --top instruction_window --tech $(GDS_TECH) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(abspath $(MACRO_LEFS_instruction_window)),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) --allow-empty '$(GDS_ALLOW_EMPTY_instruction_window)' \
	  -o $(ECO_BUILD)/final.partial.gds > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@$(GDS_PYTHON) flow/instruction_window/merge_blocks.py --gds $(ECO_BUILD)/final.partial.gds \
	  $(foreach gds,$(GDS_BLOCKS_instruction_window),--block $(gds)) -o $(ECO_BUILD)/final.partial.gds \
	  >> $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@mv $(ECO_BUILD)/final.partial.gds $@

.PHONY: eco-final
eco-final: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb

# VIEWS AND CHECKS OF THE ECO'D TOP
# The released top's rules, run on the ECO's folder, where the design keeps its name.
NETLIST_instruction_window_eco := $(ECO_BUILD)/synth/synth.v
RTL_FILELIST_instruction_window_eco := $(ECO_FILELIST)

$(eval $(call top_view_rules,$(ECO_TOP)))
$(eval $(call view_rules,$(ECO_TOP),instruction_window))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing_rules,$(ECO_TOP),instruction_window,$(corner))))
$(eval $(call view_check_rules,$(ECO_TOP),instruction_window))

.PHONY: views-eco check-views-eco
views-eco: check-view-files-$(ECO_TOP)
check-views-eco: check-views-$(ECO_TOP)

# The scan chains are the released top's, since the ECO moves no register.
RESET_X_FILELIST_instruction_window_eco := $(ECO_FILELIST)
RESET_X_NETLIST_instruction_window_eco ?=
SCAN_DEF_instruction_window_eco ?= $(ECO_BUILD)/final.def
SCAN_CHAINS_instruction_window_eco ?= $(SCAN_CHAINS_instruction_window)
SCAN_NETLIST_instruction_window_eco ?= $(VERIFY_BUILD)/scan_shift/instruction_window_eco/stitched.v

$(eval $(call reset_x_rules,$(ECO_TOP),instruction_window))
$(eval $(call scan_shift_rules,$(ECO_TOP),instruction_window))

# ECO BENCH
# The core reset run of the ECO's bench in four states: it must pass on the patched copy, and fail on the
# released RTL with the bench patch alone. ECO_BENCH_FAILURE is the line that the failing run must print.
ECO_BENCH_RUN := +test=core_reset
ECO_BENCH_FAILURE ?= ^BENCH FAIL cycle [0-9]+: [A-Z_]+ read with a core reset [0-9.]+ ns after its setup phase: OKAY with 00000000

.PHONY: eco-bench-sim test-eco-bench
eco-bench-sim: $(ECO_SRC)/bench.f
	$(call bench_runs,$(ECO_SRC)/bench.f,designs/instruction_window_eco.json,$(ECO_BUILD)/bench,^\$(ECO_BENCH_RUN)$$)

test-eco-bench: $(ECO_FAULT_SRC)/bench.f
	@test -n "$(ECO_BENCH_PATCHES)" || { echo "test-eco-bench: no eco/bench.patch, so there is no ECO bench to run"; exit 1; }
	$(call expect_failure,$(ECO_FAULT_SRC)/bench,tb,$(ECO_BENCH_RUN),$(ECO_BENCH_FAILURE))
	@grep -m 1 -E '$(ECO_BENCH_FAILURE)' $(ECO_FAULT_SRC)/bench.log

# PICTURE OF THE CHANGED AREA
ECO_PICTURE_CELLS := _23434_ _24630_

.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.odb
	@env QT_QPA_PLATFORM=offscreen DEF=$(ECO_BUILD)/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(MACRO_LEFS_instruction_window)" ECO_CELLS="$(ECO_PICTURE_CELLS)" \
	  IMAGE=$(abspath $(ECO_BUILD)/eco_area.png) \
	  openroad -gui -no_init -no_splash -exit eco/picture.tcl > $(ECO_BUILD)/logs/eco_picture.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/logs/eco_picture.log; exit 1; }
