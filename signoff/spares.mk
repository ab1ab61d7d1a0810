# SPARE CELLS
# The spare check judges the final layout of each level. The cell report adds the sign-off run's power to the
# layout's cells, with and without the spares, since the run's cell limit counts the synthesized netlist only.
# The power is that of the grade's run.
SPARE_OPTIONS_scheduler_queue :=
# The top's east margin stays open for the placer, as in release 1.x, but holds no cluster.
SPARE_OPTIONS_instruction_window := --channel-clusters --apb-prefix u_apb --exempt 385.776,8.64,388.692,131.76
SPARE_BLOCKS_scheduler_queue :=
SPARE_BLOCKS_instruction_window := --block $(PARTITION)=$(SIGNOFF_RUNS)/$(PARTITION_FOLDER)

# spare_rules LEVEL
define spare_rules
.PHONY: check-spares-$(1) check-cells-placed-$(1)
check-spares-$(1):
	$(CHECK_PYTHON) scripts/check_spares.py --level $(1) --def $$(FINAL_DEF_$(1)) $(SPARE_OPTIONS_$(1)) \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS_$(1)),--lef $(lef))

check-cells-placed-$(1):
	$(CHECK_PYTHON) scripts/check_placed_cells.py --level $(1) --def $$(FINAL_DEF_$(1)) --run $(SIGNOFF_RUNS)/$(1)$(GRADE_SUFFIX_$(GRADE)) \
	  $(SPARE_BLOCKS_$(1)) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS_$(1)),--lef $(lef))

.PHONY: spare-picture-$(1)
spare-picture-$(1):
	$(CHECK_PYTHON) scripts/spare_picture.py --def $$(FINAL_DEF_$(1)) -o $(BUILD)/$(1)/spares.png \
	  $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS_$(1)),--lef $(lef))
endef
$(foreach level,$(PARTITION) $(TOP_LEVEL),$(eval $(call spare_rules,$(level))))
