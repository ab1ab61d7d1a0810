#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", re.M)
CORNER = re.compile(r"\bcorner (\w+)")


class RunError(Exception):
    pass


def read_rail(run, net):
    """Worst static drop of one net in volts, from the voltage of every pin and wire node that the run wrote."""
    path = run / "ir" / f"{net}.voltage.csv"
    log = run / "ir" / f"{net}.log"
    try:
        match = SUPPLY.search(log.read_text())
    except OSError as error:
        raise RunError(f"{run}: {error}")
    if not match:
        raise RunError(f"{log}: no supply voltage")
    supply = float(match.group(1))
    voltages = []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if not header or header[-1] != "Voltage":
                raise RunError(f"{path}: no Voltage column")
            for line_number, row in enumerate(rows, 2):
                try:
                    voltages.append(float(row[-1]))
                except (ValueError, IndexError):
                    raise RunError(f"{path}:{line_number}: cannot read '{','.join(row)}'")
    except OSError as error:
        raise RunError(f"{run}: {error}")
    if not voltages:
        raise RunError(f"{path}: no voltage")
    if supply > 0:
        return supply, supply - min(voltages)
    return supply, max(voltages)


def read_level(name, run, limits_dir):
    run = Path(run)
    try:
        report = json.loads((run / "report.json").read_text())
    except (OSError, ValueError) as error:
        raise RunError(f"{name}: no readable report of a whole run in {run}: {error}")
    ir = report.get("checks", {}).get("ir", {})
    if ir.get("status") not in ("pass", "fail"):
        raise RunError(f"{name}: the run in {run} has no IR result (status {ir.get('status', 'missing')})")
    corner = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = CORNER.search(item.get("text", ""))
        if match:
            corner = match.group(1)
    nets = sorted(path.name[:-len(".voltage.csv")] for path in (run / "ir").glob("*.voltage.csv"))
    if not nets:
        raise RunError(f"{name}: no ir/NET.voltage.csv in {run}")
    rails = {net: read_rail(run, net) for net in nets}
    try:
        limits = tomllib.loads((Path(limits_dir) / f"{name}.limits.toml").read_text())
        share = float(limits["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise RunError(f"{name}: no ir_drop_pct in its limits: {error}")
    return {"corner": corner, "rails": rails, "share": share}


def main():
    parser = argparse.ArgumentParser(
        description="Add the partition's and the top's worst static IR drop on each rail and hold the sum and "
                    "each level's share to their limits.",
        epilog="Each level's drop is read from the node voltages of its whole sign-off run (ir/NET.voltage.csv), at "
               "the run's power corner, against the supply that the run states. A level's share is the "
               "ir_drop_pct of its limits file. Exit 0 passes, 1 fails a check, 2 means the check could not run.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=RUN",
                        help="a level and its whole sign-off run; the first is the partition")
    parser.add_argument("--total-pct", type=float, required=True, help="limit on the sum of the levels' drops")
    parser.add_argument("--limits-dir", default="signoff")
    args = parser.parse_args()

    levels = {}
    try:
        for pair in args.level:
            name, separator, run = pair.partition("=")
            if not separator or not name or not run:
                raise RunError(f"--level {pair}: expected NAME=RUN")
            levels[name] = read_level(name, run, args.limits_dir)
        if len(levels) < 2:
            raise RunError("give both levels")
        nets = {net for level in levels.values() for net in level["rails"]}
        for name, level in levels.items():
            missing = nets - set(level["rails"])
            if missing:
                raise RunError(f"{name}: no IR result for {' '.join(sorted(missing))}")
        supplies = {round(supply, 4) for level in levels.values() for supply, _ in level["rails"].values() if supply > 0}
        if len(supplies) != 1:
            raise RunError(f"the runs state supplies of {sorted(supplies)} V, expected one")
        corners = {level["corner"] for level in levels.values()}
        if len(corners) != 1:
            raise RunError(f"the runs analyse power at different corners: {sorted(str(c) for c in corners)}")
    except RunError as error:
        print(f"check_ir_levels: {error}")
        return 2

    supply = supplies.pop()
    corner = corners.pop() or "not stated"
    failures = []
    print(f"Static IR drop at the power corner {corner}, supply {supply:.3f} V")
    print(f"  {'level':<26}{'rail':<6}{'drop (mV)':>10}{'drop':>8}{'limit':>8}  result")
    for name, level in levels.items():
        for net, (_, drop) in sorted(level["rails"].items()):
            percent = 100 * drop / supply
            verdict = "pass" if percent <= level["share"] else "FAIL"
            print(f"  {name:<26}{net:<6}{1000 * drop:>10.2f}{percent:>7.2f}%{level['share']:>7.1f}%  {verdict}")
            if verdict == "FAIL":
                failures.append(f"{name} {net}: {percent:.2f}% of the supply, above its share of {level['share']:g}%")
    for net in sorted(nets):
        drop = sum(level["rails"][net][1] for level in levels.values())
        percent = 100 * drop / supply
        verdict = "pass" if percent <= args.total_pct else "FAIL"
        print(f"  {'both levels':<26}{net:<6}{1000 * drop:>10.2f}{percent:>7.2f}%{args.total_pct:>7.1f}%  {verdict}")
        if verdict == "FAIL":
            failures.append(f"{net}: both levels drop {percent:.2f}% of the supply, above {args.total_pct:g}%")

    print()
    for failure in failures:
        print(f"check_ir_levels: FAIL {failure}")
    if failures:
        return 1
    print("check_ir_levels: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
