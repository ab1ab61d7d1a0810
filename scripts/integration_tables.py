#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_views import ViewError, read_def_pins

# Fields of one execution port, dispatch slot, retirement slot and load-return port, with their widths
UNIT_FIELDS = {
    "port": [("issue_valid", 1), ("issue_payload", 92), ("issue_src_tag", 24), ("issue_dst_tag", 8),
             ("issue_dst_valid", 1), ("issue_rob_index", 7), ("cmpl_valid", 1), ("cmpl_rob_index", 7),
             ("cmpl_exception", 1), ("cmpl_record", 64)],
    "disp_ slot": [("disp_valid", 1), ("disp_queue", 3), ("disp_src_tag", 24), ("disp_src_valid", 3),
                   ("disp_dst_tag", 8), ("disp_dst_valid", 1), ("disp_prev_tag", 8), ("disp_latency", 2),
                   ("disp_payload", 92)],
    "retire_ slot": [("retire_valid", 1), ("retire_tag", 8)],
    "ldret_ port": [("ldret_valid", 1), ("ldret_tag", 8)],
}
PARTITION_SCAN_CHAINS = 8
PARTITIONS = 6


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_of(name):
    base, bit = split_name(name)
    for unit, fields in UNIT_FIELDS.items():
        for field, width in fields:
            if base == field:
                return (unit, (bit or 0) // width)
    if base.startswith("credit_"):
        return ("credit_", None)
    if base in ("scan_in", "scan_out") and bit < PARTITIONS * PARTITION_SCAN_CHAINS:
        return ("scan", bit // PARTITION_SCAN_CHAINS)
    return ("centre", None)


def read_partitions(def_path, master):
    text = Path(def_path).read_text()
    found = re.findall(r"-\s+(\S+)\s+" + re.escape(master) + r"\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not found:
        raise ViewError(f"{def_path}: no instance of {master}")
    return {name: int(x) for name, x, _ in found}


def read_lef_width(lef_path, master):
    match = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([0-9.]+)\s+BY", Path(lef_path).read_text(), re.S)
    if not match:
        raise ViewError(f"{lef_path}: no SIZE of {master}")
    return float(match.group(1))


def order_text(names):
    """Runs of one field with rising bits, as 'field bits a to b'."""
    runs = []
    for name in names:
        base, bit = split_name(name)
        if runs and runs[-1][0] == base and bit is not None and runs[-1][2] == bit - 1:
            runs[-1][2] = bit
        else:
            runs.append([base, bit, bit])
    words = []
    for base, first, last in runs:
        if first is None:
            words.append(f"``{base}``")
        elif first == last:
            words.append(f"``{base}[{first}]``")
        else:
            words.append(f"``{base}`` bits {first} to {last}")
    return ", ".join(words)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def span(values):
    return f"{min(values):.2f} to {max(values):.2f}"


def pitch(values):
    steps = [right - left for left, right in zip(values, values[1:]) if right > left]
    return f"{min(steps):.3f}" if steps else "n/a"


def pin_tables(def_path, lef_path, master):
    units, die, pins = read_def_pins(def_path)
    height = die[1]
    groups = {}
    for name, shapes in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if len(shapes) != 1:
            raise ViewError(f"pin {name} has {len(shapes)} shapes, where one is expected")
        layer, x1, y1, x2, y2 = next(iter(shapes))
        edge = "south" if y1 == 0 else "north" if y2 == height else None
        if edge is None:
            raise ViewError(f"pin {name} lies on neither the north nor the south edge")
        groups.setdefault(group_of(name), []).append(((x1 + x2) / 2 / units, name, layer, edge))
    for members in groups.values():
        members.sort()

    partitions = sorted(read_partitions(def_path, master).items(), key=lambda item: item[1])
    width = read_lef_width(lef_path, master)
    out = []

    rows = []
    for index, (instance, x) in enumerate(partitions):
        members = groups[("port", index)]
        completion = [x for x, name, _, _ in members if name.startswith("cmpl_")]
        layers = sorted({layer for _, _, layer, _ in members})
        rows.append([str(index), instance, f"{x / units:.2f} to {x / units + width:.2f}", span([x for x, *_ in members]),
                     span(completion), "/".join(layers), pitch([x for x, *_ in members]), str(len(members))])
    out.append(table(["Port", "Partition", "Partition x (um)", "All pins (um)", "Completion (um)", "Layer",
                      "Pitch (um)", "Pins"], rows))

    rows = []
    south = [key for key in groups if key[0] not in ("port", "scan", "centre") and groups[key][0][3] == "south"]
    for key in sorted(south, key=lambda key: groups[key][0][0]):
        members = groups[key]
        prefix, _, word = key[0].partition(" ")
        label = f"``{prefix}`` {word} {key[1]}" if key[1] is not None else f"``{prefix}``"
        rows.append([label, str(len(members)), "/".join(sorted({m[2] for m in members})),
                     pitch([m[0] for m in members]), span([m[0] for m in members])])
    out.append(table(["Group", "Pins", "Layer", "Pitch (um)", "x (um)"], rows))

    rows = []
    for index in range(PARTITIONS):
        members = groups[("scan", index)]
        scan_in = [m[0] for m in members if m[1].startswith("scan_in")]
        scan_out = [m[0] for m in members if m[1].startswith("scan_out")]
        rows.append([str(index), "/".join(sorted({m[2] for m in members})), span(scan_in), span(scan_out)])
    out.append(table(["Partition", "Layer", "``scan_in`` x (um)", "``scan_out`` x (um)"], rows))

    centre = groups[("centre", None)]
    out.append(f"Centre group: {len(centre)} pins on {'/'.join(sorted({m[2] for m in centre}))}, "
               f"x {span([m[0] for m in centre])} um, pitch at least {pitch([m[0] for m in centre])} um, "
               f"west to east: {order_text([m[1] for m in centre])}.")
    return "\n\n".join(out)


def clock_tree(lib_path, pin):
    text = Path(lib_path).read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ViewError(f"{lib_path}: no pin {pin}")
    end = text.find('\n    pin(', start + 1)
    body = text[start:end if end > 0 else len(text)]
    found = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type : {kind}_clock_tree_path;.*?values\(\"([^\"]+)\"", body, re.S)
        if not match:
            raise ViewError(f"{lib_path}: pin {pin} has no {kind}_clock_tree_path")
        found[kind] = float(match.group(1).split(",")[0])
    return found


def clock_table(corner_libs, clocks):
    rows = []
    for clock in clocks:
        row = [f"``{clock}``"]
        for _, lib in corner_libs:
            tree = clock_tree(lib, clock)
            row += [f"{tree['min']:.1f} to {tree['max']:.1f}", f"{tree['max'] - tree['min']:.1f}"]
        rows.append(row)
    header = ["Clock pin"]
    for corner, _ in corner_libs:
        header += [f"{corner} insertion (ps)", f"{corner} spread (ps)"]
    return table(header, rows)


def main():
    parser = argparse.ArgumentParser(description="Print the integration notes' pin and clock tables from the routed "
                                                 "top and its views.")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--partition", default="scheduler_queue")
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=LIB", help="the top's Liberty")
    parser.add_argument("--clock", action="append", default=["clk", "apb_clk"])
    arguments = parser.parse_args()
    try:
        corner_libs = [tuple(entry.split("=", 1)) for entry in arguments.lib]
        print(pin_tables(arguments.def_file, arguments.partition_lef, arguments.partition))
        print()
        print(clock_table(corner_libs, sorted(set(arguments.clock), key=arguments.clock.index)))
    except (ViewError, OSError, KeyError) as error:
        print(f"integration_tables: ERROR {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
