#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from check_floorplan import CheckError, component, def_statements, row_box

SPARE = re.compile(r"^spare_(c\d+|apb)_([a-z]+\d*)$")
COMBINATIONAL = {
    "inv2": "INVx2_ASAP7_75t_R", "inv4": "INVx4_ASAP7_75t_R", "buf2": "BUFx2_ASAP7_75t_R",
    "buf4": "BUFx4_ASAP7_75t_R", "nand2": "NAND2x1_ASAP7_75t_R", "nor2": "NOR2x1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R", "or2": "OR2x2_ASAP7_75t_R", "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R", "xor2": "XOR2x1_ASAP7_75t_R", "xnor2": "XNOR2x1_ASAP7_75t_R",
}
FLOP = re.compile(r"^flop\d+$")
FLOP_MASTER = "SDFHx1_ASAP7_75t_R"
OTHER_MASTERS = {"gate": "ICGx1_ASAP7_75t_R", "tiehi": "TIEHIx1_ASAP7_75t_R", "tielo": "TIELOx1_ASAP7_75t_R"}
TIES = ("tiehi", "tielo")
FULL_CLUSTER = set(COMBINATIONAL) | {"flop0", "flop1", "gate"} | set(TIES)
CHANNEL_CLUSTER = set(COMBINATIONAL) | set(TIES)
CLOCKED = ("gate",)
LOW_PINS = ("SE", "ENA")
CLOCK_PIN = "CLK"
SUPPLY_USES = ("POWER", "GROUND")

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP", "CORE ANTENNACELL")
PHYSICAL_NAME = re.compile(r"^(?:TAPCELL|FILLER|DECAP)")
SLVT_SUFFIX = "_SL"

# Clock tree cells that a spare's clock may pass on its way back to the port
CLOCK_REPEATERS = ("BUF", "HB", "INV", "CKINV")
INVERTERS = ("INV", "CKINV")
CLOCK_GATES = ("ICG",)
MAX_CLOCK_STAGES = 64


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = current = pin = None
        for raw in Path(path).read_text().splitlines():
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                current = masters[name] = {"class": "", "size": None, "pins": {}}
                pin = None
            elif current is None:
                continue
            elif words[0] == "END" and words[1:2] == [name]:
                current = pin = None
            elif words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = current["pins"][words[1]] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and words[1:2] and words[1] in current["pins"]:
                pin = None
    if not masters:
        raise CheckError(f"no MACRO in {' '.join(paths)}")
    return masters


# DEF
def connections(words, path):
    found = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise CheckError(f"{path}: net {words[1]}: cannot read '{' '.join(words[index:index + 4])}'")
        found.append((words[index + 1], words[index + 2]))
        index += 4
    return found


def read_layout(path, with_nets=True):
    text = Path(path).read_text()
    layout = {"units": 1000, "rows": [], "components": {}, "pins": {}, "nets": {}}
    ended = False
    for section, words in def_statements(text):
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[0] == "ROW":
                layout["rows"].append(row_box(words))
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
        elif section in ("COMPONENTS", "PINS", "NETS") and words[0] != "-":
            raise CheckError(f"{path}: cannot read '{' '.join(words[:6])}' in {section}")
        elif section == "COMPONENTS":
            layout["components"][words[1]] = component(words)
        elif section == "PINS":
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            layout["pins"][words[1]] = direction
        elif section == "NETS" and with_nets:
            layout["nets"][words[1]] = connections(words, path)
    if not ended:
        raise CheckError(f"{path}: no END DESIGN, the file is cut short")
    sections = [("COMPONENTS", "components"), ("PINS", "pins")] + ([("NETS", "nets")] if with_nets else [])
    for section, part in sections:
        header = re.search(rf"^\s*{section}\s+(\d+)\s*;", text, re.M)
        if not header:
            raise CheckError(f"{path}: no {section}")
        if int(header.group(1)) != len(layout[part]):
            raise CheckError(f"{path}: {section} declares {header.group(1)}, {len(layout[part])} were read")
    if not layout["rows"]:
        raise CheckError(f"{path}: no rows")
    return layout


def master_of(layout, masters, instance):
    name = layout["components"][instance]["master"]
    if name not in masters:
        raise CheckError(f"no LEF for {name} ({instance})")
    return masters[name]


def cell_type(name, master):
    """'physical', 'standard' or 'block' (a macro or a hardened partition)."""
    if not master["class"].startswith("CORE"):
        return "block"
    if master["class"] in PHYSICAL_CLASSES or PHYSICAL_NAME.match(name):
        return "physical"
    return "standard"


