#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path


class ViewError(Exception):
    pass


# VIEW FILES
def check_files(folder, names):
    failures = []
    for name in names:
        path = Path(folder) / name
        if not path.is_file():
            failures.append(f"{name}: missing")
        elif path.stat().st_size == 0:
            failures.append(f"{name}: empty")
        else:
            print(f"  {name:<40}{path.stat().st_size:>14,} bytes")
    return failures


# ABSTRACT AGAINST THE ROUTED LAYOUT
def lef_tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_lef(path, macro_name, units):
    tokens = lef_tokens(Path(path).read_text())
    size = None
    pins = {}
    index = 0
    inside = False

    def to_dbu(word):
        return round(float(word) * units)

    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            inside = tokens[index + 1] == macro_name
            index += 2
        elif inside and word == "SIZE":
            if tokens[index + 2] != "BY":
                raise ViewError(f"{path}: cannot read SIZE")
            size = (to_dbu(tokens[index + 1]), to_dbu(tokens[index + 3]))
            index += 4
        elif inside and word == "PIN":
            name = tokens[index + 1]
            shapes = set()
            layer = None
            index += 2
            while tokens[index] != "END" or tokens[index + 1] != name:
                if tokens[index] == "LAYER":
                    layer = tokens[index + 1]
                    index += 2
                elif tokens[index] == "RECT":
                    if layer is None:
                        raise ViewError(f"{path}: pin {name} has a shape before its layer")
                    values = tokens[index + 1:index + 5]
                    if "MASK" in values or tokens[index + 5] != ";":
                        raise ViewError(f"{path}: cannot read a shape of pin {name}")
                    x1, y1, x2, y2 = (to_dbu(value) for value in values)
                    shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    index += 6
                elif tokens[index] in ("POLYGON", "PATH", "VIA"):
                    raise ViewError(f"{path}: pin {name} has a {tokens[index]}, which this check does not read")
                else:
                    index += 1
                if index + 1 >= len(tokens):
                    raise ViewError(f"{path}: pin {name} has no end")
            pins[name] = shapes
            index += 2
        elif inside and word == "END" and tokens[index + 1] == macro_name:
            inside = False
            index += 2
        else:
            index += 1
    if size is None:
        raise ViewError(f"{path}: no macro {macro_name} with a SIZE")
    return size, pins


