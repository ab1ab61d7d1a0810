import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

UTILIZATION_TOLERANCE = 0.05
EDGE_TOLERANCE_UM = 0.5
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ROW_HEIGHT = 270
MAX_REPEATERS = 64
SPARE_FLOP = re.compile(r"^spare_(?:c\d+|apb)_flop\d+$")
SPARE_INPUTS = ("D", "SI", "SE")
TIE_CELLS = ("TIEHI", "TIELO")


class CheckError(Exception):
    pass


# SETTINGS
def read_settings(path):
    """Reads the plain `set NAME VALUE` and `set NAME(KEY) VALUE` lines of the flow's settings."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*set\s+(\w+)(?:\((\w+)\))?\s+(.+?)\s*$", line)
        if not match:
            continue
        name, key, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        if key:
            settings.setdefault(name, {})[key] = value
        else:
            settings[name] = value
    return settings


def setting(settings, name, level=None):
    if name not in settings:
        raise CheckError(f"settings: no {name}")
    value = settings[name]
    if isinstance(value, dict):
        if level not in value:
            raise CheckError(f"settings: no {name}({level})")
        return value[level]
    return value


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        current = None
        pin = None
        for raw in Path(path).read_text().splitlines():
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS":
                current["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"rects": [], "use": "SIGNAL"}
                current["pins"][words[1]] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in current["pins"]:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return masters


# DEF
def def_statements(text):
    section = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            words = words[2:]
            if not words:
                continue
        if section is None and len(words) == 2 and words[1].isdigit():
            section = words[0]
            continue
        yield section, words


def read_def(path):
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "special_layers": set()}
    for section, words in def_statements(Path(path).read_text()):
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(row_box(words))
        elif section == "COMPONENTS" and words[0] == "-":
            design["components"][words[1]] = component(words)
        elif section == "PINS" and words[0] == "-":
            design["pins"][words[1]] = pin(words)
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
            design["blockages"].append(blockage(words))
        elif section == "NETS" and words[0] == "-":
            design["nets"][words[1]] = [(words[i + 1], words[i + 2]) for i in range(len(words) - 2)
                                        if words[i] == "(" and words[i + 3] == ")"]
        elif section == "SPECIALNETS":
            design["special_layers"].update(w for w in words if w in LAYER_ORDER)
    for part in ("die", "rows", "components", "pins"):
        if not design[part]:
            raise CheckError(f"{path}: no {part}")
    return design


def row_box(words):
    site_x, site_y = int(words[3]), int(words[4])
    count_x, count_y = int(words[7]), int(words[9])
    step_x = int(words[11])
    return (site_x, site_y, site_x + count_x * step_x, site_y + count_y * ROW_HEIGHT)


def component(words):
    entry = {"master": words[2], "location": None, "orient": None, "halo": None, "status": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            entry["status"] = word
            entry["location"] = (int(words[index + 2]), int(words[index + 3]))
            entry["orient"] = words[index + 5]
        elif word == "HALO":
            offset = 2 if words[index + 1] == "SOFT" else 1
            entry["halo"] = tuple(int(w) for w in words[index + offset:index + offset + 4])
    return entry


def pin(words):
    entry = {"layer": None, "location": None}
    for index, word in enumerate(words):
        if word == "LAYER":
            entry["layer"] = words[index + 1]
        elif word in ("PLACED", "FIXED"):
            entry["location"] = (int(words[index + 2]), int(words[index + 3]))
    return entry


def blockage(words):
    entry = {"component": None, "soft": "+ SOFT" in " ".join(words), "rects": []}
    for index, word in enumerate(words):
        if word == "COMPONENT":
            entry["component"] = words[index + 1]
        elif word == "RECT":
            numbers = [int(w) for w in words[index + 1:index + 9] if re.fullmatch(r"-?\d+", w)]
            entry["rects"].append(tuple(numbers[:4]))
    return entry


# CHECKS
def check_utilization(design, masters, target, failures):
    units = design["units"]
    if not design["rows"]:
        failures.append("utilization: no rows")
        return None
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    used = 0.0
    for name, entry in design["components"].items():
        master = masters.get(entry["master"])
        if master is None:
            failures.append(f"utilization: no LEF for {entry['master']} ({name})")
            continue
        # Spare cells stand outside the planned utilization, which is of the functional cells.
        if master["class"] in ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP") or name.startswith("spare_"):
            continue
        used += master["size"][0] * master["size"][1]
    utilization = used / core_area
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization: {utilization:.1%} of the core, target {target:.0%} within "
                        f"{UTILIZATION_TOLERANCE:.0%}")
    return utilization


def macros_of(design, masters):
    return {name: entry for name, entry in design["components"].items()
            if masters.get(entry["master"], {}).get("class", "").startswith("BLOCK")}


def placed_box(entry, master):
    width, height = master["size"]
    if entry["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return width, height


def check_halos(design, masters, halo_um, failures):
    units = design["units"]
    halo = round(halo_um * units)
    die = design["die"]
    for name, entry in macros_of(design, masters).items():
        if entry["location"] is None:
            failures.append(f"halo: {name} is not placed")
            continue
        width, height = placed_box(entry, masters[entry["master"]])
        x, y = entry["location"]
        box = (x, y, x + round(width * units), y + round(height * units))
        keep_out = (max(die[0], box[0] - halo), max(die[1], box[1] - halo),
                    min(die[2], box[2] + halo), min(die[3], box[3] + halo))
        covered = any(not b["soft"] and b["component"] == name and contains(rect, keep_out)
                      for b in design["blockages"] for rect in b["rects"])
        if not covered and (entry["halo"] is None or min(entry["halo"]) < halo):
            failures.append(f"halo: {name} has no keep-out of {halo_um} um on every side")
        for row in design["rows"]:
            if overlaps(row, keep_out):
                failures.append(f"halo: a row at y {row[1] / units:.3f} runs into the keep-out of {name}")
                break


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def transform(point, orient, width, height):
    x, y = point
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
    }.get(orient)


def check_macro_orientation(design, masters, patterns, failures):
    for name, entry in macros_of(design, masters).items():
        if not any(fnmatch.fnmatch(entry["master"], p) for p in patterns):
            continue
        master = masters[entry["master"]]
        width, height = master["size"]
        if entry["orient"] not in ("N", "S", "FN", "FS"):
            failures.append(f"orientation: {name} is turned ({entry['orient']}), pins must face west")
            continue
        for pin_name, pin_entry in master["pins"].items():
            if pin_entry["use"] in ("POWER", "GROUND"):
                continue
            for rect in pin_entry["rects"]:
                centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
                x, _ = transform(centre, entry["orient"], width, height)
                if x > EDGE_TOLERANCE_UM:
                    failures.append(f"orientation: {name} ({entry['orient']}) has pin {pin_name} "
                                    f"{x:.2f} um from its west edge")
                    break
            else:
                continue
            break


def edge_of(design, location):
    units = design["units"]
    die = design["die"]
    x, y = location
    tolerance = EDGE_TOLERANCE_UM * units
    if abs(y - die[3]) <= tolerance:
        return "north"
    if abs(y - die[1]) <= tolerance:
        return "south"
    if abs(x - die[0]) <= tolerance:
        return "west"
    if abs(x - die[2]) <= tolerance:
        return "east"
    return "inside"


def check_pin_sides(design, edges, failures):
    for name, entry in sorted(design["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        wanted = None
        for edge, prefixes in edges.items():
            if any(name.startswith(prefix) for prefix in prefixes):
                wanted = edge
                break
        if wanted is None:
            failures.append(f"pins: {name} has no planned edge")
            continue
        if entry["location"] is None:
            failures.append(f"pins: {name} is not placed")
            continue
        actual = edge_of(design, entry["location"])
        if actual != wanted:
            failures.append(f"pins: {name} is on the {actual} edge, planned {wanted}")


def check_layers(design, max_layer, max_supply_layer, failures):
    top = LAYER_ORDER.index(max_layer)
    for name, entry in sorted(design["pins"].items()):
        layer = entry["layer"]
        if name in ("VDD", "VSS"):
            continue
        if layer is None or LAYER_ORDER.index(layer) > top:
            failures.append(f"layers: pin {name} on {layer}, above {max_layer}")
    supply_top = LAYER_ORDER.index(max_supply_layer)
    for layer in sorted(design["special_layers"]):
        if LAYER_ORDER.index(layer) > supply_top:
            failures.append(f"layers: supply wires on {layer}, above {max_supply_layer}")


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(words[0])
        else:
            raise CheckError(f"{path}: flop before any chain: {line}")
    return chains


def check_scan(design, chains, max_length, failures, notes):
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin_name in connections:
            pin_net[(instance, pin_name)] = net
    scan_flops = {name for name, entry in design["components"].items() if entry["master"].startswith("SDF")}
    spare_flops = {name for name in scan_flops if SPARE_FLOP.match(name)}
    seen = {}
    for chain in chains:
        flops = chain["flops"]
        label = f"chain {chain['index']}"
        if len(flops) != chain["length"]:
            failures.append(f"scan: {label} lists {len(flops)} flops, its header {chain['length']}")
        if len(flops) > max_length:
            failures.append(f"scan: {label} has {len(flops)} flops, over {max_length}")
        previous = pin_net.get(("PIN", f"scan_in[{chain['index']}]"))
        intact = True
        for flop in flops:
            if flop in seen:
                failures.append(f"scan: {flop} is on {seen[flop]} and {label}")
            seen[flop] = label
            if flop not in scan_flops:
                failures.append(f"scan: {label} lists {flop}, which is no scan flop of the layout")
                intact = False
                continue
            if intact and not buffered_reach(design, pin_net, previous, pin_net.get((flop, "SI"))):
                failures.append(f"scan: {label} is broken before {flop}")
                intact = False
            previous = pin_net.get((flop, "QN"))
        if intact and not buffered_reach(design, pin_net, previous, pin_net.get(("PIN", f"scan_out[{chain['index']}]"))):
            failures.append(f"scan: {label} does not reach scan_out[{chain['index']}]")
    for flop in sorted(scan_flops - spare_flops - set(seen)):
        failures.append(f"scan: {flop} is on no chain")
    for flop in sorted(spare_flops):
        if flop in seen:
            failures.append(f"scan: spare flop {flop} is on {seen[flop]}, spares stay off the chains")
        elif spare_in_use(design, pin_net, flop):
            notes.append(f"scan: spare flop {flop} is used by an ECO and is unscanned")
        else:
            notes.append(f"scan: spare flop {flop} is off the chains")


def spare_in_use(design, pin_net, flop):
    """A spare flop is in use once an input leaves its spare tie cell or its output has a load."""
    def connected(net):
        return [(instance, pin_name) for instance, pin_name in design["nets"].get(net, [])
                if instance == "PIN" or instance in design["components"]]

    for pin_name in SPARE_INPUTS:
        others = [connection for connection in connected(pin_net.get((flop, pin_name))) if connection != (flop, pin_name)]
        tied = any(instance.startswith("spare_") and design["components"][instance]["master"].startswith(TIE_CELLS)
                   for instance, _ in others)
        if others and not tied:
            return True
    return any(connection != (flop, "QN") for connection in connected(pin_net.get((flop, "QN"))))


def buffered_reach(design, pin_net, source, target):
    """Follows a net through the buffers and inverter pairs that placement and repair may put into it."""
    if source is None or target is None:
        return False
    frontier = {(source, False)}
    for _ in range(MAX_REPEATERS):
        if (target, False) in frontier:
            return True
        following = set()
        for net, inverted in frontier:
            for instance, pin_name in design["nets"].get(net, []):
                master = design["components"].get(instance, {}).get("master", "")
                if pin_name != "A" or (instance, "Y") not in pin_net:
                    continue
                if master.startswith("BUF"):
                    following.add((pin_net[(instance, "Y")], inverted))
                elif master.startswith("INV"):
                    following.add((pin_net[(instance, "Y")], not inverted))
        frontier = following
    return False


def check_partition_row(design, masters, partition, instances, max_channel_um, failures):
    units = design["units"]
    placed = []
    for name in instances:
        entry = design["components"].get(name)
        if entry is None or entry["master"] != partition or entry["location"] is None:
            failures.append(f"partitions: {name} is not a placed {partition}")
            return
        placed.append((entry["location"][0], name, entry))
    if [name for _, name, _ in sorted(placed)] != instances:
        failures.append(f"partitions: not in port order west to east: {[n for _, n, _ in sorted(placed)]}")
    width = masters[partition]["size"][0] * units
    ordered = sorted(placed)
    for (x_left, left, _), (x_right, right, _) in zip(ordered, ordered[1:]):
        channel = (x_right - x_left - width) / units
        if channel > max_channel_um or channel < 0:
            failures.append(f"partitions: channel of {channel:.2f} um between {left} and {right}")
    if len({entry["location"][1] for _, _, entry in placed}) != 1:
        failures.append("partitions: not in one row")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", help="the level's locked limits; default signoff/LEVEL.limits.toml")
    parser.add_argument("--lef", action="append", default=[], required=True)
    args = parser.parse_args(argv)

    failures = []
    notes = []
    try:
        settings = read_settings(args.settings)
        limits = tomllib.loads(Path(args.limits or f"signoff/{args.level}.limits.toml").read_text())
        masters = read_lef(args.lef)
        design = read_def(args.def_path)
        chains = read_chains(args.chains)
        partition = setting(settings, "partition_master")
        is_partition = args.level == partition

        max_layer = setting(settings, "max_routing_layer", args.level)
        if max_layer != limits["routing"]["top_layer"]:
            failures.append(f"layers: the flow routes up to {max_layer}, the limits allow {limits['routing']['top_layer']}")
        check_layers(design, max_layer, limits["routing"]["top_supply_layer"], failures)

        if is_partition:
            utilization = check_utilization(design, masters, float(setting(settings, "partition_utilization")), failures)
            edges = {"south": setting(settings, "partition_south_prefixes"),
                     "north": setting(settings, "partition_north_prefixes")}
        else:
            utilization = None
            edges = {"north": setting(settings, "top_north_prefixes"),
                     "south": setting(settings, "top_south_prefixes")}
            instances = setting(settings, "partition_instances")
            check_partition_row(design, masters, partition, instances,
                                float(setting(settings, "max_channel_width")), failures)
        check_halos(design, masters, float(setting(settings, "macro_halo")), failures)
        check_macro_orientation(design, masters, setting(settings, "macro_order"), failures)
        check_pin_sides(design, edges, failures)
        check_scan(design, chains, int(setting(settings, "scan_max_chain_length")), failures, notes)
    except (CheckError, OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"check_floorplan: FAIL {args.level}: cannot check: {error}")
        return 1

    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: {failure}")
    summary = f"{len(design['components'])} components, {len(chains)} chains"
    spares = sum(1 for note in notes if note.startswith("scan: spare flop"))
    if spares:
        summary += f", {spares} spare flops off the chains"
    if utilization is not None:
        summary += f", utilization {utilization:.1%}"
    if failures:
        print(f"check_floorplan: FAIL {args.level}: {len(failures)} problems ({summary})")
        return 1
    print(f"check_floorplan: PASS {args.level} ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
