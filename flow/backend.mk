# BACK END
# Each level goes from its placed database through the clock tree and routing to the final files, and the
# partition on to the views that the top reads. Each stage reads the previous stage's database and writes
# its own. A level's own steps stand in flow/<level>/backend/.
BACKEND_LEVELS := scheduler_queue instruction_window
# Levels whose routed timing is repaired in a stage of its own before the final files
ECO_LEVELS := scheduler_queue instruction_window
BACKEND_COMMON := flow/settings.tcl flow/settings_backend.tcl flow/load.tcl flow/report_corners.tcl \
  $(CELLSET_REMOVED)
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# The payload and record memory macros have no layout in the kit, so their cells stay empty in the GDS.
GDS_ALLOW_EMPTY := fakeregfile_.*
# The top's partitions come in as cells from their own GDS, after the merge with the kit's cells.
GDS_BLOCKS_instruction_window := $(FLOW_BUILD)/scheduler_queue/final.gds
GDS_ALLOW_EMPTY_instruction_window := $(GDS_ALLOW_EMPTY)|scheduler_queue

# run_backend LEVEL,STAGE,INPUT_DB,SCRIPT,CORNER
run_backend = $(call run_backend_in,$(1),$(1),$(2),$(3),$(4),$(5))

# run_backend_in FOLDER,LEVEL,STAGE,INPUT_DB,SCRIPT,CORNER: a stage of LEVEL whose files stand in build/FOLDER
define run_backend_in
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@echo "layout: $(1) $(3)"
	@start=$$(date +%s); \
	env LEVEL=$(2) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(FLOW_BUILD)/$(1) \
	  NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(2)) RTL_FILELIST=$(RTL_FILELIST_$(1)) \
	  CELLSET_REMOVED=$(CELLSET_REMOVED) MACRO_LEFS="$(MACRO_LEFS_$(2))" MACRO_LIBS="$(MACRO_LIBS_$(2))" \
	  INPUT_DB=$(4) OUTPUT_DB=$(FLOW_BUILD)/$(1)/$(3).odb OUTPUT_DEF=$(FLOW_BUILD)/$(1)/$(3).def CORNER=$(6) \
	  PNR_STEPS=$(PNR_STEPS) \
	  $(PNR_EXE) -no_init -exit $(5) > $(FLOW_BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 40 $(FLOW_BUILD)/$(1)/logs/$(3).log; exit 1; }; \
	echo "layout: $(1) $(3) took $$(( $$(date +%s) - start )) s"
endef

define backend_rules
$(FLOW_BUILD)/$(1)/cts.stamp: flow-force $(FLOW_BUILD)/$(1)/place.odb
	$$(call write_stamp,$$@,$(FLOW_BUILD)/$(1)/place.odb $(SDC_$(1)) $(MACRO_LIBS_$(1)) $(BACKEND_COMMON) flow/cts.tcl $(PNR_STEPS) $(wildcard flow/$(1)/backend/cts.tcl flow/$(1)/backend/clocks.tcl),$(PNR_EXE) $(PLATFORM_DIR) $(CORE_PERIOD))

$(FLOW_BUILD)/$(1)/cts.odb: $(FLOW_BUILD)/$(1)/cts.stamp
	$$(call run_backend,$(1),cts,$(FLOW_BUILD)/$(1)/place.odb,flow/cts.tcl)

$(FLOW_BUILD)/$(1)/route.stamp: flow-force $(FLOW_BUILD)/$(1)/cts.odb
	$$(call write_stamp,$$@,$(FLOW_BUILD)/$(1)/cts.odb $(SDC_$(1)) $(MACRO_LIBS_$(1)) $(BACKEND_COMMON) flow/route.tcl flow/route_checks.tcl $(PNR_STEPS) $(wildcard flow/$(1)/backend/route.tcl),$(PNR_EXE) $(PLATFORM_DIR) $(CORE_PERIOD))

$(FLOW_BUILD)/$(1)/route.odb: $(FLOW_BUILD)/$(1)/route.stamp
	$$(call run_backend,$(1),route,$(FLOW_BUILD)/$(1)/cts.odb,flow/route.tcl)

$(FLOW_BUILD)/$(1)/eco.stamp: flow-force $(FLOW_BUILD)/$(1)/route.odb
	$$(call write_stamp,$$@,$(FLOW_BUILD)/$(1)/route.odb $(SDC_$(1)) $(MACRO_LIBS_$(1)) $(BACKEND_COMMON) flow/eco.tcl flow/route_checks.tcl $(PNR_STEPS),$(PNR_EXE) $(PLATFORM_DIR) $(CORE_PERIOD))

$(FLOW_BUILD)/$(1)/eco.odb: $(FLOW_BUILD)/$(1)/eco.stamp
	$$(call run_backend,$(1),eco,$(FLOW_BUILD)/$(1)/route.odb,flow/eco.tcl)

ROUTED_$(1) := $(FLOW_BUILD)/$(1)/$(if $(filter $(1),$(ECO_LEVELS)),eco,route).odb

$(FLOW_BUILD)/$(1)/final.stamp: flow-force $$(ROUTED_$(1))
	$$(call write_stamp,$$@,$$(ROUTED_$(1)) $(SDC_$(1)) $(MACRO_LIBS_$(1)) $(BACKEND_COMMON) flow/final.tcl $(PNR_STEPS) $(wildcard flow/$(1)/backend/final.tcl flow/$(1)/backend/clocks.tcl),$(PNR_EXE) $(PLATFORM_DIR) $(CORE_PERIOD))

