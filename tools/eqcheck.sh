#!/usr/bin/env bash
set -euo pipefail

usage() {
    echo "usage: tools/eqcheck.sh --top T --netlist N --synth-dir DIR --files LIST --work DIR --lib L.." >&2
    echo "       [--blackbox M..] [--clock C..] [--constant NAME=0|1..] [--skip-output P..]" >&2
    echo "       [--budget SECONDS] [--threads N]" >&2
    exit 2
}

top= netlist= hints= file_list= work= budget=1800 threads=4
libs=() blackboxes=() clocks=() constants=() removed=()
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case $1 in
        --top) top=$2 ;;
        --netlist) netlist=$2 ;;
        --synth-dir) hints=$2/hints ;;
        --files) file_list=$2 ;;
        --work) work=$2 ;;
        --lib) libs+=("$2") ;;
        --blackbox) blackboxes+=("$2") ;;
        --clock) clocks+=("$2") ;;
        --constant) constants+=("$2") ;;
        --skip-output) removed+=("$2") ;;
        --budget) budget=$2 ;;
        --threads) threads=$2 ;;
        *) usage ;;
    esac
    shift 2
done
[ -n "$top" ] && [ -n "$netlist" ] && [ -n "$hints" ] && [ -n "$file_list" ] && [ -n "$work" ] || usage
[ ${#libs[@]} -gt 0 ] && [ ${#clocks[@]} -gt 0 ] || usage
for input in "$netlist" "$file_list" "${libs[@]}"; do
    [ -f "$input" ] || { echo "eqcheck.sh: missing $input" >&2; exit 2; }
done
[ -d "$hints" ] || { echo "eqcheck.sh: missing $hints" >&2; exit 2; }

# INPUTS
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with copies of all inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/lib"
lib_names=()
for lib in "${libs[@]}"; do
    name=$(basename "$lib" .gz)
    case $lib in
        *.gz) gzip -dc "$lib" > "$work/in/lib/$name" ;;
        *) cp "$lib" "$work/in/lib/$name" ;;
    esac
    lib_names+=("in/lib/$name")
done
cp -r "$hints" "$work/in/hints"

sources=()
while read -r line; do
    case $line in ''|'#'*|'//'*) continue ;; esac
    sources+=("$line")
done < "$file_list"

# REFERENCE
reference_options=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/ref.findings" --threads "$threads")
for lib in "${lib_names[@]}"; do reference_options+=(--lib "$work/$lib"); done
for box in "${blackboxes[@]}"; do reference_options+=(--blackbox "$box"); done
for port in "${removed[@]}"; do reference_options+=(--remove-port "$port"); done
gatesyn ref "${reference_options[@]}" "${sources[@]}" > "$work/reference.log" 2>&1 \
    || { tail -n 20 "$work/reference.log"; exit 2; }

# A removed output becomes an inner wire of the netlist's copy, so both sides have the same ports.
cp "$netlist" "$work/in/net.v"
for port in "${removed[@]}"; do
    python3 - "$work/in/net.v" "$top" "$port" <<'EOF'
import re
import sys

path, top, port = sys.argv[1:]
text = open(path).read()
header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"eqcheck.sh: no module {top} in {path}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"eqcheck.sh: {top} has no port {port}")
names.remove(port)
start, end = header.span(1)
text = text[:start] + ", ".join(names) + text[end:]
declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
if count != 1:
    sys.exit(f"eqcheck.sh: no output declaration of {port}")
open(path, "w").write(text)
EOF
done

# JOB
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi
quoted() {
    local items=() item
    for item in "$@"; do items+=("'$item'"); done
    local IFS=,
    echo "${items[*]}"
}
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(quoted "${lib_names[@]}")]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(quoted "${clocks[@]}")]"
    # With several clocks the pulse guard has to be off; glitches and crossings are then unchecked.
    if [ ${#clocks[@]} -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ ${#constants[@]} -gt 0 ]; then
        pairs=
        for constant in "${constants[@]}"; do pairs+="${pairs:+, }${constant%%=*}: ${constant#*=}"; done
        echo "constants: {$pairs}"
    fi
    echo "hints: ['in/hints']"
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# CHECK
# Only exit 0 is a proof; 2 (no answer) can hide a real difference.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ $status -ne 0 ]; then
    echo "eqcheck.sh: $top is not proved equal to its RTL (exit $status), see $work/eqcheck.log" >&2
    exit 1
fi
echo "eqcheck.sh: $top proved equal to its RTL"
