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
# Nets near a spare buffer in the band or a channel, with a single load and slack for the buffer's delay.
# Edit lists pick from this report, so that they follow the layout they start from.
METAL_REACH ?= 8
METAL_SETUP_NEED ?= 150
METAL_HOLD_NEED ?= 20
METAL_CANDIDATES := $(METAL_BUILD)/reports/metal_candidates.rpt

$(METAL_CANDIDATES): private export METAL_REACH := $(METAL_REACH)
$(METAL_CANDIDATES): private export METAL_SETUP_NEED := $(METAL_SETUP_NEED)
$(METAL_CANDIDATES): private export METAL_HOLD_NEED := $(METAL_HOLD_NEED)
$(METAL_CANDIDATES): $(METAL_START) eco/metal_candidates.tcl
	$(call run_backend_in,$(METAL_FOLDER),$(METAL_LEVEL),candidates,$(METAL_START),eco/metal_candidates.tcl)

.PHONY: metal-candidates
metal-candidates: $(METAL_CANDIDATES)
	@head -n 12 $(METAL_CANDIDATES)

# EDIT STAGE
$(METAL_BUILD)/edit.stamp: flow-force $(METAL_START) $(METAL_CANDIDATES)
	$(call write_stamp,$@,$(METAL_START) $(METAL_CANDIDATES) $(METAL_EDITS) eco/metal_eco.tcl $(METAL_INPUTS),$(PNR_EXE) $(PLATFORM_DIR) $(CORE_PERIOD))

$(METAL_BUILD)/edit.odb: private export METAL_EDITS_FILE := $(abspath $(METAL_EDITS))
$(METAL_BUILD)/edit.odb: private export METAL_CANDIDATES := $(abspath $(METAL_CANDIDATES))
$(METAL_BUILD)/edit.odb: $(METAL_BUILD)/edit.stamp
	$(call run_backend_in,$(METAL_FOLDER),$(METAL_LEVEL),edit,$(METAL_START),eco/metal_eco.tcl)

# FINAL FILES
$(METAL_BUILD)/final.stamp: flow-force $(METAL_BUILD)/edit.odb
	$(call write_stamp,$@,$(METAL_BUILD)/edit.odb $(METAL_INPUTS) flow/final.tcl \
	  $(wildcard flow/$(METAL_LEVEL)/backend/final.tcl flow/$(METAL_LEVEL)/backend/clocks.tcl),$(PNR_EXE) $(PLATFORM_DIR) $(CORE_PERIOD))

$(METAL_BUILD)/final.odb: $(METAL_BUILD)/final.stamp
	$(call run_backend_in,$(METAL_FOLDER),$(METAL_LEVEL),final,$(METAL_BUILD)/edit.odb,flow/final.tcl)

$(METAL_BUILD)/final.def $(METAL_BUILD)/final.v: $(METAL_BUILD)/final.odb

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.odb scripts/merge_gds.py \
  $(if $(GDS_BLOCKS_$(METAL_LEVEL)),flow/$(METAL_LEVEL)/merge_blocks.py $(GDS_BLOCKS_$(METAL_LEVEL)))
	@echo "layout: $(METAL_FOLDER) gds"
	@$(GDS_PYTHON) scripts/merge_gds.py --def $(METAL_BUILD)/final.def --top $(METAL_LEVEL) --tech $(GDS_TECH) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(abspath $(MACRO_LEFS_$(METAL_LEVEL))),--lef $(lef)) \
	  $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --allow-empty '$(or $(GDS_ALLOW_EMPTY_$(METAL_LEVEL)),$(GDS_ALLOW_EMPTY))' -o $(METAL_BUILD)/final.partial.gds \
	  > $(METAL_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(METAL_BUILD)/logs/gds.log; exit 1; }
	$(if $(GDS_BLOCKS_$(METAL_LEVEL)),@$(GDS_PYTHON) flow/$(METAL_LEVEL)/merge_blocks.py \
	  --gds $(METAL_BUILD)/final.partial.gds $(foreach gds,$(GDS_BLOCKS_$(METAL_LEVEL)),--block $(gds)) \
	  -o $(METAL_BUILD)/final.partial.gds >> $(METAL_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(METAL_BUILD)/logs/gds.log; exit 1; })
	@mv $(METAL_BUILD)/final.partial.gds $@

.PHONY: metal-edit metal-final
metal-edit: $(METAL_BUILD)/edit.odb
metal-final: $(METAL_BUILD)/final.gds

# PICTURE OF THE EDITED AREA
.PHONY: metal-picture
metal-picture: $(METAL_BUILD)/final.odb
	@env QT_QPA_PLATFORM=offscreen DEF=$(METAL_BUILD)/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(MACRO_LEFS_$(METAL_LEVEL))" TOUCHED_NETS=$(METAL_BUILD)/reports/metal_touched_nets.txt \
	  IMAGE=$(abspath $(METAL_BUILD)/metal_area.png) \
	  openroad -gui -no_init -no_splash -exit eco/metal_picture.tcl > $(METAL_BUILD)/logs/metal_picture.log 2>&1 \
	  || { tail -n 20 $(METAL_BUILD)/logs/metal_picture.log; exit 1; }
	@echo "metal-picture: $(METAL_BUILD)/metal_area.png"

# GUARD TEST
# Each bad edit list adds, moves or resizes a cell, and the stage must stop on it with its own message.
METAL_GUARD_MESSAGE := (instance differs|instances differ) from the start
METAL_GUARD_BUILD := $(METAL_FOLDER)_guard

.PHONY: test-metal-eco-guard metal-guard-case
test-metal-eco-guard: $(METAL_START) $(METAL_CANDIDATES)
	@for edits in tests/cases/metal_eco/*_edits.tcl; do \
	  name=$$(basename $$edits .tcl); \
	  out=$(FLOW_BUILD)/$(METAL_GUARD_BUILD)/$$name.out; \
	  mkdir -p $(FLOW_BUILD)/$(METAL_GUARD_BUILD); \
	  if $(MAKE) --no-print-directory metal-guard-case METAL_GUARD_EDITS=$$edits > $$out 2>&1; then \
	    echo "metal eco guard: $$name passed the stage"; exit 1; \
	  elif ! grep -qE 'metal_eco: .*$(METAL_GUARD_MESSAGE)' $(FLOW_BUILD)/$(METAL_GUARD_BUILD)/logs/edit.log; then \
	    echo "metal eco guard: $$name failed without '$(METAL_GUARD_MESSAGE)'"; tail -n 5 $$out; exit 1; \
	  else echo "metal eco guard: $$name stops the stage: $$(grep -m 1 -E 'metal_eco: .*$(METAL_GUARD_MESSAGE)' \
	    $(FLOW_BUILD)/$(METAL_GUARD_BUILD)/logs/edit.log)"; fi; \
	done

metal-guard-case: private export METAL_EDITS_FILE := $(abspath $(METAL_GUARD_EDITS))
metal-guard-case: private export METAL_CANDIDATES := $(abspath $(METAL_CANDIDATES))
metal-guard-case:
	@rm -f $(FLOW_BUILD)/$(METAL_GUARD_BUILD)/logs/edit.log
	$(call run_backend_in,$(METAL_GUARD_BUILD),$(METAL_LEVEL),edit,$(METAL_START),eco/metal_eco.tcl)

# WHOLE SIGN-OFF OF THE REHEARSAL
.PHONY: signoff-metal
signoff-metal: $(METAL_BUILD)/final.gds
	$(call signoff_whole,$(METAL_FOLDER))
