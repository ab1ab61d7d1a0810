# VIEWS FOR CHIP INTEGRATION
# Each level's views are gathered under build/views/<level>/. The partition's abstract and Liberty are the
# ones that the top's layout reads, and the top's are written the same way from its final database.
VIEWS_BUILD := $(FLOW_BUILD)/views
VIEW_LEVELS := scheduler_queue instruction_window
VIEW_CORNERS := slow fast
VIEW_RC_CORNERS := slow typical fast
VIEW_MODES := func shift

view_names = $(1).gds $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) $(1).v \
  $(foreach corner,$(VIEW_RC_CORNERS),$(1)_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(1).$(mode).sdc)

# Blocks that a level reads by their own views, with their Liberty at a corner
VIEW_BLOCK_LIBS_scheduler_queue :=
VIEW_BLOCK_LIBS_instruction_window = $(FLOW_BUILD)/scheduler_queue/scheduler_queue_$(1).lib
VIEW_BLOCK_NETLISTS_scheduler_queue :=
VIEW_BLOCK_NETLISTS_instruction_window := $(FLOW_BUILD)/scheduler_queue/final.v

# THE TOP'S ABSTRACT AND LIBERTY
TOP_FLOW_VIEWS := $(FLOW_BUILD)/instruction_window/instruction_window.lef \
  $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/instruction_window/instruction_window_$(corner).lib)

$(FLOW_BUILD)/instruction_window/views.stamp: flow-force $(FLOW_BUILD)/instruction_window/final.odb \
  $(FLOW_BUILD)/instruction_window/spef.done $(FLOW_BUILD)/scheduler_queue/views.done
	$(call write_stamp,$@,$(FLOW_BUILD)/instruction_window/final.odb \
	  $(wildcard $(FLOW_BUILD)/instruction_window/instruction_window_*.spef) $(SDC_instruction_window) \
	  $(foreach corner,$(VIEW_CORNERS),$(call VIEW_BLOCK_LIBS_instruction_window,$(corner))) $(BACKEND_COMMON) \
	  flow/abstract.tcl flow/abstract_supply.tcl flow/views.tcl,$(PNR_EXE) $(PLATFORM_DIR) $(VIEW_CORNERS))

$(FLOW_BUILD)/instruction_window/views.done: $(FLOW_BUILD)/instruction_window/views.stamp
	$(call run_backend,instruction_window,abstract,$(FLOW_BUILD)/instruction_window/final.odb,flow/abstract.tcl)
	$(call run_backend,instruction_window,abstract_supply,,flow/abstract_supply.tcl)
	$(call run_backend,instruction_window,views_slow,$(FLOW_BUILD)/instruction_window/final.odb,flow/views.tcl,slow)
	$(call run_backend,instruction_window,views_fast,$(FLOW_BUILD)/instruction_window/final.odb,flow/views.tcl,fast)
	@ls $(TOP_FLOW_VIEWS) > /dev/null
	@touch $@

$(TOP_FLOW_VIEWS): $(FLOW_BUILD)/instruction_window/views.done
$(PARTITION_VIEWS): $(FLOW_BUILD)/scheduler_queue/views.done

.PHONY: views-instruction_window
views-instruction_window: $(FLOW_BUILD)/instruction_window/views.done

define view_rules
# PARASITICS
$(FLOW_BUILD)/$(1)/spef.done: $(FLOW_BUILD)/$(1)/final.odb flow/spef.tcl flow/settings.tcl flow/settings_backend.tcl
	$$(call run_backend,$(1),spef,$(FLOW_BUILD)/$(1)/final.odb,flow/spef.tcl)
	@touch $$@

$(foreach corner,$(VIEW_RC_CORNERS),$(FLOW_BUILD)/$(1)/$(1)_$(corner).spef): $(FLOW_BUILD)/$(1)/spef.done

# CONSTRAINTS OF EACH MODE
$(VIEWS_BUILD)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc flow/views_sdc.tcl $(FLOW_BUILD)/$(1)/final.v \
  $(FLOW_BUILD)/$(1)/$(1)_slow.spef $(call flat_libs,SS) $(call VIEW_BLOCK_LIBS_$(1),slow)
	@mkdir -p $$(@D) $(FLOW_BUILD)/$(1)/logs
	@echo "views: $(1) $$* constraints"
	@env THREADS=$(TOOL_THREADS) TOP=$(1) NETLIST=$(FLOW_BUILD)/$(1)/final.v SPEF=$(FLOW_BUILD)/$(1)/$(1)_slow.spef \
	  "LIBERTY_FILES=$(call flat_libs,SS) $(call VIEW_BLOCK_LIBS_$(1),slow)" MODE_SDC=$$< OUT_SDC=$$@ \
	  $(PNR) flow/views_sdc.tcl > $(FLOW_BUILD)/$(1)/logs/views_sdc_$$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/$(1)/logs/views_sdc_$$*.log; rm -f $$@; exit 1; }

# GATHERED VIEWS
$(VIEWS_BUILD)/$(1)/$(1).gds: $(FLOW_BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_BUILD)/$(1)/$(1).lef: $(FLOW_BUILD)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_BUILD)/$(1)/$(1)_%.lib: $(FLOW_BUILD)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_BUILD)/$(1)/$(1)_%.spef: $(FLOW_BUILD)/$(1)/$(1)_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# The netlist holds the level and the blocks that it instantiates, blocks first.
$(VIEWS_BUILD)/$(1)/$(1).v: $(VIEW_BLOCK_NETLISTS_$(1)) $(FLOW_BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cat $$^ > $$@

.PHONY: check-view-files-$(1)
check-view-files-$(1): $(addprefix $(VIEWS_BUILD)/$(1)/,$(call view_names,$(1)))
	$(PYTHON) scripts/check_views.py files $(VIEWS_BUILD)/$(1) $(call view_names,$(1))
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level))))

.PHONY: views
views: $(foreach level,$(VIEW_LEVELS),check-view-files-$(level))