$(FLOW_BUILD)/$(1)/final.odb: $(FLOW_BUILD)/$(1)/final.stamp
	$$(call run_backend,$(1),final,$$(ROUTED_$(1)),flow/final.tcl)

$(FLOW_BUILD)/$(1)/final.gds: $(FLOW_BUILD)/$(1)/final.odb scripts/merge_gds.py \
  $(if $(GDS_BLOCKS_$(1)),flow/$(1)/merge_blocks.py $(GDS_BLOCKS_$(1)))
	@echo "layout: $(1) gds"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $(FLOW_BUILD)/$(1)/final.def --top $(1) --tech $(GDS_TECH) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(abspath $(MACRO_LEFS_$(1))),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --allow-empty '$(or $(GDS_ALLOW_EMPTY_$(1)),$(GDS_ALLOW_EMPTY))' -o $(FLOW_BUILD)/$(1)/final.partial.gds \
	  > $(FLOW_BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/$(1)/logs/gds.log; exit 1; }
	$(if $(GDS_BLOCKS_$(1)),@$(GDS_PYTHON) flow/$(1)/merge_blocks.py --gds $(FLOW_BUILD)/$(1)/final.partial.gds \
	  $(foreach gds,$(GDS_BLOCKS_$(1)),--block $(gds)) -o $(FLOW_BUILD)/$(1)/final.partial.gds \
	  >> $(FLOW_BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/$(1)/logs/gds.log; exit 1; })
	@mv $(FLOW_BUILD)/$(1)/final.partial.gds $$@

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) final-picture-$(1)
cts-$(1): $(FLOW_BUILD)/$(1)/cts.odb
route-$(1): $(FLOW_BUILD)/$(1)/route.odb
eco-$(1): $(FLOW_BUILD)/$(1)/eco.odb
final-$(1): $(FLOW_BUILD)/$(1)/final.gds

final-picture-$(1): $(FLOW_BUILD)/$(1)/final.odb
	@env QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/$(1)/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(MACRO_LEFS_$(1))" IMAGE=$(abspath $(FLOW_BUILD)/$(1)/final.png) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/$(1)/logs/final_picture.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/$(1)/logs/final_picture.log; exit 1; }
endef
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_rules,$(level))))

# PARTITION VIEWS
# The LEF abstract and one Liberty view per corner, each corner in a session of its own.
PARTITION_VIEWS := $(FLOW_BUILD)/scheduler_queue/scheduler_queue.lef \
  $(foreach corner,slow typical fast,$(FLOW_BUILD)/scheduler_queue/scheduler_queue_$(corner).lib)
# The memories' Liberty copies whose delays carry their extra derate, read only for the Liberty views
VIEW_LIBERTY_DIR := $(FLOW_BUILD)/scheduler_queue/views_liberty

$(FLOW_BUILD)/scheduler_queue/views.stamp: flow-force $(FLOW_BUILD)/scheduler_queue/final.odb $(FLOW_BUILD)/scheduler_queue/spef.done
	$(call write_stamp,$@,$(FLOW_BUILD)/scheduler_queue/final.odb $(wildcard $(FLOW_BUILD)/scheduler_queue/scheduler_queue_*.spef) $(SDC_scheduler_queue) $(MACRO_LIBS_scheduler_queue) $(BACKEND_COMMON) flow/abstract.tcl flow/views.tcl scripts/derate_liberty.py $(PNR_STEPS),$(PNR_EXE) $(PLATFORM_DIR) $(CORE_PERIOD))

$(FLOW_BUILD)/scheduler_queue/views.done: private export DERATED_LIBERTY := $(VIEW_LIBERTY_DIR)/derates.tcl
$(FLOW_BUILD)/scheduler_queue/views.done: $(FLOW_BUILD)/scheduler_queue/views.stamp
	$(call run_backend,scheduler_queue,abstract,$(FLOW_BUILD)/scheduler_queue/final.odb,flow/abstract.tcl)
	@rm -rf $(VIEW_LIBERTY_DIR)
	@$(FLOW_PYTHON) scripts/derate_liberty.py --sdc $(SDC_scheduler_queue) --out $(VIEW_LIBERTY_DIR) \
	  $(MACRO_LIBS_scheduler_queue) > $(FLOW_BUILD)/scheduler_queue/logs/derate_liberty.log 2>&1 \
	  || { cat $(FLOW_BUILD)/scheduler_queue/logs/derate_liberty.log; exit 1; }
	$(call run_backend,scheduler_queue,views_slow,$(FLOW_BUILD)/scheduler_queue/final.odb,flow/views.tcl,slow)
	$(call run_backend,scheduler_queue,views_typical,$(FLOW_BUILD)/scheduler_queue/final.odb,flow/views.tcl,typical)
	$(call run_backend,scheduler_queue,views_fast,$(FLOW_BUILD)/scheduler_queue/final.odb,flow/views.tcl,fast)
	@ls $(PARTITION_VIEWS) > /dev/null
	@touch $@

# CHECK TESTS
# The route stage's report readers and row fill count, run on good and bad cases.
.PHONY: test-route-checks
test-route-checks:
	tclsh tests/route_checks.tcl

.PHONY: views-scheduler_queue backend
views-scheduler_queue: $(FLOW_BUILD)/scheduler_queue/views.done
backend: $(foreach level,$(BACKEND_LEVELS),final-$(level)) views-scheduler_queue
