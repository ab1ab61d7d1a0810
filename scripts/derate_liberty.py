#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path


class DerateError(Exception):
    pass


# DERATES OF THE CONSTRAINTS
def sdc_commands(path):
    text = Path(path).read_text()
    text = re.sub(r"\\\n", " ", text)
    commands = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            commands.append((number, line))
    return commands


def read_derates(path):
    """Global and library-cell cell-delay derates, by (early or late, pattern or None)."""
    derates = {}
    for number, line in sdc_commands(path):
        words = line.split(None, 1)
        if words[0] != "set_timing_derate":
            continue
        match = re.fullmatch(r"set_timing_derate((?:\s+-\w+)+)\s+([0-9.]+)(?:\s+\[get_lib_cells\s+([^\]]+)\])?\s*",
                             line)
        if not match:
            raise DerateError(f"{path}:{number}: cannot read '{line}'")
        options = match.group(1).split()
        sides = [option[1:] for option in options if option in ("-early", "-late")]
        kinds = [option for option in options if option not in ("-early", "-late")]
        if len(sides) != 1 or any(kind not in ("-cell_delay", "-net_delay") for kind in kinds) or len(kinds) > 1:
            raise DerateError(f"{path}:{number}: only -early or -late with -cell_delay or -net_delay is read, "
                              f"not '{line}'")
        if kinds == ["-net_delay"]:
            if match.group(3):
                raise DerateError(f"{path}:{number}: a net derate on library cells does nothing: '{line}'")
            continue
        value = float(match.group(2))
        if match.group(3) is None:
            derates[(sides[0], None)] = value
        else:
            for pattern in match.group(3).strip("{} ").split():
                derates[(sides[0], pattern)] = value
    return derates


# LIBERTY GROUPS
def group_end(text, start):
    """Index after the brace that closes the group whose opening brace is at start."""
    depth = 0
    index = start
    while index < len(text):
        if text.startswith("/*", index):
            index = text.index("*/", index) + 2
            continue
        character = text[index]
        if character == '"':
            index = text.index('"', index + 1)
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise DerateError("a group has no closing brace")


def groups(text, name, start=0, end=None):
    """(name argument, opening brace, end) of each group NAME directly or deeper in text[start:end]."""
    end = len(text) if end is None else end
    pattern = re.compile(r"\b" + name + r"\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")
    found = []
    index = start
    while True:
        match = pattern.search(text, index, end)
        if not match:
            return found
        close = group_end(text, match.end() - 1)
        found.append((match.group(1), match.end() - 1, close))
        index = close


def scale_values(group, factor):
    def scale_list(match):
        numbers = [f"{float(word) * factor:.9g}" for word in match.group(1).split(",")]
        return '"' + ", ".join(numbers) + '"'

    def scale_call(match):
        return re.sub(r'"([^"]*)"', scale_list, match.group(0))

    return re.sub(r"\bvalues\s*\((?:[^()\"]|\"[^\"]*\")*\)", scale_call, group)


def derated_copy(text, cells, factor):
    """The library text with the delay tables of CELLS scaled by FACTOR, and the count of tables."""
    pieces = []
    last = 0
    tables = 0
    for name, brace, close in groups(text, "cell"):
        if name not in cells:
            continue
        for _, table_start, table_end in sorted(groups(text, "cell_rise", brace, close) +
                                                groups(text, "cell_fall", brace, close)):
            pieces.append(text[last:table_start])
            pieces.append(scale_values(text[table_start:table_end], factor))
            last = table_end
            tables += 1
    pieces.append(text[last:])
    return "".join(pieces), tables


# COPIES FOR THE VIEWS
def write_copies(sdc, libraries, out_dir):
    derates = read_derates(sdc)
    patterns = sorted({pattern for _, pattern in derates if pattern is not None})
    if not patterns:
        raise DerateError(f"{sdc}: no derate on library cells")
    unmatched = set(patterns)
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    copies = {"late": [], "early": []}
    derated_cells = []
    global_derates = {side: derates.get((side, None), 1.0) for side in ("late", "early")}

    for library in libraries:
        text = Path(library).read_text()
        header = re.search(r"\blibrary\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)
        if not header:
            raise DerateError(f"{library}: no library group")
        library_name = header.group(1)
        factors = {}
        for cell, _, _ in groups(text, "cell"):
            for side in ("late", "early"):
                values = set()
                for pattern in patterns:
                    full_pattern = pattern if "/" in pattern else f"*/{pattern}"
                    if (side, pattern) in derates and fnmatch.fnmatchcase(f"{library_name}/{cell}", full_pattern):
                        values.add(derates[(side, pattern)])
                        unmatched.discard(pattern)
                if len(values) > 1:
                    raise DerateError(f"{sdc}: {library_name}/{cell} takes {side} derates {sorted(values)}")
                if values:
                    factors.setdefault(cell, {})[side] = values.pop() / global_derates[side]
        if not factors:
            continue

        for side in ("late", "early"):
            by_factor = {}
            for cell, sides in factors.items():
                by_factor.setdefault(sides.get(side, 1.0), set()).add(cell)
            copy = text
            for factor, cells in sorted(by_factor.items()):
                copy, tables = derated_copy(copy, cells, factor)
                if tables == 0:
                    raise DerateError(f"{library}: no delay table in {', '.join(sorted(cells))}")
                print(f"  {library_name} {side}: {tables} delay tables of {', '.join(sorted(cells))} "
                      f"times {factor:.6f}")
            copy = copy[:header.start()] + f"library ({library_name}_{side})" + copy[header.end():]
            path = out_dir / f"{library_name}_{side}.lib"
            path.write_text(f"/* Written by scripts/derate_liberty.py from {library} and {sdc}.\n"
                            f"   The delay tables carry the {side} derate of the cells over the global one. */\n" + copy)
            copies[side].append(str(path))
        derated_cells += [f"{library_name}/{cell}" for cell in sorted(factors)]

    if unmatched:
        raise DerateError(f"{sdc}: derate pattern {', '.join(sorted(unmatched))} matches no cell of the libraries")
    settings = out_dir / "derates.tcl"
    settings.write_text(
        f"# Written by scripts/derate_liberty.py from {sdc}\n"
        f"set derated_liberty_late {{{' '.join(copies['late'])}}}\n"
        f"set derated_liberty_early {{{' '.join(copies['early'])}}}\n"
        f"set derated_cells {{{' '.join(derated_cells)}}}\n"
        f"set global_derate_late {global_derates['late']}\n"
        f"set global_derate_early {global_derates['early']}\n")
    print(f"derate_liberty: {settings} written, {len(derated_cells)} cells")


def main():
    parser = argparse.ArgumentParser(description="Write copies of Liberty files whose delay tables carry the "
                                                 "library-cell derates of a constraints file over its global ones.")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True, help="folder of the copies and of derates.tcl")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()
    try:
        write_copies(arguments.sdc, arguments.libraries, arguments.out)
    except (DerateError, OSError, ValueError) as error:
        print(f"derate_liberty: ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
