#!/usr/bin/env python3
import argparse
import re
import sys

SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_ONLY = re.compile(r"^(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "logic", "timeunit", "timeprecision",
}
KEYWORDS = DECLARATIONS | {
    "module", "macromodule", "endmodule", "always", "always_ff", "always_comb", "always_latch",
    "initial", "begin", "end", "if", "else", "case", "endcase", "function", "task", "generate",
    "endgenerate", "for", "specify", "endspecify", "primitive",
    "and", "or", "nand", "nor", "xor", "xnor", "not", "buf", "bufif0", "bufif1", "notif0", "notif1",
}
TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<line_comment>//[^\n]*)
    | (?P<block_comment>/\*.*?\*/)
    | (?P<attribute>\(\*.*?\*\))
    | (?P<directive>`[^\n]*)
    | (?P<escaped>\\\S+)
    | (?P<string>"(?:[^"\\]|\\.)*")
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{},;:.#=+\-*/?~&|^!<>@])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            snippet = text[position:position + 30].split("\n")[0]
            raise NetlistError(f"{path}:{line}: cannot read '{snippet}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append((value[1:], line, True))
        elif kind == "name":
            tokens.append((value, line, value not in KEYWORDS))
        elif kind in ("number", "string", "symbol"):
            tokens.append((value, line, False))
        line += value.count("\n")
        position = match.end()
    return tokens


def skip_statement(tokens, index):
    depth = 0
    while index < len(tokens):
        value = tokens[index][0]
        if value in "([{":
            depth += 1
        elif value in ")]}":
            depth -= 1
        elif value == ";" and depth == 0:
            return index + 1
        index += 1
    raise NetlistError("statement without ';' at the end of the file")


def skip_group(tokens, index, path):
    if index >= len(tokens) or tokens[index][0] != "(":
        line = tokens[index][1] if index < len(tokens) else "end"
        raise NetlistError(f"{path}:{line}: expected '('")
    depth = 0
    while index < len(tokens):
        value = tokens[index][0]
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise NetlistError(f"{path}: unclosed '(' at the end of the file")


def parse_instances(tokens, index, path):
    """Read 'TYPE [#(...)] NAME [range] (...) {, NAME (...)} ;' and return type, count, next index."""
    cell_type, line, _ = tokens[index]
    index += 1
    if index < len(tokens) and tokens[index][0] == "#":
        index = skip_group(tokens, index + 1, path)
    count = 0
    while True:
        if index >= len(tokens) or not tokens[index][2]:
            raise NetlistError(f"{path}:{line}: cannot read the instance of {cell_type}")
        index += 1
        if tokens[index][0] == "[":
            while tokens[index][0] != "]":
                index += 1
            index += 1
        index = skip_group(tokens, index, path)
        count += 1
        if tokens[index][0] == ";":
            return cell_type, count, index + 1
        if tokens[index][0] != ",":
            raise NetlistError(f"{path}:{tokens[index][1]}: expected ';' after an instance of {cell_type}")
        index += 1


def parse_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read(), path)
    modules = {}
    index = 0
    while index < len(tokens):
        value, line, _ = tokens[index]
        if value not in ("module", "macromodule"):
            raise NetlistError(f"{path}:{line}: expected 'module', found '{value}'")
        name = tokens[index + 1][0]
        index = skip_statement(tokens, index + 2)
        cells = {}
        while True:
            if index >= len(tokens):
                raise NetlistError(f"{path}: module {name} has no 'endmodule'")
            value, line, _ = tokens[index]
            if value == "endmodule":
                index += 1
                break
            if value in DECLARATIONS:
                index = skip_statement(tokens, index)
            elif tokens[index][2]:
                cell_type, count, index = parse_instances(tokens, index, path)
                cells[cell_type] = cells.get(cell_type, 0) + count
            else:
                raise NetlistError(f"{path}:{line}: cannot read the statement at '{value}'")
        modules[name] = cells
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def flatten(modules, top):
    counts = {}

    def visit(name, factor, path):
        if name in path:
            raise NetlistError(f"module {name} instantiates itself")
        for cell_type, count in modules[name].items():
            if cell_type in modules:
                visit(cell_type, factor * count, path + (name,))
            else:
                counts[cell_type] = counts.get(cell_type, 0) + factor * count

    visit(top, 1, ())
    return counts


def find_top(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlist")
        return top
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top among {' '.join(sorted(tops))}, give --top")
    return tops[0]


def read_list(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                words = line.split()
                names[words[0]] = words[1] if len(words) > 1 else ""
    if not names:
        raise NetlistError(f"{path} lists no cell")
    return names


def main():
    parser = argparse.ArgumentParser(
        description="Check a gate-level netlist against the approved cell set and the SLVT cap.",
        epilog="Instances of modules that the netlist defines are counted through, so a hierarchical "
               "netlist is judged as a whole. The SLVT share counts instances of cells ending in "
               f"{SLVT_SUFFIX} over all standard-cell instances of the level. Physical-only cells "
               "(TAPCELL, FILLER, DECAP) and the allowed macros and partitions are left out of both "
               "counts. Exit 0 passes, 1 fails a check, 2 means the check could not run.")
    parser.add_argument("netlist")
    parser.add_argument("--approved", default="cellset/approved.txt")
    parser.add_argument("--removed", default="cellset/removed.txt",
                        help="the removed cells with their classes, to say why a cell is refused")
    parser.add_argument("--allow", action="append", default=[], metavar="CELL",
                        help="a macro or hardened partition that may be instantiated (repeat)")
    parser.add_argument("--top", help="the top module, if the netlist holds several tops")
    parser.add_argument("--slvt-cap", type=float, default=25.0, metavar="PERCENT")
    args = parser.parse_args()

    try:
        approved = read_list(args.approved)
        removed = read_list(args.removed)
        try:
            modules = parse_netlist(args.netlist)
        except IndexError:
            raise NetlistError(f"{args.netlist} ends inside a statement")
        top = find_top(modules, args.top)
        counts = flatten(modules, top)
    except (NetlistError, OSError) as error:
        print(f"check_cells: {error}", file=sys.stderr)
        return 2

    rows = {"RVT": 0, "LVT": 0, "SLVT": 0, "physical only": 0, "macros and partitions": 0}
    refused = {}
    for cell_type, count in counts.items():
        if cell_type in args.allow:
            rows["macros and partitions"] += count
        elif cell_type not in approved:
            refused[cell_type] = count
        elif PHYSICAL_ONLY.match(cell_type):
            rows["physical only"] += count
        else:
            rows[{"R": "RVT", "L": "LVT", "SL": "SLVT"}[FLAVOUR.search(cell_type).group(1)]] += count
    standard = rows["RVT"] + rows["LVT"] + rows["SLVT"]
    share = 100.0 * rows["SLVT"] / standard if standard else 0.0

    print(f"{args.netlist} (top {top})")
    print(f"  {'instances':<24}{'count':>9}{'share':>9}")
    for label in ("RVT", "LVT", "SLVT"):
        part = 100.0 * rows[label] / standard if standard else 0.0
        print(f"  {label:<24}{rows[label]:>9}{part:>8.1f}%")
    for label in ("physical only", "macros and partitions"):
        print(f"  {label:<24}{rows[label]:>9}{'excluded':>9}")
    print(f"  {'not approved':<24}{sum(refused.values()):>9}")

    failed = False
    for cell_type in sorted(refused):
        count = refused[cell_type]
        reason = f"removed as {removed[cell_type]}" if cell_type in removed else "not in the approved set"
        print(f"FAIL: {count} instance{'s' if count != 1 else ''} of {cell_type}, {reason}")
        failed = True
    if share > args.slvt_cap:
        print(f"FAIL: SLVT share {share:.1f}% of {standard} standard cells is above {args.slvt_cap:g}%")
        failed = True
    if standard == 0 and not refused:
        print("FAIL: the netlist holds no standard cell")
        failed = True
    if failed:
        return 1
    print(f"PASS: {standard} standard cells, all approved, SLVT {share:.1f}% (cap {args.slvt_cap:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