def centre(layout, masters, instance):
    entry = layout["components"][instance]
    master = master_of(layout, masters, instance)
    if master["size"] is None:
        raise CheckError(f"no SIZE for {entry['master']}")
    width, height = master["size"]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = entry["location"]
    units = layout["units"]
    return x / units + width / 2, y / units + height / 2


def expected_master(kind):
    if FLOP.match(kind):
        return FLOP_MASTER
    return COMBINATIONAL.get(kind) or OTHER_MASTERS.get(kind)


def find_spares(layout):
    """Spares by name, each with its group and kind, and the names that look like spares but are not."""
    spares = {}
    unreadable = []
    for name in layout["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match and expected_master(match.group(2)):
            spares[name] = (match.group(1), match.group(2))
        else:
            unreadable.append(name)
    return spares, sorted(unreadable)


# CONNECTIONS
class Nets:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        for net, pins in layout["nets"].items():
            for instance, pin_name in pins:
                if instance != "PIN" and instance not in layout["components"]:
                    raise CheckError(f"net {net} names {instance}, which is no component")
                self.net_of[(instance, pin_name)] = net

    def direction(self, instance, pin_name):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout["pins"].get(pin_name), "INOUT")
        pin = master_of(self.layout, self.masters, instance)["pins"].get(pin_name)
        return pin["direction"] if pin else None

    def drivers(self, net):
        return [(instance, pin_name) for instance, pin_name in self.layout["nets"].get(net, [])
                if self.direction(instance, pin_name) == "OUTPUT"]

    def signal_pins(self, instance):
        master = master_of(self.layout, self.masters, instance)
        return sorted((name, pin["direction"]) for name, pin in master["pins"].items() if pin["use"] not in SUPPLY_USES)


def describe(connection):
    instance, pin_name = connection
    return f"port {pin_name}" if instance == "PIN" else f"{instance}/{pin_name}"


def check_connections(nets, spares, failures):
    """Ties and open outputs. Returns the spares that an ECO uses, each with what shows it."""
    used = {}
    for name in sorted(spares):
        group, kind = spares[name]
        for pin_name, direction in nets.signal_pins(name):
            net = nets.net_of.get((name, pin_name))
            if direction == "OUTPUT":
                loads = [c for c in nets.layout["nets"].get(net, []) if c != (name, pin_name)]
                if kind in TIES:
                    loads = [c for c in loads if c[0] not in spares]
                if loads:
                    used.setdefault(name, []).append(f"{pin_name} drives {describe(loads[0])}")
                continue
            if pin_name == CLOCK_PIN:
                continue
            if net is None:
                failures.append(f"{name}: input {pin_name} is not tied")
                continue
            sources = nets.drivers(net)
            if not sources:
                failures.append(f"{name}: input {pin_name} is on {net}, which nothing drives")
                continue
            if len(sources) > 1:
                failures.append(f"{name}: input {pin_name} is on {net}, which {len(sources)} pins drive")
                continue
            source = sources[0][0]
            if source in spares and spares[source][1] in TIES:
                if spares[source][0] != group:
                    failures.append(f"{name}: input {pin_name} is tied by {source} of another group")
                elif pin_name in LOW_PINS and spares[source][1] != "tielo":
                    failures.append(f"{name}: {pin_name} is tied high by {source}, it must be tied low")
            else:
                used.setdefault(name, []).append(f"{pin_name} on {net} from {describe(sources[0])}")
    return used


def trace_clock(nets, instance):
    """The port that a clock pin traces back to through buffers and inverters, and whether it arrives inverted."""
    net = nets.net_of.get((instance, CLOCK_PIN))
    inverted = False
    for _ in range(MAX_CLOCK_STAGES):
        if net is None:
            return None, "has no net"
        sources = nets.drivers(net)
        if len(sources) != 1:
            return None, f"is on {net}, which {len(sources)} pins drive"
        source, _ = sources[0]
        if source == "PIN":
            return sources[0][1], inverted
        cell = nets.layout["components"][source]["master"]
        if cell.startswith(CLOCK_GATES):
            return None, f"passes the clock gate {source}"
        if not cell.startswith(CLOCK_REPEATERS):
            return None, f"is driven by {source} ({cell}), which is no clock buffer"
        inputs = [pin_name for pin_name, direction in nets.signal_pins(source) if direction == "INPUT"]
        if len(inputs) != 1:
            return None, f"passes {source} ({cell}), which has {len(inputs)} inputs"
        inverted ^= cell.startswith(INVERTERS)
        net = nets.net_of.get((source, inputs[0]))
    return None, f"passes more than {MAX_CLOCK_STAGES} stages"