def transform(box, origin, orientation):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    points = [turn(x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in points]
    ys = [y + origin[1] for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


DEF_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def_pins(path):
    text = Path(path).read_text()
    units_match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    area_match = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    pins_match = re.search(r"\nPINS\s+(\d+)\s*;(.*?)\nEND PINS", text, re.S)
    if not units_match or not area_match or not pins_match:
        raise ViewError(f"{path}: no UNITS, DIEAREA or PINS section")
    units = int(units_match.group(1))
    points = [tuple(map(int, point)) for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area_match.group(1))]
    if len(points) != 2 or points[0] != (0, 0):
        raise ViewError(f"{path}: the die is not a rectangle from the origin: {points}")
    die = points[1]

    pins = {}
    entries = [entry.strip() for entry in pins_match.group(2).split(";") if entry.strip()]
    if len(entries) != int(pins_match.group(1)):
        raise ViewError(f"{path}: PINS declares {pins_match.group(1)} pins and holds {len(entries)}")
    for entry in entries:
        name_match = re.match(r"-\s+(\S+)\s", entry)
        if not name_match:
            raise ViewError(f"{path}: cannot read the pin entry '{entry[:60]}'")
        name = name_match.group(1)
        if re.search(r"\+\s+(POLYGON|VIA)\s", entry):
            raise ViewError(f"{path}: pin {name} has a polygon or a via, which this check does not read")
        shapes = set()
        for port in re.split(r"\+\s+PORT\b", entry):
            boxes = DEF_LAYER.findall(port)
            if len(boxes) != len(re.findall(r"\+\s+LAYER\s", port)):
                raise ViewError(f"{path}: cannot read a shape of pin {name}")
            if not boxes:
                continue
            places = DEF_PLACE.findall(port)
            if len(places) != 1:
                raise ViewError(f"{path}: pin {name} has a shape without exactly one place")
            x, y, orientation = places[0]
            for layer, *box in boxes:
                shapes.add((layer, *transform(tuple(map(int, box)), (int(x), int(y)), orientation)))
        pins.setdefault(name, set()).update(shapes)
    return units, die, pins


def shape_text(shape, units):
    layer, *box = shape
    return f"{layer} ({' '.join(f'{value / units:.3f}' for value in box)}) um"


def check_abstract(lef_path, def_path, macro_name):
    units, die, def_pins = read_def_pins(def_path)
    size, lef_pins = read_lef(lef_path, macro_name, units)
    failures = []
    if size != die:
        failures.append(f"size: LEF {size[0]} x {size[1]}, routed die {die[0]} x {die[1]} (database units)")

    only_lef = sorted(set(lef_pins) - set(def_pins))
    only_def = sorted(set(def_pins) - set(lef_pins))
    for name in only_def:
        failures.append(f"pin {name}: in the routed layout, not in the LEF")
    for name in only_lef:
        failures.append(f"pin {name}: in the LEF, not in the routed layout")
    shapes = 0
    layers = {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        if lef_pins[name] != def_pins[name]:
            missing = sorted(def_pins[name] - lef_pins[name])
            extra = sorted(lef_pins[name] - def_pins[name])
            detail = f"routed {shape_text(missing[0], units)}" if missing else f"LEF {shape_text(extra[0], units)}"
            failures.append(f"pin {name}: {len(missing)} routed shapes not in the LEF and {len(extra)} LEF shapes "
                            f"not routed, such as {detail}")
        shapes += len(def_pins[name])
        for shape in def_pins[name]:
            layers.setdefault(shape[0], set()).add(name)
    print(f"  size {size[0] / units:.3f} x {size[1] / units:.3f} um, {len(def_pins)} pins in the routed layout, "
          f"{len(lef_pins)} in the LEF, {shapes} shapes")
    for layer in sorted(layers):
        print(f"  {layer}: {len(layers[layer])} pins")
    return failures


# PORT TIMING OF THE VIEW AGAINST THE ROUTED LEVEL
def read_port_table(path, corner, kind):
    lines = Path(path).read_text().splitlines()
    header = {}
    ports = {}
    done = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] in ("corner", "kind") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "port" and len(fields) == 5 and fields[2] in ("input", "output"):
            try:
                setup, hold = (None if value == "none" else float(value) for value in fields[3:5])
            except ValueError:
                raise ViewError(f"{path}:{number}: cannot read '{line}'")
            ports[fields[1]] = (fields[2], setup, hold)
        elif fields == ["done"]:
            done = True
        else:
            raise ViewError(f"{path}:{number}: cannot read '{line}'")
    if not done:
        raise ViewError(f"{path}: no 'done' row, the timing session did not finish")
    if header.get("corner") != corner or header.get("kind") != kind:
        raise ViewError(f"{path}: holds {header.get('kind')} at '{header.get('corner')}', expected {kind} at '{corner}'")
    if not ports:
        raise ViewError(f"{path}: no port")
    return ports


def check_timing(corner, routed_path, view_path, tolerance, exempt):
    routed = read_port_table(routed_path, corner, "routed")
    view = read_port_table(view_path, corner, "view")
    failures = []
    for pattern in exempt:
        if not fnmatch.filter(set(routed) & set(view), pattern):
            raise ViewError(f"exempt port {pattern} matches no port of both tables at {corner}")
    unjudged = {}
    for name in sorted(set(routed) ^ set(view)):
        failures.append(f"{corner}: port {name} only in the {'routed' if name in routed else 'view'} table")

    worst = {}
    timed = {"setup": 0, "hold": 0}
    for name in sorted(set(routed) & set(view)):
        direction = routed[name][0]
        for column, check in ((1, "setup"), (2, "hold")):
            routed_slack = routed[name][column]
            view_slack = view[name][column]
            if routed_slack is None and view_slack is None:
                continue
            if routed_slack is None or view_slack is None:
                side = "view" if routed_slack is None else "routed level"
                failures.append(f"{corner}: {check} of {direction} {name} is timed only in the {side}")
                continue
            difference = view_slack - routed_slack
            pattern = next((pattern for pattern in exempt if fnmatch.fnmatchcase(name, pattern)), None)
            if pattern is not None:
                count, worst_exempt = unjudged.get((pattern, check), (0, None))
                if worst_exempt is None or abs(difference) > abs(worst_exempt[0]):
                    worst_exempt = (difference, name, routed_slack, view_slack)
                unjudged[(pattern, check)] = (count + 1, worst_exempt)
                continue
            timed[check] += 1
            key = (direction, check)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, name, routed_slack, view_slack)
            if abs(difference) > tolerance:
                failures.append(f"{corner}: {check} slack of {direction} {name} is {view_slack:.1f} ps in the view "
                                f"and {routed_slack:.1f} ps routed, {difference:+.1f} ps apart")

    print(f"\n{corner}: {len(routed)} ports, {timed['setup']} setup and {timed['hold']} hold slacks compared, "
          f"tolerance {tolerance:.1f} ps")
    print(f"  {'ports':<8}{'check':<7}{'worst difference':>18}{'routed':>10}{'view':>10}  port")
    for (direction, check), (difference, name, routed_slack, view_slack) in sorted(worst.items()):
        print(f"  {direction + 's':<8}{check:<7}{difference:>+15.1f} ps{routed_slack:>10.1f}{view_slack:>10.1f}  {name}")
    for (pattern, check), (count, (difference, name, routed_slack, view_slack)) in sorted(unjudged.items()):
        print(f"  {'exempt':<8}{check:<7}{difference:>+15.1f} ps{routed_slack:>10.1f}{view_slack:>10.1f}  {name}, "
              f"worst of {count} not judged")
    return failures


