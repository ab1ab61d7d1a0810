#!/usr/bin/env python3
import argparse
import sys

from check_flat_timing import TableError, read_corners

SKEW_PERIOD_SHARE = 0.05
SKEW_FLOOR_PS = 30.0


def middle(early, late):
    return (early + late) / 2


def skew_limit(period):
    return max(SKEW_PERIOD_SHARE * period, SKEW_FLOOR_PS)


def judge_corner(name, table, failures):
    if not table["clocks"]:
        failures.append(f"{name}: no clock")
    for clock, period in table["clocks"].items():
        registers = table["registers"].get(clock, {})
        if not registers:
            failures.append(f"{name}: {clock} reaches no register")
            continue
        arrivals = {pin: middle(early, late) for pin, (early, late, _) in registers.items()}
        mean = sum(arrivals.values()) / len(arrivals)
        limit = skew_limit(period)
        print(f"\n{name}, {clock}: period {period:.0f} ps, {len(arrivals)} registers, mean arrival {mean:.1f} ps, "
              f"limit {limit:.1f} ps")

        print(f"  {'port registers of':<20}{'count':>7}{'worst off mean':>16}{'over':>6}  worst register")
        for level, pins in table["port_registers"].items():
            own = {pin: arrivals[pin] for pin in pins if pin in arrivals}
            if not own:
                continue
            worst_pin = max(own, key=lambda pin: abs(own[pin] - mean))
            worst = own[worst_pin] - mean
            over = sum(1 for time in own.values() if abs(time - mean) > limit)
            print(f"  {level:<20}{len(own):>7}{worst:>+16.1f}{over:>6}  {worst_pin}")
            if over:
                failures.append(f"{name}, {clock}: {over} port registers of {level} lie more than {limit:.1f} ps "
                                f"from the mean, worst {worst_pin} at {worst:+.1f} ps")

        levels = {}
        for pin, (_, _, level) in registers.items():
            levels.setdefault(level, []).append(arrivals[pin])
        copies = [level for level in levels if level in table["entries"]]
        if not copies:
            continue
        print(f"  {'partition copy':<20}{'clock entry':>12}{'register mean':>15}{'off mean':>10}")
        for level in copies:
            entry = min(middle(early, late) for _, early, late in table["entries"][level])
            insertion = sum(levels[level]) / len(levels[level])
            print(f"  {level:<20}{entry:>12.1f}{insertion:>15.1f}{insertion - mean:>+10.1f}")
            if abs(insertion - mean) > limit:
                failures.append(f"{name}, {clock}: the registers of {level} arrive {insertion - mean:+.1f} ps from "
                                f"the mean on average, beyond {limit:.1f} ps")
    if not any(table["port_registers"].values()):
        failures.append(f"{name}: no port register found")
    for level in table["entries"]:
        if not any(level == own for registers in table["registers"].values() for _, _, own in registers.values()):
            failures.append(f"{name}: partition copy {level} holds no register of any clock")


def main():
    parser = argparse.ArgumentParser(
        description="Judge the clock arrival at the registers on port paths of the flat design, and each "
                    "partition copy's insertion delay, against the mean arrival of each clock.",
        epilog="Each table is one corner's output of flow/flat_timing.tcl. A register's arrival lies midway "
               "between its early and late arrival from the top's clock port. Port registers are those of the "
               "top's ports and of each partition copy's pins. The limit is 5% of the clock's period or 30 ps, "
               "whichever is larger, for each port register and for each copy's mean arrival. Exit 0 passes, "
               "1 fails a check, 2 means the check could not run.")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=TABLE")
    args = parser.parse_args()

    try:
        tables = read_corners(args.corner)
    except TableError as error:
        print(f"check_port_skew: {error}")
        return 2

    failures = []
    print("Clock arrival at port registers and partition copies")
    for name, table in tables.items():
        judge_corner(name, table, failures)

    print()
    for failure in failures:
        print(f"check_port_skew: FAIL {failure}")
    if failures:
        return 1
    print(f"check_port_skew: PASS at {', '.join(tables)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
