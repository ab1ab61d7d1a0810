# BENCH SELF-TEST
# The bench must refuse a replay whose expected outputs differ in one bit and a replay with no stimulus. It
# runs through sim_run and expect_failure, from tools/tools.mk and tests/verification.mk.
BENCH_BUILD := $(BUILD)/bench
BENCH_CASES := tests/cases/vectors

$(BENCH_BUILD)/bench.f: $(CELL_MODELS) rtl/instruction_window.f
	@mkdir -p $(dir $@)
	@{ printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) && cat rtl/instruction_window.f && \
	  printf '%s\n' tb/window_model_pkg.sv tb/instruction_window_tb.sv; } > $@

.PHONY: test-bench
test-bench: $(BENCH_BUILD)/bench.f
	@cp $(BENCH_BUILD)/bench.f $(BENCH_BUILD)/flipped_bit.f
	$(call expect_failure,$(BENCH_BUILD)/flipped_bit,tb,+test=vectors \
	  +vectors_stim=$(BENCH_CASES)/overfull_queue.stim +vectors_expect=$(BENCH_CASES)/flipped_bit.expect,vector line 46 differs)
	@cp $(BENCH_BUILD)/bench.f $(BENCH_BUILD)/no_stimulus.f
	$(call expect_failure,$(BENCH_BUILD)/no_stimulus,tb,+test=vectors +vectors_stim=$(BENCH_CASES)/absent.stim,is missing or empty)

# BENCH RUNS IN THE SIMULATOR
# The runs of designs/instruction_window.json whose plusargs match BENCH_PATTERN, in four states, from the file
# list BENCH_LIST. A run passes when the simulator exits 0 and the run's last line is BENCH PASS.
BENCH_LIST ?= $(BENCH_BUILD)/bench.f
BENCH_PATTERN ?= .
BENCH_RUN_LOGS := $(BENCH_BUILD)/runs

# bench_runs FILE_LIST,DESIGN,LOG_DIR,PATTERN: the runs of DESIGN's bench whose plusargs match PATTERN
define bench_runs
	@mkdir -p $(3)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(2)"))["bench"]["plusargs"]))' \
	  | grep -E -- '$(4)' > $(3)/runs.txt || { echo "bench: no run of $(2) matches '$(4)'"; exit 1; }
	@failed=0; while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  status=0; $(call sim_run,$(1),tb,$$args) > $(3)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(3)/$$name.log)" = "BENCH PASS" ]; then \
	    echo "bench: PASS $$name"; \
	  else \
	    echo "bench: FAIL $$name (exit $$status), $(3)/$$name.log"; failed=1; \
	  fi; \
	done < $(3)/runs.txt; exit $$failed
endef

.PHONY: bench-sim
bench-sim: $(BENCH_LIST)
	$(call bench_runs,$(BENCH_LIST),designs/instruction_window.json,$(BENCH_RUN_LOGS),$(BENCH_PATTERN))

# BENCH ON THE READ DATA OF RELEASE 1.0
# The first fault patch of the top's sign-off configuration puts back the read data of release 1.0, which a core
# reset cleared, into a copy of rtl/, on which core_reset must end with the line BENCH_RELEASE_1_0_FAILURE.
BENCH_RELEASE_1_0 := $(BENCH_BUILD)/release_1.0
BENCH_RELEASE_1_0_PATCH := tests/cases/core_reset/read_data_reset.patch
BENCH_RELEASE_1_0_FAILURE := ^BENCH FAIL cycle [0-9]+: [A-Z_]+ read with a core reset [0-9.]+ ns after its setup phase: OKAY with 00000000,

.PHONY: test-bench-release-1.0
test-bench-release-1.0: $(CELL_MODELS) rtl/instruction_window.f
	@rm -rf $(BENCH_RELEASE_1_0)
	@mkdir -p $(BENCH_RELEASE_1_0)
	@cp -r rtl $(BENCH_RELEASE_1_0)/
	@patch --quiet -p1 -d $(BENCH_RELEASE_1_0) < $(BENCH_RELEASE_1_0_PATCH)
	@{ printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) && sed 's|^rtl/|$(BENCH_RELEASE_1_0)/rtl/|' rtl/instruction_window.f && \
	  printf '%s\n' tb/window_model_pkg.sv tb/instruction_window_tb.sv; } > $(BENCH_RELEASE_1_0)/bench.f
	$(call expect_failure,$(BENCH_RELEASE_1_0)/bench,tb,+test=core_reset,$(BENCH_RELEASE_1_0_FAILURE))
	@grep -m 1 -E '$(BENCH_RELEASE_1_0_FAILURE)' $(BENCH_RELEASE_1_0)/bench.log