def check_clocks(nets, spares, clocks, failures):
    for name in sorted(spares):
        group, kind = spares[name]
        if not (FLOP.match(kind) or kind in CLOCKED):
            continue
        wanted = clocks["apb" if group == "apb" else "core"]
        port, detail = trace_clock(nets, name)
        if port is None:
            failures.append(f"{name}: clock pin {CLOCK_PIN} {detail}")
        elif port != wanted:
            failures.append(f"{name}: clock pin {CLOCK_PIN} reaches port {port}, expected {wanted}")
        elif detail:
            failures.append(f"{name}: clock pin {CLOCK_PIN} reaches {port} inverted")


# GROUPS
def check_groups(layout, masters, spares, channel_clusters, failures):
    groups = {}
    for name, (group, kind) in spares.items():
        groups.setdefault(group, {})[kind] = name
    full = channel = 0
    for group in sorted(groups):
        kinds = set(groups[group])
        label = f"group {group}"
        if group == "apb":
            flops = sorted(kind for kind in kinds if FLOP.match(kind))
            if len(flops) < 2:
                failures.append(f"{label} has {len(flops)} flops, at least 2 are needed")
            if "tielo" not in kinds:
                failures.append(f"{label} has no tielo")
            extra = kinds - set(flops) - {"tielo"}
        else:
            if kinds & {"flop0", "flop1", "gate"} or not channel_clusters:
                wanted = FULL_CLUSTER
                full += 1
            else:
                wanted = CHANNEL_CLUSTER
                channel += 1
            missing = wanted - kinds
            if missing:
                failures.append(f"{label} lacks {' '.join(sorted(missing))}")
            extra = kinds - wanted
        if extra:
            failures.append(f"{label} holds {' '.join(sorted(extra))}, which it may not")

    for name, (group, kind) in sorted(spares.items()):
        entry = layout["components"][name]
        wanted = expected_master(kind)
        if entry["master"].endswith(SLVT_SUFFIX):
            failures.append(f"{name} is SLVT ({entry['master']}), expected {wanted}")
        elif entry["master"] != wanted:
            failures.append(f"{name} is {entry['master']}, expected {wanted}")
        if entry["status"] != "FIXED":
            failures.append(f"{name} is {entry['status'] or 'not placed'}, not FIXED")
        master_of(layout, masters, name)
    return groups, full, channel


# SPREAD
def nearest(point, targets):
    """Smallest Manhattan distance from point to any of the targets."""
    x, y = point
    return min((abs(x - tx) + abs(y - ty) for tx, ty in targets), default=float("inf"))


def cluster_span(points):
    """Bounds of the points in the rotated coordinates (x + y, x - y), where the Manhattan distance to the
    farthest point is the largest offset to a bound."""
    sums = [x + y for x, y in points]
    differences = [x - y for x, y in points]
    return min(sums), max(sums), min(differences), max(differences)


def farthest(point, span):
    total, difference = point[0] + point[1], point[0] - point[1]
    return max(total - span[0], span[1] - total, difference - span[2], span[3] - difference)


