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

# listed_miss KEY PROBLEM COMMAND...: a check that stands in signoff/pending under KEY may fail, but only on
# its listed problem. Every other problem fails the step, and so does a pass while KEY is still listed.
listed_miss() {
    local key=$1 problem=$2
    shift 2
    local output status=0 listed=0 problems others
    output=$("$@" 2>&1) || status=$?
    printf '%s\n' "$output"
    grep -q "^$key " signoff/pending && listed=1
    if [ "$status" -eq 0 ]; then
        if [ "$listed" -eq 1 ]; then
            echo "listed miss $key: the check now passes, so take it out of signoff/pending"
            return 1
        fi
        return 0
    fi
    if [ "$listed" -eq 0 ]; then
        return 1
    fi
    problems=$(printf '%s\n' "$output" | grep -E '^[a-z_]+: ' | grep -v -E '^[a-z_]+: (PASS|FAIL) ' | grep -v '^make')
    others=$(printf '%s\n' "$problems" | grep -v -E "$problem")
    if [ -z "$problems" ] || [ -n "$others" ]; then
        echo "listed miss $key: the check fails on more than its listed problem"
        return 1
    fi
    echo "listed miss $key: fails as listed in signoff/pending"
}

# SCRIPT TESTS
step script_tests make test-scripts
step python_tests python3 -m pytest -q tests
step reset_x make test-reset-x
step bench_self_test make test-bench
step bench_sim make bench-sim

# BENCH AND LAYOUT IN PARALLEL
# The two bench runs compile the whole design each, so they run beside the flow.
step bench_instruction_window signoff_only signoff/instruction_window.toml build/ci/signoff/instruction_window \
    --only lock,design,bench,coverage,mutants &
step bench_scheduler_queue signoff_only signoff/scheduler_queue.toml build/ci/signoff/scheduler_queue \
    --only lock,design,bench,coverage,mutants &

# LAYOUT OF THE PARTITION TO GLOBAL PLACEMENT
step place make place-scheduler_queue synth-instruction_window
step check_cells make check-cells-scheduler_queue check-cells-instruction_window
step check_placed make check-placed-scheduler_queue test-check-placed test-route-checks
step check_floorplan listed_miss scheduler_queue_placed_utilization '^check_floorplan: utilization: ' \
    make check-floorplan-scheduler_queue
step scan_shift make scan-shift-scheduler_queue test-scan-shift test-scan-reserved
step equivalence make equivalence-placed-scheduler_queue
step early_scheduler_queue signoff_only signoff/scheduler_queue.toml build/ci/signoff/scheduler_queue.early \
    --early build/scheduler_queue/place.def
step early_instruction_window signoff_only signoff/instruction_window.toml build/ci/signoff/instruction_window.early \
    --early build/instruction_window/synth/synth.v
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
