#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

FIELDS = {
    "corner": 1,
    "unannotated": 3,
    "worst": 2,
    "path": 6,
    "clock": 2,
    "register": 5,
    "port_register": 2,
    "entry": 4,
    "done": 0,
}
CHECKS = ("setup", "hold")
PATH_COUNT = 10


class TableError(Exception):
    pass


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{path}:{line_number}: '{text}' is not a number")
    if math.isnan(value):
        raise TableError(f"{path}:{line_number}: '{text}' is not a number")
    return value


def read_table(name, path):
    """Reads one corner's table from the flat timing run; a table cut short or with an unknown row fails."""
    table = {"corner": None, "unannotated": [], "worst": {}, "paths": {check: [] for check in CHECKS},
             "clocks": {}, "registers": {}, "port_registers": {}, "entries": {}, "done": False}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TableError(f"corner {name}: {error}")
    for line_number, line in enumerate(lines, 1):
        words = line.split("\t")
        kind = words[0]
        if kind not in FIELDS or len(words) != FIELDS[kind] + 1:
            raise TableError(f"{path}:{line_number}: cannot read '{line}'")
        if table["done"]:
            raise TableError(f"{path}:{line_number}: a row after 'done'")
        if kind == "corner":
            table["corner"] = words[1]
        elif kind == "unannotated":
            extent, driver, loads = words[1:]
            if extent not in ("none", "partial"):
                raise TableError(f"{path}:{line_number}: unknown extent '{extent}'")
            table["unannotated"].append((extent, driver, int(number(loads, path, line_number))))
        elif kind == "worst":
            if words[1] not in CHECKS:
                raise TableError(f"{path}:{line_number}: unknown check '{words[1]}'")
            table["worst"][words[1]] = number(words[2], path, line_number)
        elif kind == "path":
            check, rank, slack, start, end, clock = words[1:]
            if check not in CHECKS:
                raise TableError(f"{path}:{line_number}: unknown check '{check}'")
            table["paths"][check].append((number(slack, path, line_number), start, end, clock))
        elif kind == "clock":
            table["clocks"][words[1]] = number(words[2], path, line_number)
        elif kind == "register":
            clock, pin, early, late, level = words[1:]
            table["registers"].setdefault(clock, {})[pin] = (
                number(early, path, line_number), number(late, path, line_number), level)
        elif kind == "port_register":
            table["port_registers"].setdefault(words[1], set()).add(words[2])
        elif kind == "entry":
            instance, pin, early, late = words[1:]
            table["entries"].setdefault(instance, []).append(
                (pin, number(early, path, line_number), number(late, path, line_number)))
        elif kind == "done":
            table["done"] = True
    if not table["done"]:
        raise TableError(f"{path}: the run stopped before its end (no 'done' row)")
    if table["corner"] != name:
        raise TableError(f"{path}: holds corner '{table['corner']}', expected '{name}'")
    return table


def read_corners(pairs):
    tables = {}
    for pair in pairs:
        name, separator, path = pair.partition("=")
        if not separator or not name or not path:
            raise TableError(f"--corner {pair}: expected NAME=PATH")
        if name in tables:
            raise TableError(f"corner {name} is given twice")
        tables[name] = read_table(name, path)
    return tables


def main():
    parser = argparse.ArgumentParser(
        description="Judge the flat timing of both levels: worst setup and hold slack at each corner, and the "
                    "ten worst paths of each.",
        epilog="Each table is one corner's output of flow/flat_timing.tcl. The check fails on negative slack, on "
               "a driver whose loads lack parasitics, and on a corner without paths. Exit 0 passes, 1 fails a "
               "check, 2 means the check could not run.")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=TABLE")
    args = parser.parse_args()

    try:
        tables = read_corners(args.corner)
    except TableError as error:
        print(f"check_flat_timing: {error}")
        return 2

    failures = []
    print("Flat timing, worst slack (ps)")
    print(f"  {'corner':<8}{'setup':>10}{'hold':>10}{'unannotated':>13}")
    for name, table in tables.items():
        slacks = [table["worst"].get(check) for check in CHECKS]
        cells = [f"{slack:>10.1f}" if slack is not None and abs(slack) < 1e6 else f"{'none':>10}" for slack in slacks]
        loaded = [(extent, driver, loads) for extent, driver, loads in table["unannotated"] if loads > 0]
        print(f"  {name:<8}{''.join(cells)}{len(loaded):>13}")
        for extent, driver, loads in loaded[:PATH_COUNT]:
            extent = "without parasitics" if extent == "none" else "with parasitics on only part of its net"
            failures.append(f"{name}: {driver} drives {loads} loads {extent}")
        if len(loaded) > PATH_COUNT:
            failures.append(f"{name}: {len(loaded) - PATH_COUNT} more drivers with loads lack parasitics")
        for check, slack in zip(CHECKS, slacks):
            if slack is None or abs(slack) >= 1e6 or not table["paths"][check]:
                failures.append(f"{name}: no {check} path was timed")
            elif slack < 0:
                failures.append(f"{name}: {check} slack {slack:.1f} ps")

    for name, table in tables.items():
        for check in CHECKS:
            paths = table["paths"][check][:PATH_COUNT]
            if not paths:
                continue
            print(f"\nTen worst {check} paths at {name} (ps)")
            print(f"  {'slack':>8}  {'clock':<10}{'startpoint':<50} endpoint")
            for slack, start, end, clock in paths:
                print(f"  {slack:>8.1f}  {clock:<10}{start:<50} {end}")

    print()
    for failure in failures:
        print(f"check_flat_timing: FAIL {failure}")
    if failures:
        return 1
    print(f"check_flat_timing: PASS at {', '.join(tables)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
