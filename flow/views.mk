# VIEWS FOR CHIP INTEGRATION
# Each level's views are gathered under build/views/<level>/. The partition's abstract and Liberty are the
# ones that the top's layout reads, and the top's are written the same way from its final database.
VIEWS_BUILD := $(FLOW_BUILD)/views
VIEW_LEVELS := scheduler_queue instruction_window
VIEW_CORNERS := slow fast
VIEW_RC_CORNERS := slow typical fast
VIEW_MODES := func shift
# Each speed grade gets its own constraints, which differ in the core period alone.
VIEW_GRADES := 900 850

view_names = $(1).gds $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib) $(1).v \
  $(foreach corner,$(VIEW_RC_CORNERS),$(1)_$(corner).spef) $(foreach mode,$(VIEW_MODES),$(foreach grade,$(VIEW_GRADES),$(1).$(mode)_$(grade).sdc))

# Blocks that a level reads by their own views, with their Liberty at a corner
VIEW_BLOCK_LIBS_scheduler_queue :=
VIEW_BLOCK_LIBS_instruction_window = $(FLOW_BUILD)/scheduler_queue/scheduler_queue_$(1).lib
VIEW_BLOCK_NETLISTS_scheduler_queue :=
VIEW_BLOCK_NETLISTS_instruction_window := $(FLOW_BUILD)/scheduler_queue/final.v

# THE TOP'S ABSTRACT AND LIBERTY
# top_view_rules FOLDER: the top laid out in build/FOLDER
define top_view_rules
TOP_FLOW_VIEWS_$(1) := $(FLOW_BUILD)/$(1)/instruction_window.lef \
  $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/$(1)/instruction_window_$(corner).lib)

$(FLOW_BUILD)/$(1)/views.stamp: flow-force $(FLOW_BUILD)/$(1)/final.odb \
  $(FLOW_BUILD)/$(1)/spef.done $(FLOW_BUILD)/scheduler_queue/views.done
	$$(call write_stamp,$$@,$(FLOW_BUILD)/$(1)/final.odb \
	  $$(wildcard $(FLOW_BUILD)/$(1)/instruction_window_*.spef) $(SDC_instruction_window) \
	  $(foreach corner,$(VIEW_CORNERS),$(call VIEW_BLOCK_LIBS_instruction_window,$(corner))) $(BACKEND_COMMON) \
	  flow/abstract.tcl flow/abstract_supply.tcl flow/views.tcl,$(PNR_EXE) $(PLATFORM_DIR) $(VIEW_CORNERS) $(CORE_PERIOD))

$(FLOW_BUILD)/$(1)/views.done: $(FLOW_BUILD)/$(1)/views.stamp
	$$(call run_backend_in,$(1),instruction_window,abstract,$(FLOW_BUILD)/$(1)/final.odb,flow/abstract.tcl)
	$$(call run_backend_in,$(1),instruction_window,abstract_supply,,flow/abstract_supply.tcl)
	$$(call run_backend_in,$(1),instruction_window,views_slow,$(FLOW_BUILD)/$(1)/final.odb,flow/views.tcl,slow)
	$$(call run_backend_in,$(1),instruction_window,views_fast,$(FLOW_BUILD)/$(1)/final.odb,flow/views.tcl,fast)
	@ls $$(TOP_FLOW_VIEWS_$(1)) > /dev/null
	@touch $$@

$$(TOP_FLOW_VIEWS_$(1)): $(FLOW_BUILD)/$(1)/views.done

.PHONY: views-$(1)
views-$(1): $(FLOW_BUILD)/$(1)/views.done
endef
$(eval $(call top_view_rules,instruction_window))

$(PARTITION_VIEWS): $(FLOW_BUILD)/scheduler_queue/views.done

# view_sdc FOLDER,LEVEL,MODE,GRADE: the mode's constraints as read on the final netlist at the grade's period
define view_sdc
	@mkdir -p $(@D) $(FLOW_BUILD)/$(1)/logs
	@echo "views: $(1) $(3) constraints at $(4) MHz"
	@env CORE_PERIOD=$(PERIOD_$(4)) THREADS=$(TOOL_THREADS) TOP=$(2) NETLIST=$(FLOW_BUILD)/$(1)/final.v \
	  SPEF=$(FLOW_BUILD)/$(1)/$(2)_slow.spef "LIBERTY_FILES=$(call flat_libs,SS) $(call VIEW_BLOCK_LIBS_$(2),slow)" \
	  MODE_SDC=constraints/$(2).$(3).sdc OUT_SDC=$@ \
	  $(PNR) flow/views_sdc.tcl > $(FLOW_BUILD)/$(1)/logs/views_sdc_$(3)_$(4).log 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/$(1)/logs/views_sdc_$(3)_$(4).log; rm -f $@; exit 1; }
