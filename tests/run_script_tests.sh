#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# The synthesis and equivalence commands come from tools/tools.mk through make test-scripts.
: "${SYNTH:?run through make test-scripts}" "${EQUIVALENCE:?run through make test-scripts}"

work=build/test-scripts
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# expect NAME CODE COMMAND..: the command must exit with CODE
expect() {
    local name=$1 code=$2
    shift 2
    "$@" > "$work/$name.log" 2>&1
    local status=$?
    if [ "$status" -eq "$code" ]; then
        passed=$((passed + 1))
        echo "ok      $name (exit $status)"
    else
        failed=$((failed + 1))
        echo "FAILED  $name: exit $status, expected $code"
        sed 's/^/    /' "$work/$name.log"
    fi
}

# judge_cells EXPECTED APPROVED REMOVED: each listed cell has the stated fate
judge_cells() {
    awk 'FILENAME == ARGV[1] && !/^#/ { fate[$1] = "approved" }
         FILENAME == ARGV[2] && !/^#/ { fate[$1] = $2 }
         FILENAME == ARGV[3] && !/^#/ && NF {
             if (fate[$1] != $2) { print $1 ": " fate[$1] ", expected " $2; bad = 1 }
             seen++
         }
         END { if (!seen) { print "no expectation read"; exit 2 } exit bad }' "$2" "$3" "$1"
}

# CELL SET
expect cellset_generate 0 python3 scripts/cellset.py --out "$work/cellset"
expect cellset_matches_committed 0 python3 scripts/cellset.py --check --out cellset
expect cellset_stale_copy 1 python3 scripts/cellset.py --check --out tests/cases/cellset_stale
expect cellset_kit_without_liberty 2 \
    python3 scripts/cellset.py --kit tests/cases/kit_without_liberty --out "$work/no_kit"
expect cellset_rules 0 judge_cells tests/cases/cellset_expected.txt \
    "$work/cellset/approved.txt" "$work/cellset/removed.txt"
expect cellset_rules_wrong 1 judge_cells tests/cases/cellset_expected_wrong.txt \
    "$work/cellset/approved.txt" "$work/cellset/removed.txt"

# NETLIST CHECK
allow=(--allow fakeregfile_32x46 --allow fakeregfile_128x64 --allow scheduler_queue)
expect netlist_good 0 python3 scripts/check_cells.py tests/cases/netlist_good.v "${allow[@]}"
expect netlist_final_style 0 python3 scripts/check_cells.py tests/cases/netlist_final_style.v "${allow[@]}"
expect netlist_top_partitions 0 python3 scripts/check_cells.py tests/cases/netlist_top_partitions.v "${allow[@]}"
expect netlist_partitions_not_allowed 1 python3 scripts/check_cells.py tests/cases/netlist_top_partitions.v
expect netlist_removed_cell 1 python3 scripts/check_cells.py tests/cases/netlist_removed_cell.v "${allow[@]}"
expect netlist_slvt_flop 1 python3 scripts/check_cells.py tests/cases/netlist_slvt_flop.v "${allow[@]}"
expect netlist_slvt_heavy 1 python3 scripts/check_cells.py tests/cases/netlist_slvt_heavy.v "${allow[@]}"
expect netlist_generic_cell 1 python3 scripts/check_cells.py tests/cases/netlist_generic_cell.v "${allow[@]}"
expect netlist_unreadable 2 python3 scripts/check_cells.py tests/cases/netlist_unreadable.v "${allow[@]}"
expect netlist_missing 2 python3 scripts/check_cells.py tests/cases/netlist_missing.v "${allow[@]}"
expect netlist_missing_list 2 python3 scripts/check_cells.py tests/cases/netlist_good.v \
    --approved "$work/no_such_list.txt" "${allow[@]}"

# EQUIVALENCE JOB
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
libs=()
for group in AO INVBUF OA SIMPLE SEQ; do
    libs+=(--lib "$(ls "$kit"/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*)")
done
expect equivalence_synthesis 0 $SYNTH top=eq_case file_list=tests/cases/eq_case.f \
    sdc=tests/cases/eq_case.sdc dont_use=cellset/dont_use.txt kit="$kit" out="$work/equivalence_case" flavours=RVT
eq_job=(--top eq_case --synth-dir "$work/equivalence_case" --files tests/cases/eq_case.f --clock clk
        --constant scan_en=0 --skip-output scan_out --budget 300 "${libs[@]}")
expect equivalence_synthesized 0 $EQUIVALENCE --netlist "$work/equivalence_case/synth.v" --work "$work/equivalence_good" "${eq_job[@]}"
expect equivalence_wrong_netlist 1 $EQUIVALENCE --netlist tests/cases/eq_case_wrong.v --work "$work/equivalence_wrong" "${eq_job[@]}"
expect equivalence_missing_synthesis 2 $EQUIVALENCE --netlist "$work/equivalence_case/synth.v" \
    --work "$work/equivalence_none" "${eq_job[@]}" --synth-dir "$work/no_synthesis"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
