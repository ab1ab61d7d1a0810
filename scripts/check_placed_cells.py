#!/usr/bin/env python3
import argparse
import csv
import json
import sys
from pathlib import Path

from check_spares import SPARE, CheckError, cell_type, master_of, read_layout, read_lef

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FILLER_CLASS = "CORE SPACER"


def read_power_table(run):
    """Total and leakage power in watts of each instance of a sign-off run, with its cell."""
    path = Path(run) / "power" / "instances.tsv"
    power = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != POWER_COLUMNS:
            raise CheckError(f"{path}: expected the columns {' '.join(POWER_COLUMNS)}, found {header}")
        for number, row in enumerate(rows, 2):
            if row and row[0].startswith("#"):
                continue
            try:
                if len(row) != len(POWER_COLUMNS):
                    raise ValueError
                power[row[0]] = (float(row[-1]), float(row[-2]), row[1])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read '{' '.join(row)}'")
    if not power:
        raise CheckError(f"{path}: no instance")
    return power


def read_figures(run):
    path = Path(run) / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{path}: no figures ({error})")
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise CheckError(f"{path}: no power_mw")
    return figures


def spare_power_mw(power):
    return 1000.0 * sum(watts for name, (watts, _, _) in power.items() if SPARE.match(name))


def leakage_mw(power):
    """Leakage of every instance and of the SLVT cells alone, in mW."""
    every = 1000.0 * sum(leakage for _, leakage, _ in power.values())
    slvt = 1000.0 * sum(leakage for _, leakage, cell in power.values() if cell.endswith("_SL"))
    return every, slvt


def survey(layout, masters):
    """Placed standard cells and their area, the area that utilization counts, and the core's area, with the
    spares' share of each."""
    units = layout["units"]
    rows = layout["rows"]
    core = (max(r[2] for r in rows) - min(r[0] for r in rows)) * (max(r[3] for r in rows) - min(r[1] for r in rows))
    figures = {"cells": 0, "area": 0.0, "used": 0.0, "core": core / units ** 2}
    spares = {"cells": 0, "area": 0.0, "used": 0.0, "names": []}
    for name, entry in layout["components"].items():
        if entry["location"] is None:
            continue
        master = master_of(layout, masters, name)
        if master["size"] is None:
            raise CheckError(f"no SIZE for {entry['master']}")
        area = master["size"][0] * master["size"][1]
        kind = cell_type(entry["master"], master)
        if master["class"] != FILLER_CLASS:
            figures["used"] += area
        if kind != "standard":
            continue
        figures["cells"] += 1
        figures["area"] += area
        if SPARE.match(name):
            spares["cells"] += 1
            spares["area"] += area
            spares["used"] += area
            spares["names"].append(name)
    return figures, spares


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Report a level's placed cells, cell area, utilization and power with and without its spare "
                    "cells, from the final layout and the level's sign-off run.",
        epilog="Placed cells and cell area count the placed standard cells, without physical-only cells, macros "
               "and partitions. Utilization is the area of every placed cell but fillers and decaps, macros and "
               "partitions included, over the core (the rows' bounding box), as the sign-off run's "
               "utilisation_pct. Power is power_mw of the run's report, less the rows of the spares in "
               "power/instances.tsv, and, for each --block, the spare rows of the block's own run once per copy. "
               "Leakage is the sum of the table's leakage column, at the run's power corner. "
               "Exit 0 when every input was read and agrees with the layout, 2 otherwise.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--run", required=True, help="the level's sign-off run folder")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=RUN",
                        help="a hardened partition and its own sign-off run, whose power the level's run counts")
    args = parser.parse_args(argv)

    try:
        masters = read_lef(args.lef)
        layout = read_layout(args.def_path, with_nets=False)
        figures, spares = survey(layout, masters)
        signoff = read_figures(args.run)
        power = read_power_table(args.run)
        instances = {name.replace("\\", "") for name in layout["components"]}
        differ = sorted(instances.symmetric_difference(power))
        if differ:
            raise CheckError(f"{len(differ)} instances differ between {args.def_path} and the power table of "
                             f"{args.run}, {differ[0]} the first")
        spare_mw = spare_power_mw(power)
        blocks = []
        for item in args.block:
            master, separator, run = item.partition("=")
            if not separator or not master or not run:
                raise CheckError(f"--block {item}: expected MASTER=RUN")
            copies = sum(1 for entry in layout["components"].values() if entry["master"] == master)
            if not copies:
                raise CheckError(f"--block {item}: no instance of {master} in {args.def_path}")
            read_figures(run)
            block_power = read_power_table(run)
            blocks.append((master, copies, spare_power_mw(block_power), leakage_mw(block_power)))
    except (CheckError, OSError) as error:
        print(f"check_placed_cells: FAIL {args.level}: cannot report: {error}")
        return 2

    total_mw = float(signoff["power_mw"])
    removed_mw = spare_mw + sum(copies * watts for _, copies, watts, _ in blocks)
    own_leakage, own_slvt_leakage = leakage_mw(power)
    utilization = 100.0 * figures["used"] / figures["core"]
    spare_points = 100.0 * spares["used"] / figures["core"]

    def signoff_figure(key, digits):
        value = signoff.get(key)
        return f"{value:.{digits}f}" if isinstance(value, (int, float)) else "none"

    print(f"Placed cells of {args.level} ({args.def_path}, run {args.run})")
    print(f"  {'figure':<20}{'with spares':>13}{'spares':>10}{'without':>12}{'sign-off':>12}")
    print(f"  {'placed cells':<20}{figures['cells']:>13}{spares['cells']:>10}{figures['cells'] - spares['cells']:>12}"
          f"{signoff_figure('placed_cells', 0):>12}")
    print(f"  {'cell area (um2)':<20}{figures['area']:>13.3f}{spares['area']:>10.3f}"
          f"{figures['area'] - spares['area']:>12.3f}{signoff_figure('cell_area_um2', 3):>12}")
    print(f"  {'utilization (%)':<20}{utilization:>13.3f}{spare_points:>10.3f}{utilization - spare_points:>12.3f}"
          f"{signoff_figure('utilisation_pct', 3):>12}")
    print(f"  {'power (mW)':<20}{total_mw:>13.3f}{removed_mw:>10.3f}{total_mw - removed_mw:>12.3f}"
          f"{signoff_figure('power_mw', 3):>12}")
    for master, copies, watts, _ in blocks:
        print(f"  spares of {copies} {master} copies: {copies * watts:.3f} mW, {watts:.3f} mW each")
    print(f"  leakage of the level's own cells: {own_leakage:.4f} mW, of which SLVT {own_slvt_leakage:.4f} mW")
    for master, copies, _, (leakage, slvt_leakage) in blocks:
        print(f"  leakage of {copies} {master} copies: {copies * leakage:.4f} mW, {leakage:.4f} mW each, "
              f"of which SLVT {slvt_leakage:.4f} mW")
    share = 100.0 * spares["cells"] / figures["cells"] if figures["cells"] else 0.0
    print(f"check_placed_cells: PASS {args.level}: {spares['cells']} spares, {share:.2f}% of the placed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
