#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import OrderedDict

PARTITION = re.compile(r"^(u_queue\d)/")
READY = "*u_entry.ready*"
MEMORY = "*u_*ram*"


class TableError(Exception):
    pass


def read_paths(path):
    paths = []
    header = {}
    done = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] in ("period", "worst"):
                header[words[0]] = float(words[1])
            elif words[0] == "path":
                paths.append({"slack": float(words[2]), "start": words[3], "end": words[4],
                              "start_clock": words[5], "end_clock": words[6], "points": []})
            elif words[0] == "point" and paths:
                paths[-1]["points"].append((words[1], words[2], words[3], float(words[4])))
            elif words[0] == "done":
                done = int(words[1])
            else:
                raise TableError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if done is None or done != len(paths):
        raise TableError(f"{path}: the table does not end with its path count")
    if "period" not in header or "worst" not in header:
        raise TableError(f"{path}: no period or worst slack")
    return header, paths


def port_prefix(name):
    return "``" + re.match(r"[a-z]+_?", name).group(0) + "``"


def partition_class(path):
    start, end = path["start"], path["end"]
    start_port = "/" not in start
    end_port = "/" not in end
    if start_port and start.startswith("wake_"):
        return "wake input"
    if start_port and start.startswith("rst_n"):
        return "reset"
    if end_port and end.startswith("bcast_"):
        return "bcast output"
    if start_port:
        return f"port {port_prefix(start)} in"
    if end_port:
        return f"port {port_prefix(end)} out"
    if any(fnmatch.fnmatch(name, MEMORY) for name in (start, end)):
        return "memory"
    if fnmatch.fnmatch(end, READY):
        return "local loop"
    return "internal"


def top_class(path):
    start, end = path["start"], path["end"]
    if "apb_clk" in (path["start_clock"], path["end_clock"]) or start.startswith("apb_"):
        return "APB"
    if start in ("rst_n", "apb_rst_n"):
        return "reset"
    if PARTITION.match(start) and "/bcast_" in start and PARTITION.match(end) and "/wake_" in end:
        return "spine loop"
    if "/" not in start:
        return f"port {port_prefix(start)} in"
    if "/" not in end:
        return f"port {port_prefix(end)} out"
    if PARTITION.match(end):
        return f"partition pin {port_prefix(end.split('/', 1)[1])} in"
    if PARTITION.match(start):
        return f"partition pin {port_prefix(start.split('/', 1)[1])} out"
    return "internal"


def flat_class(path):
    start, end = path["start"], path["end"]
    if "apb_clk" in (path["start_clock"], path["end_clock"]) or start.startswith("apb_"):
        return "APB"
    if start in ("rst_n", "apb_rst_n"):
        return "reset"
    if "/" not in start:
        return f"port {port_prefix(start)} in"
    if "/" not in end:
        return f"port {port_prefix(end)} out"
    if any(fnmatch.fnmatch(name, MEMORY) for name in (start, end)):
        return "memory"
    start_level = PARTITION.match(start)
    end_level = PARTITION.match(end)
    through_top = any(not PARTITION.match(point[0]) for point in path["points"] if "/" in point[0])
    if start_level and end_level and fnmatch.fnmatch(end, READY):
        return "spine loop" if through_top else "local loop"
    if end_level and fnmatch.fnmatch(end, READY):
        return "top to ready"
    if start_level and end_level:
        return "partition internal" if not through_top else "partition to partition"
    if start_level or end_level:
        return "across the boundary"
    return "top internal"


CLASSIFIERS = {"partition": partition_class, "top": top_class, "flat": flat_class}


def stages(path):
    # Each cell is one stage: the wire delay up to its input pin and the cell delay on to its output.
    rows = []
    previous = None
    pending = None
    for name, kind, cell, time in path["points"]:
        if previous is None:
            rows.append((name, cell or "port", 0.0, 0.0, time))
        elif kind == "in":
            pending = (name, cell, time - previous, time)
        elif kind == "out":
            wire, input_time = (pending[2], pending[3]) if pending else (0.0, previous)
            rows.append((name, cell, time - input_time, wire, time))
            pending = None
        else:
            rows.append((name, "port", 0.0, time - previous, time))
        previous = time
    if pending:
        rows.append((pending[0], pending[1], 0.0, pending[2], pending[3]))
    return rows


def rst_table(header, body):
    widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Counts the failing setup endpoints of a timing table by class, and prints the worst paths "
                    "of each class stage by stage, with cell and wire delay apart.",
        epilog="Exit 0 when the table was read, 2 when it could not be.")
    parser.add_argument("table", help="paths.tsv from flow/timing_paths.tcl")
    parser.add_argument("--level", choices=sorted(CLASSIFIERS), required=True)
    parser.add_argument("--worst", type=int, default=10, help="paths shown of each class")
    parser.add_argument("--stages", type=int, default=1, help="paths of each class shown stage by stage")
    args = parser.parse_args(argv)

    try:
        header, paths = read_paths(args.table)
    except (OSError, ValueError, TableError) as error:
        print(f"timing_classes: {error}")
        return 2

    classify = CLASSIFIERS[args.level]
    classes = OrderedDict()
    for path in sorted(paths, key=lambda item: item["slack"]):
        classes.setdefault(classify(path), []).append(path)

    print(f".. Generated by scripts/timing_classes.py from {args.table}.\n")
    print(f"Period {header['period']:.0f} ps, worst setup slack {header['worst']:.1f} ps, "
          f"{len(paths)} endpoints read.\n")
    body = []
    for name, members in classes.items():
        failing = [path for path in members if path["slack"] < 0]
        # Distinct cells on the worst path of each failing endpoint: the least that a swap of threshold
        # voltage on this class would take
        cells = {pin.rsplit("/", 1)[0] for path in failing for pin, kind, _, _ in path["points"] if kind == "out"}
        body.append((name, len(failing), f"{sum(path['slack'] for path in failing):.1f}", f"{members[0]['slack']:.1f}",
                     len(cells)))
    print(rst_table(("Class", "Failing endpoints", "TNS (ps)", "Worst (ps)", "Cells on failing paths"), body))

    for name, members in classes.items():
        print(f"\n{name}\n{'~' * len(name)}\n")
        rows = []
        for path in members[:args.worst]:
            cells = sum(1 for point in path["points"] if point[1] == "out")
            cell_delay = sum(row[2] for row in stages(path))
            wire_delay = sum(row[3] for row in stages(path))
            rows.append((f"{path['slack']:.1f}", f"``{path['start']}``", f"``{path['end']}``", cells, f"{cell_delay:.0f}",
                         f"{wire_delay:.0f}"))
        print(rst_table(("Slack", "Start", "End", "Cells", "Cell (ps)", "Wire (ps)"), rows))
        for path in members[:args.stages]:
            print(f"\n``{path['start']}`` to ``{path['end']}``:\n")
            body = [(f"``{pin}``", cell, f"{cell_delay:.1f}", f"{wire_delay:.1f}", f"{time:.1f}")
                    for pin, cell, cell_delay, wire_delay, time in stages(path)]
            print(rst_table(("Pin", "Cell", "Cell (ps)", "Wire (ps)", "Arrival (ps)"), body))
    return 0


if __name__ == "__main__":
    sys.exit(main())
