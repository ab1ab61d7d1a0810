#!/usr/bin/env python3
import argparse
import sys

from check_floorplan import CheckError, check_partition_row, check_pin_sides, check_utilization, read_def, \
    read_lef, read_settings, setting

# The outline is drawn for the planned utilization at synthesis. The clock tree, hold buffers and timing
# repair add cells after that, so the final layout may lie up to 12 points above the plan.
UTILIZATION_BELOW = 0.05
UTILIZATION_ABOVE = 0.12
DIE_RATIO_TOLERANCE = 0.05


def row(item, value, target, passed):
    print(f"  {item:<26}{value:>14}  {target:<28}{'pass' if passed else 'FAIL'}")


def channels(design, masters, partition, instances):
    units = design["units"]
    width = masters[partition]["size"][0] * units
    placed = sorted((design["components"][name]["location"][0], name) for name in instances
                    if name in design["components"] and design["components"][name]["location"])
    return [(left, right, (x_right - x_left - width) / units)
            for (x_left, left), (x_right, right) in zip(placed, placed[1:])]


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Hold a level's final layout to the floorplan targets that sign-off does not measure: "
                    "partition utilization, channel widths, the die's outline and the pin sides.",
        epilog="Targets come from the flow's settings (partition_utilization, max_channel_width and the pin "
               f"prefixes of each edge) and --die-ratio. The partition's utilization may lie "
               f"{UTILIZATION_BELOW * 100:g} points below and {UTILIZATION_ABOVE * 100:g} points above the plan, "
               f"and the die's width over height within {DIE_RATIO_TOLERANCE:.0%} of the ratio. Exit 0 passes, 1 "
               "fails a check, 2 means the check could not run.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--die-ratio", type=float, required=True, help="the top's planned width over height")
    args = parser.parse_args(argv)

    failures = []
    try:
        settings = read_settings(args.settings)
        masters = read_lef(args.lef)
        design = read_def(args.def_path)
        partition = setting(settings, "partition_master")
        print(f"Final floorplan of {args.level} ({args.def_path})")
        print(f"  {'item':<26}{'value':>14}  {'target':<28}result")

        if args.level == partition:
            target = float(setting(settings, "partition_utilization"))
            unused = []
            utilization = check_utilization(design, masters, target, unused)
            if utilization is None or any(not text.startswith("utilization: ") or " of the core, target " not in text
                                          for text in unused):
                raise CheckError("; ".join(unused) or "no utilization")
            passed = target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE
            row("utilization", f"{utilization:.1%}",
                f"{target:.0%}, -{UTILIZATION_BELOW * 100:g} to +{UTILIZATION_ABOVE * 100:g} points", passed)
            if not passed:
                failures.append(f"utilization {utilization:.1%}, planned {target:.0%}")
            edges = {"south": setting(settings, "partition_south_prefixes"),
                     "north": setting(settings, "partition_north_prefixes")}
        else:
            instances = setting(settings, "partition_instances")
            max_channel = float(setting(settings, "max_channel_width"))
            row_failures = []
            check_partition_row(design, masters, partition, instances, max_channel, row_failures)
            found = channels(design, masters, partition, instances)
            if len(found) != len(instances) - 1:
                raise CheckError(f"{len(found) + 1} of {len(instances)} partitions are placed")
            for left, right, width in found:
                passed = 0 <= width <= max_channel
                row(f"channel {left}-{right[-1]}", f"{width:.3f} um", f"at most {max_channel:g} um", passed)
            order_failures = [text for text in row_failures if "channel of" not in text]
            row("partition row", "as planned" if not order_failures else "not as planned", "port order, one row",
                not order_failures)
            failures.extend(row_failures)
            die = design["die"]
            ratio = (die[2] - die[0]) / (die[3] - die[1])
            passed = abs(ratio - args.die_ratio) <= DIE_RATIO_TOLERANCE * args.die_ratio
            row("die outline", f"{ratio:.3f} : 1", f"{args.die_ratio:g} : 1 within {DIE_RATIO_TOLERANCE:.0%}",
                passed)
            if not passed:
                failures.append(f"die outline {ratio:.3f} to 1, planned {args.die_ratio:g} to 1")
            edges = {"north": setting(settings, "top_north_prefixes"),
                     "south": setting(settings, "top_south_prefixes")}

        pin_failures = []
        check_pin_sides(design, edges, pin_failures)
        pins = sum(1 for name in design["pins"] if name not in ("VDD", "VSS"))
        row("pins on their planned edge", f"{pins - len(pin_failures)} of {pins}", "all", not pin_failures)
        failures.extend(pin_failures)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_final_floorplan: {args.level}: cannot check: {error}")
        return 2

    print()
    for failure in failures:
        print(f"check_final_floorplan: FAIL {args.level}: {failure}")
    if failures:
        return 1
    print(f"check_final_floorplan: PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