endef

# view_rules FOLDER,LEVEL: the views of LEVEL laid out in build/FOLDER, gathered in build/views/FOLDER
define view_rules
# PARASITICS
$(FLOW_BUILD)/$(1)/spef.done: $(FLOW_BUILD)/$(1)/final.odb flow/spef.tcl flow/settings.tcl flow/settings_backend.tcl
	$$(call run_backend_in,$(1),$(2),spef,$(FLOW_BUILD)/$(1)/final.odb,flow/spef.tcl)
	@touch $$@

$(foreach corner,$(VIEW_RC_CORNERS),$(FLOW_BUILD)/$(1)/$(2)_$(corner).spef): $(FLOW_BUILD)/$(1)/spef.done

# CONSTRAINTS OF EACH MODE AND GRADE
$(VIEWS_BUILD)/$(1)/$(2).%_900.sdc: constraints/$(2).%.sdc flow/views_sdc.tcl $(FLOW_BUILD)/$(1)/final.v \
  $(FLOW_BUILD)/$(1)/$(2)_slow.spef $(call flat_libs,SS) $(call VIEW_BLOCK_LIBS_$(2),slow)
	$$(call view_sdc,$(1),$(2),$$*,900)

$(VIEWS_BUILD)/$(1)/$(2).%_850.sdc: constraints/$(2).%.sdc flow/views_sdc.tcl $(FLOW_BUILD)/$(1)/final.v \
  $(FLOW_BUILD)/$(1)/$(2)_slow.spef $(call flat_libs,SS) $(call VIEW_BLOCK_LIBS_$(2),slow)
	$$(call view_sdc,$(1),$(2),$$*,850)

# GATHERED VIEWS
$(VIEWS_BUILD)/$(1)/$(2).gds: $(FLOW_BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_BUILD)/$(1)/$(2).lef: $(FLOW_BUILD)/$(1)/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_BUILD)/$(1)/$(2)_%.lib: $(FLOW_BUILD)/$(1)/$(2)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_BUILD)/$(1)/$(2)_%.spef: $(FLOW_BUILD)/$(1)/$(2)_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# The netlist holds the level and the blocks that it instantiates, blocks first.
$(VIEWS_BUILD)/$(1)/$(2).v: $(VIEW_BLOCK_NETLISTS_$(2)) $(FLOW_BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cat $$^ > $$@

.PHONY: check-view-files-$(1)
check-view-files-$(1): $(addprefix $(VIEWS_BUILD)/$(1)/,$(call view_names,$(2)))
	$(PYTHON) scripts/check_views.py files $(VIEWS_BUILD)/$(1) $(call view_names,$(2))
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level),$(level))))

.PHONY: views
views: $(foreach level,$(VIEW_LEVELS),check-view-files-$(level))

# VIEW CHECK
# Each level's Liberty, read in place of the routed level, must time its ports as the routed level does,
# and its abstract must hold the routed layout's outline and pins.
VIEW_CHECK_BUILD := $(BUILD)/view_check
VIEW_DRIVER := BUFx2_ASAP7_75t_R
VIEW_STEM_slow := SS
VIEW_STEM_fast := FF

# view_timing_rules FOLDER,LEVEL,CORNER
define view_timing_rules
$(VIEW_CHECK_BUILD)/$(1)/$(3)/routed.tsv: flow/view_timing.tcl constraints/$(2).func.sdc $(FLOW_BUILD)/$(1)/final.v \
  $(FLOW_BUILD)/$(1)/$(2)_$(3).spef $(call flat_libs,$(VIEW_STEM_$(3))) $(call VIEW_BLOCK_LIBS_$(2),$(3))
	@mkdir -p $$(@D)
	@echo "view check: $(1) routed at $(3)"
	@env CORNER=$(3) KIND=routed THREADS=$(TOOL_THREADS) TOP=$(2) NETLISTS=$(FLOW_BUILD)/$(1)/final.v \
	  SPEF=$(FLOW_BUILD)/$(1)/$(2)_$(3).spef SDC=constraints/$(2).func.sdc DRIVER=$(VIEW_DRIVER) OUT=$$@ \
	  "LIBERTY_FILES=$(call flat_libs,$(VIEW_STEM_$(3))) $(call VIEW_BLOCK_LIBS_$(2),$(3))" \
	  $(PNR) flow/view_timing.tcl > $$(@D)/routed.log 2>&1 || { tail -n 20 $$(@D)/routed.log; rm -f $$@; exit 1; }

