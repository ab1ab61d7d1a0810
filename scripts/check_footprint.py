#!/usr/bin/env python3
"""Compares a level's footprint with a released one.

'summarize' writes the footprint of a routed level: die and core, every signal pin with its layer and
shape, the pin order along each edge, the macros and partitions with their places, and a digest of the
supply grid's wiring for each supply net. 'check' compares a routed level with such a summary, and with a
LEF abstract for the pins and size of a partition.
"""
import argparse
import hashlib
import re
import sys
from pathlib import Path


class FootprintError(Exception):
    pass


def statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}", text, re.M | re.S)
    if not match:
        raise FootprintError(f"no {section} section")
    body = match.group(1)
    return [" ".join(part.split()) for part in re.split(r";\s*\n", body) if part.strip()]


def summarize(def_path):
    text = Path(def_path).read_text()
    if not re.search(r"^END DESIGN", text, re.M):
        raise FootprintError(f"{def_path}: no END DESIGN, the file is cut short")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise FootprintError(f"{def_path}: no UNITS or DIEAREA")
    lines = [f"units {units.group(1)}", f"die {' '.join(die.groups())}"]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    if not rows:
        raise FootprintError(f"{def_path}: no rows")
    left = min(int(x) for x, y, count, step in rows)
    bottom = min(int(y) for x, y, count, step in rows)
    right = max(int(x) + int(count) * int(step) for x, y, count, step in rows)
    top = max(int(y) for x, y, count, step in rows)
    lines.append(f"core {left} {bottom} {right} {top}")

    die_box = [int(value) for value in die.groups()]
    pins = []
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not place:
            raise FootprintError(f"{def_path}: pin {name} has no layer or place")
        x, y = int(place.group(1)), int(place.group(2))
        edge = ("west" if x <= die_box[0] else "east" if x >= die_box[2] else
                "south" if y <= die_box[1] else "north" if y >= die_box[3] else "inside")
        pins.append((edge, x, y, name, layer.group(1), " ".join(layer.groups()[1:]), place.group(3)))
    for edge, x, y, name, layer, shape, orient in sorted(pins, key=lambda pin: pin[3]):
        lines.append(f"pin {name} {layer} {shape} at {x} {y} {orient}")
    for edge in ("north", "south", "east", "west", "inside"):
        along = sorted((pin for pin in pins if pin[0] == edge), key=lambda pin: (pin[1], pin[2]) if edge in
                       ("north", "south", "inside") else (pin[2], pin[1]))
        if along:
            lines.append(f"order {edge} {' '.join(pin[3] for pin in along)}")

    blocks = []
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place and (words[2] == "scheduler_queue" or words[2].startswith("fakeregfile")):
            blocks.append(f"block {words[1]} {words[2]} {place.group(1)} {place.group(2)} {place.group(3)}")
    lines += sorted(blocks)

    for statement in statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD) ", statement, maxsplit=1)
        if len(wiring) < 2:
            continue
        wires = re.sub(r"\s*\+ USE \S+.*$", "", wiring[1])
        shapes = sorted(part.strip() for part in re.split(r"\s+NEW\s+", wires) if part.strip())
        digest = hashlib.sha256("\n".join(shapes).encode()).hexdigest()[:16]
        lines.append(f"grid {name} {len(shapes)} shapes {digest}")
    return lines


def lef_pins(lef_path, macro):
    text = Path(lef_path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not body:
        raise FootprintError(f"{lef_path}: no MACRO {macro}")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body.group(1))
    lines = [f"size {size.group(1)} {size.group(2)}"] if size else []
    for pin, content in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.M | re.S):
        shapes = []
        layer = None
        for words in (line.split() for line in content.splitlines()):
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append(f"{layer} {' '.join(words[1:5])}")
        lines.append(f"pin {pin} {' | '.join(sorted(shapes))}")
    return lines


def compare(label, released, current):
    gone = [line for line in released if line not in set(current)]
    new = [line for line in current if line not in set(released)]
    problems = []
    for line in gone[:10]:
        problems.append(f"{label}: released '{line[:140]}' is not in the current layout")
    for line in new[:10]:
        problems.append(f"{label}: current '{line[:140]}' is not in the release")
    if len(gone) + len(new) > 20:
        problems.append(f"{label}: {len(gone)} lines gone and {len(new)} new in all")
    return problems


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("summarize")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--lef", help="the level's abstract, whose pins and size are added")
    write.add_argument("--macro")
    write.add_argument("-o", "--out", required=True)
    judge = commands.add_parser("check")
    judge.add_argument("--def", dest="def_path", required=True)
    judge.add_argument("--lef")
    judge.add_argument("--macro")
    judge.add_argument("--release", required=True, help="the summary of the released level")
    args = parser.parse_args()

    try:
        lines = summarize(args.def_path)
        if args.lef:
            lines += [f"lef {line}" for line in lef_pins(args.lef, args.macro)]
        if args.command == "summarize":
            Path(args.out).write_text(f"# written by scripts/check_footprint.py summarize from {args.def_path}"
                                      + (f" and {args.lef}" if args.lef else "") + "\n" + "\n".join(lines) + "\n")
            print(f"check_footprint: {args.out}, {len(lines)} lines")
            return 0
        release_path = Path(args.release)
        if not release_path.exists():
            raise FootprintError(f"no release summary {release_path}")
        released = [line for line in release_path.read_text().splitlines() if line and not line.startswith("#")]
    except (FootprintError, OSError) as error:
        print(f"check_footprint: FAIL {error}")
        return 2

    if not any(line.startswith("lef ") for line in released) and args.lef:
        lines = [line for line in lines if not line.startswith("lef ")]
    problems = compare(Path(args.def_path).name, released, lines)
    kinds = {}
    for line in released:
        kinds[line.split()[0]] = kinds.get(line.split()[0], 0) + 1
    print(f"Footprint of {args.def_path} against {args.release}")
    for kind in sorted(kinds):
        print(f"  {kind:<8}{kinds[kind]:>6} lines compared")
    for problem in problems:
        print(f"check_footprint: FAIL {problem}")
    if problems:
        return 1
    print("check_footprint: PASS, outline, pins, pin order, macros and supply grid as released")
    return 0


if __name__ == "__main__":
    sys.exit(main())
