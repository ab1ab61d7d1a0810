#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# step NAME COMMAND...: runs one check with its own log and records the verdict
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "ci: PASS $name ($((SECONDS - start)) s)"
        echo pass > "$log_dir/$name.verdict"
    else
        echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
        echo fail > "$log_dir/$name.verdict"
    fi
}

# signoff_only CONFIG OUT OPTIONS...: a partial run exits non-zero on any failed check
signoff_only() {
    local config=$1 out=$2
    shift 2
    signoff run "$config" -j 4 --out "$out" "$@" || return 1
}

# SCRIPT TESTS
step script_tests make test-scripts
step python_tests python3 -m pytest -q tests
step reset_x make test-reset-x
step bench_self_test make test-bench
step bench_sim make bench-sim

# BENCH AND LAYOUT IN PARALLEL
# The bench runs compile the whole design each, so they run beside the flow.
step bench_instruction_window signoff_only signoff/instruction_window.toml build/ci/signoff/instruction_window \
    --only lock,design,bench,coverage,mutants &
step bench_scheduler_queue signoff_only signoff/scheduler_queue.toml build/ci/signoff/scheduler_queue \
    --only lock,design,bench,coverage,mutants &
step bench_release_1_0 make test-bench-release-1.0 &

# LAYOUT OF THE PARTITION TO GLOBAL PLACEMENT
step place make place-scheduler_queue synth-instruction_window
step check_cells make check-cells-scheduler_queue check-cells-instruction_window
step check_placed make check-placed-scheduler_queue test-check-placed test-route-checks
step check_floorplan make check-floorplan-scheduler_queue
step scan_shift make scan-shift-scheduler_queue test-scan-shift test-scan-reserved
step equivalence make equivalence-placed-scheduler_queue
# Every configuration's early run: both grades of the partition on its placed layout, and of the top on its
# synthesized netlist
for config in scheduler_queue_900 scheduler_queue; do
    step "early_$config" signoff_only "signoff/$config.toml" "build/ci/signoff/$config.early" \
        --early build/scheduler_queue/place.def
done
for config in instruction_window_900 instruction_window; do
    step "early_$config" signoff_only "signoff/$config.toml" "build/ci/signoff/$config.early" \
        --early build/instruction_window/synth/synth.v
done
wait

# VERDICT
for verdict in "$log_dir"/*.verdict; do
    if [ "$(cat "$verdict")" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$(basename "$verdict" .verdict)")
    fi
done
[ ${#failures[@]} -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