# COMMAND LINE
def parse_arguments():
    parser = argparse.ArgumentParser(description="Check a level's views: files, abstract against the routed layout, "
                                                 "and port timing of its Liberty against the routed level.")
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files")
    files.add_argument("folder")
    files.add_argument("names", nargs="+")
    abstract = commands.add_parser("abstract")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--def", dest="def_file", required=True)
    abstract.add_argument("--macro", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--corner", action="append", required=True, metavar="NAME=ROUTED,VIEW",
                        help="a corner with its routed and view tables")
    timing.add_argument("--tolerance", type=float, required=True, help="largest slack difference, in ps")
    timing.add_argument("--exempt", action="append", default=[], metavar="PORT",
                        help="a port, or a pattern of ports, whose differences are printed and not judged")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        if arguments.command == "files":
            print(f"views in {arguments.folder}")
            failures = check_files(arguments.folder, arguments.names)
            subject = "views"
        elif arguments.command == "abstract":
            print(f"abstract {arguments.lef} against {arguments.def_file}")
            failures = check_abstract(arguments.lef, arguments.def_file, arguments.macro)
            subject = "abstract"
        else:
            failures = []
            corners = []
            for entry in arguments.corner:
                name, _, tables = entry.partition("=")
                routed_path, _, view_path = tables.partition(",")
                if not name or not routed_path or not view_path:
                    raise ViewError(f"cannot read the corner '{entry}'")
                failures += check_timing(name, routed_path, view_path, arguments.tolerance, arguments.exempt)
                corners.append(name)
            subject = f"view timing at {', '.join(corners)}"
    except (ViewError, OSError) as error:
        print(f"check_views: ERROR {error}")
        return 2

    for failure in failures[:40]:
        print(f"check_views: {failure}")
    if len(failures) > 40:
        print(f"check_views: and {len(failures) - 40} more")
    if failures:
        print(f"check_views: FAIL {subject}, {len(failures)} problems")
        return 1
    print(f"check_views: PASS {subject}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