def footprint(layout, masters, names):
    """Bounding box of the cells, from their centres and sizes."""
    boxes = []
    for name in names:
        x, y = centre(layout, masters, name)
        width, height = master_of(layout, masters, name)["size"]
        if layout["components"][name]["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((x - width / 2, y - height / 2, x + width / 2, y + height / 2))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def to_box(point, box):
    x, y = point
    return max(box[0] - x, 0.0, x - box[2]) + max(box[1] - y, 0.0, y - box[3])


def worst(values):
    """The largest distance and its cell, from (distance, cell) pairs."""
    return max(values, default=(0.0, None))


def check_spread(layout, masters, groups, used, logic_cells, limits, failures):
    placed = layout["components"]

    def available(name):
        return name is not None and name not in used and placed[name]["location"] is not None

    spans = []
    boxes = []
    flops = []
    gates = []
    for group, kinds in groups.items():
        if group == "apb":
            continue
        combinational = [kinds.get(kind) for kind in COMBINATIONAL]
        if all(available(name) for name in combinational):
            spans.append(cluster_span([centre(layout, masters, name) for name in combinational]))
            boxes.append(footprint(layout, masters, [name for name in kinds.values() if available(name)]))
        flops += [centre(layout, masters, kinds[kind]) for kind in kinds if FLOP.match(kind) and available(kinds[kind])]
        if available(kinds.get("gate")):
            gates.append(centre(layout, masters, kinds["gate"]))

    # A cell's reach to a cluster is measured to the cluster's footprint. The distance to the farthest
    # combinational spare of the nearest complete cluster is printed beside it and not judged.
    combinational_reach = []
    every_type_reach = []
    flop_reach = []
    gate_reach = []
    for name in logic_cells:
        point = centre(layout, masters, name)
        combinational_reach.append((min((to_box(point, box) for box in boxes), default=float("inf")), name))
        every_type_reach.append((min((farthest(point, span) for span in spans), default=float("inf")), name))
        flop_reach.append((nearest(point, flops), name))
        gate_reach.append((nearest(point, gates), name))

    reaches = {}
    distance, cell = worst(every_type_reach)
    reaches["every type, not judged"] = (distance, cell, None, 0)
    for label, values, limit, what in (
            ("combinational reach", combinational_reach, limits["logic"], "a complete cluster's footprint"),
            ("flop reach", flop_reach, limits["flop"], "a spare flop"),
            ("gate reach", gate_reach, limits["gate"], "a spare clock gate")):
        distance, cell = worst(values)
        beyond = sum(1 for value, _ in values if value > limit)
        reaches[label] = (distance, cell, limit, beyond)
        if beyond:
            failures.append(f"{beyond} logic cells lie farther than {limit:g} um from {what}, the worst "
                            f"{cell} at {distance:.2f} um")
    return reaches, len(spans)


def check_apb(layout, masters, groups, standard, prefix, limit, failures):
    if "apb" not in groups:
        failures.append("no apb group, the APB block needs at least 2 spare flops on its clock")
    flops = sorted(name for kind, name in groups.get("apb", {}).items() if FLOP.match(kind))
    block = [centre(layout, masters, name) for name in standard if name.startswith(prefix)]
    if not block:
        failures.append(f"no placed cell of the APB block (prefix {prefix})")
        return None
    distances = []
    for name in flops:
        if layout["components"][name]["location"] is None:
            continue
        distance = nearest(centre(layout, masters, name), block)
        distances.append((distance, name))
        if distance > limit:
            failures.append(f"{name} is {distance:.2f} um from the APB block, more than {limit:g} um")
    return worst(distances)


# REPORT
def kind_order(kinds):
    flops = sorted((kind for kind in kinds if FLOP.match(kind)), key=lambda kind: int(kind[4:]))
    return [kind for kind in COMBINATIONAL if kind in kinds] + flops + \
        [kind for kind in ("gate",) + TIES if kind in kinds]


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Check the spare cells of a level's final layout: the mix and masters of each group, ties, "
                    "open outputs, clocks, their share of the placed cells and their spread over the logic.",
        epilog="Spares are the instances named spare_<group>_<kind>, in clusters cNN and, at the top, the apb group. "
               "Logic cells are the placed standard cells that are neither spares nor physical-only (taps, "
               "fillers, decaps). A spare that an ECO uses (an input off its tie net, or an output with a load) is "
               "reported and counts for nothing in the spread. The flop and gate reach count the clusters' spares, not the "
               "apb group's. Distances are Manhattan, centre to centre. Exit 0 passes, 1 fails a check, 2 means the "
               "check could not run.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--channel-clusters", action="store_true",
                        help="clusters without flops and clock gate may stand in the channels (top only)")
    parser.add_argument("--apb-prefix", metavar="PREFIX",
                        help="name prefix of the APB block's cells; the level then needs the apb group")
    parser.add_argument("--core-clock", default="clk", metavar="PORT")
    parser.add_argument("--apb-clock", default="apb_clk", metavar="PORT")
    parser.add_argument("--max-share", type=float, default=2.0, metavar="PERCENT",
                        help="spares over all placed standard cells")
    parser.add_argument("--logic-reach", type=float, default=20.0, metavar="UM")
    parser.add_argument("--flop-reach", type=float, default=40.0, metavar="UM")
    parser.add_argument("--gate-reach", type=float, default=40.0, metavar="UM")
    parser.add_argument("--apb-reach", type=float, default=40.0, metavar="UM")
    parser.add_argument("--exempt", action="append", default=[], metavar="X0,Y0,X1,Y1",
                        help="an area in um whose cells are reported apart and not held to the reach")
    args = parser.parse_args(argv)

    failures = []
    try:
        masters = read_lef(args.lef)
        layout = read_layout(args.def_path)
        nets = Nets(layout, masters)
        spares, unreadable = find_spares(layout)
        for name in unreadable:
            failures.append(f"{name} is no spare_<group>_<kind> of a known kind")

        standard = []
        for name, entry in layout["components"].items():
            if entry["location"] is not None and cell_type(entry["master"], master_of(layout, masters, name)) == "standard":
                standard.append(name)
        logic_cells = [name for name in standard if name not in spares and not name.startswith("spare_")]
        exempt_areas = [tuple(float(value) for value in area.split(",")) for area in args.exempt]
        if any(len(area) != 4 for area in exempt_areas):
            raise CheckError("an exempt area needs x0,y0,x1,y1")

        def exempt(name):
            x, y = centre(layout, masters, name)
            return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in exempt_areas)

        exempt_cells = [name for name in logic_cells if exempt(name)]
        logic_cells = [name for name in logic_cells if name not in set(exempt_cells)]
        share = 100.0 * len(spares) / len(standard) if standard else 0.0

        reaches = {}
        apb = None
        groups, full, channel = {}, 0, 0
        used = {}
        if not spares:
            failures.append("the layout holds no spare cell (no instance named spare_<group>_<kind>)")
        else:
            groups, full, channel = check_groups(layout, masters, spares, args.channel_clusters, failures)
            used = check_connections(nets, spares, failures)
            check_clocks(nets, spares, {"core": args.core_clock, "apb": args.apb_clock}, failures)
            if share > args.max_share:
                failures.append(f"{len(spares)} spares are {share:.2f}% of {len(standard)} placed cells, "
                                f"more than {args.max_share:g}%")
            limits = {"logic": args.logic_reach, "flop": args.flop_reach, "gate": args.gate_reach}
            reaches, complete = check_spread(layout, masters, groups, used, logic_cells, limits, failures)
            if exempt_cells:
                exempt_reaches, _ = check_spread(layout, masters, groups, used, exempt_cells,
                                                 {"logic": float("inf"), "flop": float("inf"), "gate": float("inf")}, [])
                for label in ("combinational reach", "flop reach", "gate reach"):
                    distance, cell, _, _ = exempt_reaches[label]
                    reaches[f"{label}, exempt"] = (distance, cell, None, len(exempt_cells))
            if not complete:
                failures.append("no cluster has all twelve combinational spares placed and unused")
            if args.apb_prefix:
                apb = check_apb(layout, masters, groups, standard, args.apb_prefix, args.apb_reach, failures)
            elif "apb" in groups:
                failures.append("spares of the apb group at a level without --apb-prefix")
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_spares: FAIL {args.level}: cannot check: {error}")
        return 2

    print(f"Spare cells of {args.level} ({args.def_path})")
    print(f"  {'kind':<8}{'master':<24}{'count':>7}{'used':>6}")
    kinds = {}
    for name, (_, kind) in spares.items():
        count = kinds.setdefault(kind, [0, 0])
        count[0] += 1
        count[1] += name in used
    for kind in kind_order(kinds):
        print(f"  {kind:<8}{expected_master(kind):<24}{kinds[kind][0]:>7}{kinds[kind][1]:>6}")
    apb_flops = sum(1 for kind in groups.get("apb", {}) if FLOP.match(kind))
    print(f"  {'groups':<26}full clusters {full}, channel clusters {channel}, "
          + (f"apb group with {apb_flops} flops" if "apb" in groups else "no apb group"))
    print(f"  {'spare cells':<26}{len(spares)} of {len(standard)} placed cells, {share:.2f}% "
          f"(at most {args.max_share:g}%)")
    for label, (distance, cell, limit, beyond) in reaches.items():
        where = f" at {cell}" if cell else ""
        if label.endswith(", exempt"):
            print(f"  {label:<30}{distance:.2f} um{where} (not judged, {beyond} cells in the exempt areas)")
        elif limit is None:
            print(f"  {label:<30}{distance:.2f} um{where} (to every combinational spare of one cluster)")
        else:
            print(f"  {label:<30}{distance:.2f} um{where} (at most {limit:g} um, {beyond} cells beyond)")
    if apb and apb[1]:
        print(f"  {'apb flop reach':<26}{apb[0]:.2f} um at {apb[1]} (at most {args.apb_reach:g} um from the APB block)")
    print()
    for name in sorted(used):
        print(f"check_spares: {name} is used by an ECO: {', '.join(used[name])}")
    for failure in failures:
        print(f"check_spares: FAIL {args.level}: {failure}")
    if failures:
        print(f"check_spares: FAIL {args.level}: {len(failures)} problem{'s' if len(failures) != 1 else ''}")
        return 1
    print(f"check_spares: PASS {args.level} ({len(spares)} spares, {len(used)} used)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
