import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from chain_table import TableError, read_chains


def read_case(path):
    edits = []
    with open(path) as case:
        for number, line in enumerate(case, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 3 or fields[0] not in ("cut", "bypass") or not fields[1].isdigit() or not fields[2].isdigit():
                raise TableError(f"{path}:{number}: cannot read '{text}'")
            edits.append((fields[0], int(fields[1]), int(fields[2])))
    if not edits:
        raise TableError(f"{path}: no edit")
    return edits


def instance_span(lines, name):
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(")
    for first, line in enumerate(lines):
        if pattern.match(line):
            for last in range(first, len(lines)):
                if lines[last].rstrip().endswith(");"):
                    return first, last
    raise TableError(f"instance {name} not found")


def scan_input(lines, name):
    first, last = instance_span(lines, name)
    for number in range(first, last + 1):
        match = re.search(r"\.SI\(([^()]*)\)", lines[number])
        if match:
            return number, match
    raise TableError(f"instance {name} has no SI connection")


def main():
    parser = argparse.ArgumentParser(description="copy of a stitched netlist with chains broken as a case says")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        edits = read_case(args.case)
        with open(args.netlist) as netlist:
            lines = netlist.readlines()
        for kind, index, position in edits:
            if index not in chains or not 1 < position <= chains[index]["length"]:
                raise TableError(f"{args.case}: chain {index} has no flop {position} after its first")
            flop = chains[index]["flops"][position - 1]
            number, match = scan_input(lines, flop)
            if kind == "cut":
                net = "1'b0"
            else:
                net = scan_input(lines, chains[index]["flops"][position - 2])[1].group(1)
            lines[number] = lines[number][:match.start(1)] + net + lines[number][match.end(1):]
            print(f"break_chain: {kind} chain {index} at flop {position}, {flop} scan input now {net}")
    except (TableError, OSError) as error:
        print(f"break_chain: {error}", file=sys.stderr)
        return 2

    with open(args.out, "w") as netlist:
        netlist.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
