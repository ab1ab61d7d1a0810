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