$(VIEW_CHECK_BUILD)/$(1)/$(3)/view.tsv: flow/view_timing.tcl constraints/$(2).func.sdc $(FLOW_BUILD)/$(1)/final.v \
  $(VIEWS_BUILD)/$(1)/$(2)_$(3).lib $(call flat_libs,$(VIEW_STEM_$(3)))
	@mkdir -p $$(@D)
	@echo "view check: $(1) view at $(3)"
	@env CORNER=$(3) KIND=view THREADS=$(TOOL_THREADS) TOP=$(2) PORTS_NETLIST=$(FLOW_BUILD)/$(1)/final.v \
	  SDC=constraints/$(2).func.sdc DRIVER=$(VIEW_DRIVER) OUT=$$@ \
	  "LIBERTY_FILES=$(call flat_libs,$(VIEW_STEM_$(3))) $(VIEWS_BUILD)/$(1)/$(2)_$(3).lib" \
	  $(PNR) flow/view_timing.tcl > $$(@D)/view.log 2>&1 || { tail -n 20 $$(@D)/view.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing_rules,$(level),$(level),$(corner)))))

# A view's error inside this bound leaves at least half of the 10 ps of hold that the routed repair keeps
# at each level, and is under 0.5% of the core period.
VIEW_TOLERANCE_PS := 5
# Ports whose differences are printed and not judged. The resets are bounded by set_max_delay
# -ignore_clock_latency, which no timing model carries, so the view times them against the clock's insertion.
VIEW_TIMING_EXEMPT_scheduler_queue :=
VIEW_TIMING_EXEMPT_instruction_window := rst_n apb_rst_n

# view_check_rules FOLDER,LEVEL
define view_check_rules
.PHONY: check-views-$(1)
check-views-$(1): $(VIEWS_BUILD)/$(1)/$(2).lef $(FLOW_BUILD)/$(1)/final.def \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_BUILD)/$(1)/$(corner)/routed.tsv $(VIEW_CHECK_BUILD)/$(1)/$(corner)/view.tsv)
	@status=0; \
	$(PYTHON) scripts/check_views.py abstract --lef $(VIEWS_BUILD)/$(1)/$(2).lef --def $(FLOW_BUILD)/$(1)/final.def \
	  --macro $(2) || status=1; \
	$(PYTHON) scripts/check_views.py timing --tolerance $(VIEW_TOLERANCE_PS) \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner)=$(VIEW_CHECK_BUILD)/$(1)/$(corner)/routed.tsv,$(VIEW_CHECK_BUILD)/$(1)/$(corner)/view.tsv) \
	  $(foreach port,$(VIEW_TIMING_EXEMPT_$(2)),--exempt $(port)) || status=1; \
	exit $$$$status
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_check_rules,$(level),$(level))))

.PHONY: check-views test-check-views
check-views: $(foreach level,$(VIEW_LEVELS),check-views-$(level))

test-check-views:
	$(PYTHON) -m pytest -q tests/test_check_views.py

# INTEGRATION TABLES
# The pin and clock tables of doc/integration.rst, from the routed top and its views.
.PHONY: integration-tables
integration-tables: $(FLOW_BUILD)/instruction_window/final.def $(VIEWS_BUILD)/scheduler_queue/scheduler_queue.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_BUILD)/instruction_window/instruction_window_$(corner).lib)
	@$(PYTHON) scripts/integration_tables.py --def $(FLOW_BUILD)/instruction_window/final.def \
	  --partition-lef $(VIEWS_BUILD)/scheduler_queue/scheduler_queue.lef \
	  --lib SS=$(VIEWS_BUILD)/instruction_window/instruction_window_slow.lib \
	  --lib FF=$(VIEWS_BUILD)/instruction_window/instruction_window_fast.lib
