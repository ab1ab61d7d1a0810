#!/usr/bin/env python3
import argparse
import glob
import gzip
import math
import os
import re
import sys

UNCERTAINTY_PS = 35.0
DERATE = 0.05
CLOCK_SLEW_PS = 40.0
GROUPS = ("SEQ", "SIMPLE", "AO", "OA", "INVBUF")
SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class KitError(Exception):
    pass


# LIBERTY READING

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_block(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise KitError(f"unbalanced braces in cell {name}")


def parse_group(tokens, position):
    # A group is "kind (args) { statements }", read from tokens[position].
    kind = tokens[position]
    position += 2
    args = []
    while tokens[position] != ")":
        if tokens[position] != ",":
            args.append(tokens[position].strip('"'))
        position += 1
    position += 2
    group = {"kind": kind, "args": args, "attrs": {}, "groups": []}
    while tokens[position] != "}":
        word = tokens[position]
        if tokens[position + 1] == ":":
            # Some kit cells leave out the semicolon after a simple attribute.
            group["attrs"][word] = tokens[position + 2].strip('"')
            position += 4 if tokens[position + 3] == ";" else 3
        elif tokens[position + 1] == "(":
            closing = tokens.index(")", position)
            if tokens[closing + 1] == "{":
                child, position = parse_group(tokens, position)
                group["groups"].append(child)
            else:
                values = [value.strip('"') for value in tokens[position + 2:closing] if value != ","]
                group["attrs"][word] = values
                position = closing + 2 if tokens[closing + 1] == ";" else closing + 1
        else:
            raise KitError(f"unparsed Liberty statement at {word!r}")
    return group, position + 1


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


class Table:
    def __init__(self, group):
        self.rows = numbers(group["attrs"]["index_1"])
        self.columns = numbers(group["attrs"]["index_2"])
        flat = numbers(group["attrs"]["values"])
        width = len(self.columns)
        self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.rows))]

    @staticmethod
    def bracket(axis, value):
        index = 0
        while index < len(axis) - 2 and value > axis[index + 1]:
            index += 1
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    def lookup(self, row_value, column_value):
        # Bilinear, and linear beyond the last point as a timer does.
        row, row_part = self.bracket(self.rows, row_value)
        column, column_part = self.bracket(self.columns, column_value)
        low = self.values[row][column] + column_part * (self.values[row][column + 1] - self.values[row][column])
        high = self.values[row + 1][column] + column_part * (self.values[row + 1][column + 1] - self.values[row + 1][column])
        return low + row_part * (high - low)


class Cell:
    def __init__(self, group):
        self.name = group["args"][0]
        self.area = float(group["attrs"].get("area", "0"))
        self.capacitance = {}
        self.arcs = {}
        self.setup = []
        for pin in (child for child in group["groups"] if child["kind"] == "pin"):
            name = pin["args"][0]
            if "capacitance" in pin["attrs"]:
                self.capacitance[name] = max(float(pin["attrs"].get(key, pin["attrs"]["capacitance"]))
                                             for key in ("rise_capacitance", "fall_capacitance"))
            for timing in (child for child in pin["groups"] if child["kind"] == "timing"):
                tables = {child["kind"]: Table(child) for child in timing["groups"] if "index_2" in child["attrs"]}
                kind = timing["attrs"].get("timing_type", "combinational")
                if kind == "setup_rising":
                    self.setup.append(tables)
                elif kind in ("combinational", "rising_edge"):
                    sense = timing["attrs"].get("timing_sense", "non_unate")
                    self.arcs.setdefault((timing["attrs"]["related_pin"], name), []).append((sense, tables))


class Kit:
    def __init__(self, directory, corner):
        self.directory = directory
        self.corner = corner
        self.texts = {}
        self.cells = {}

    def library_texts(self, flavour):
        if flavour not in self.texts:
            paths = []
            for group in GROUPS:
                found = sorted(glob.glob(os.path.join(
                    self.directory, f"asap7sc7p5t_{group}_{flavour}_{self.corner}_nldm_*.lib*")))
                if not found:
                    raise KitError(f"no {group} {flavour} {self.corner} Liberty in {self.directory}")
                paths.append(found[0])
            self.texts[flavour] = [(os.path.basename(path), read_text(path)) for path in paths]
        return self.texts[flavour]

    def cell(self, name):
        if name not in self.cells:
            flavour = SUFFIX[name.rsplit("_", 1)[1]]
            for _, text in self.library_texts(flavour):
                block = cell_block(text, name)
                if block:
                    self.cells[name] = Cell(parse_group(TOKEN.findall(block.replace("\\\n", " ")), 0)[0])
                    break
            else:
                raise KitError(f"cell {name} not found in the {flavour} {self.corner} Liberty")
        return self.cells[name]


def read_wire_rc(path):
    layers = {}
    for line in read_text(path).splitlines():
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line.strip())
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not layers:
        raise KitError(f"no layer RC found in {path}")
    return layers


# LOOP DESCRIPTIONS
#
# A stage is (label, cell, input pin, loads, wire). Loads are (cell, pin, count)
# at the far end of the wire. A wire is (layer, length to the far load in um,
# further branch length in um whose capacitance is added at the far end).

def cell_name(base, flavour):
    return f"{base}_ASAP7_75t_{flavour}"


def local_loop():
    flop = cell_name("SDFHx1", "L")
    return {
        "title": "Local loop (ready flop to own-queue wakeup)",
        "launch": (flop, "CLK", "QN", [(cell_name("NOR3x1", "L"), "A", 1)], ("M2", 3, 0)),
        "stages": [
            ("all sources ready", cell_name("NOR3x1", "L"), "A", [(cell_name("NAND2x2", "L"), "A", 1)], ("M2", 2, 0)),
            ("request, to select block", cell_name("NAND2x2", "L"), "A", [(cell_name("INVx6", "SL"), "A", 1)], ("M5", 60, 0)),
            ("request fan-out", cell_name("INVx6", "SL"), "A", [(cell_name("AOI22x1", "SL"), "A1", 31), (cell_name("NOR3x1", "SL"), "C", 1)], ("M3", 20, 0)),
            ("select, older pairs", cell_name("AOI22x1", "SL"), "A1", [(cell_name("NAND2x1", "SL"), "A", 1)], ("M2", 2, 0)),
            ("select, older of 4", cell_name("NAND2x1", "SL"), "A", [(cell_name("NOR2x1", "SL"), "A", 1)], ("M2", 2, 0)),
            ("select, older of 8", cell_name("NOR2x1", "SL"), "A", [(cell_name("NAND2x1", "SL"), "A", 1)], ("M2", 3, 0)),
            ("select, older of 16", cell_name("NAND2x1", "SL"), "A", [(cell_name("NOR3x2", "SL"), "A", 1)], ("M2", 4, 0)),
            ("grant", cell_name("NOR3x2", "SL"), "A", [(cell_name("AOI22x1", "SL"), "A1", 10)], ("M3", 10, 0)),
            ("tag mux, pairs", cell_name("AOI22x1", "SL"), "A1", [(cell_name("NAND2x1", "SL"), "A", 1)], ("M2", 4, 0)),
            ("tag mux, 4", cell_name("NAND2x1", "SL"), "A", [(cell_name("NOR2x1", "SL"), "A", 1)], ("M2", 4, 0)),
            ("tag mux, 8", cell_name("NOR2x1", "SL"), "A", [(cell_name("NAND2x1", "SL"), "A", 1)], ("M2", 6, 0)),
            ("tag mux, 16", cell_name("NAND2x1", "SL"), "A", [(cell_name("NOR2x1", "SL"), "A", 1)], ("M2", 6, 0)),
            ("winner tag bit", cell_name("NOR2x1", "SL"), "A", [(cell_name("BUFx12f", "SL"), "A", 1)], ("M2", 3, 0)),
            ("tag trunk, half array", cell_name("BUFx12f", "SL"), "A", [(cell_name("BUFx4", "SL"), "A", 8)], ("M5", 60, 60)),
            ("tag branch, 12 sources", cell_name("BUFx4", "SL"), "A", [(cell_name("XOR2x1", "SL"), "B", 12)], ("M3", 15, 0)),
            ("compare bit", cell_name("XOR2x1", "SL"), "B", [(cell_name("NOR2x1", "SL"), "A", 1)], ("M2", 2, 0)),
            ("compare, 2 bits", cell_name("NOR2x1", "SL"), "A", [(cell_name("NAND2x1", "SL"), "A", 1)], ("M2", 2, 0)),
            ("compare, 4 bits", cell_name("NAND2x1", "SL"), "A", [(cell_name("NOR3x1", "SL"), "A", 1)], ("M2", 2, 0)),
            ("own match", cell_name("NOR3x1", "SL"), "A", [(cell_name("AO21x1", "L"), "A1", 1)], ("M2", 3, 0)),
            ("ready set", cell_name("AO21x1", "L"), "A1", [(flop, "D", 1)], ("M2", 2, 0)),
        ],
        "capture": flop,
        "skew_ps": 5.0,
        "clock_branch_ps": 60.0,
    }


def spine_loop():
    flop = cell_name("SDFHx1", "L")
    repeater = cell_name("BUFx12f", "L")
    pin_buffer = cell_name("BUFx12f", "L")
    segments = [(f"spine repeater {index}", repeater, "A", [(repeater, "A", 1), (pin_buffer, "A", 1)], ("M6", 68, 22))
                for index in range(5)]
    return {
        "title": "Spine loop (queue 0 broadcast register to a ready flop in queue 5)",
        "launch": (cell_name("SDFHx2", "L"), "CLK", "QN", [(cell_name("INVx4", "L"), "A", 1)], ("M2", 3, 0)),
        "stages": [
            ("partition output driver", cell_name("INVx4", "L"), "A", [(repeater, "A", 1)], ("M5", 27, 0)),
            *segments,
            ("drop into queue 5", repeater, "A", [(pin_buffer, "A", 1)], ("M5", 22, 0)),
            ("tag trunk, whole array", pin_buffer, "A", [(cell_name("BUFx4", "L"), "A", 8)], ("M5", 120, 0)),
            ("tag branch, 12 sources", cell_name("BUFx4", "L"), "A", [(cell_name("XOR2x1", "L"), "B", 12)], ("M3", 15, 0)),
            ("compare bit", cell_name("XOR2x1", "L"), "B", [(cell_name("NOR2x1", "L"), "A", 1)], ("M2", 2, 0)),
            ("compare, 2 bits", cell_name("NOR2x1", "L"), "A", [(cell_name("NAND2x1", "L"), "A", 1)], ("M2", 2, 0)),
            ("compare, 4 bits", cell_name("NAND2x1", "L"), "A", [(cell_name("NOR3x1", "L"), "A", 1)], ("M2", 2, 0)),
            ("spine match", cell_name("NOR3x1", "L"), "A", [(cell_name("NOR3x1", "L"), "A", 1)], ("M2", 3, 0)),
            ("any of three", cell_name("NOR3x1", "L"), "A", [(cell_name("NAND3x1", "L"), "A", 1)], ("M2", 2, 0)),
            ("any match", cell_name("NAND3x1", "L"), "A", [(cell_name("AO21x1", "L"), "B", 1)], ("M2", 2, 0)),
            ("ready set", cell_name("AO21x1", "L"), "B", [(flop, "D", 1)], ("M2", 2, 0)),
        ],
        "capture": flop,
        "skew_ps": 15.0,
        "clock_branch_ps": 150.0,
    }


def all_rvt(loop):
    def swap(name):
        return name.rsplit("_", 1)[0] + "_R" if name.endswith(("_L", "_SL")) else name

    def swap_loads(loads):
        return [(swap(cell), pin, count) for cell, pin, count in loads]

    flop, clock_pin, output_pin, loads, wire = loop["launch"]
    copy = dict(loop)
    copy["launch"] = (swap(flop), clock_pin, output_pin, swap_loads(loads), wire)
    copy["stages"] = [(label, swap(cell), pin, swap_loads(loads), wire)
                      for label, cell, pin, loads, wire in loop["stages"]]
    copy["capture"] = swap(loop["capture"])
    return copy


# PATH TIMING

def pin_load(kit, loads):
    return sum(kit.cell(cell).capacitance[pin] * count for cell, pin, count in loads)


def stage_delay(kit, layers, name, input_pin, output_pin, arrival, loads, wire):
    # Arrival maps an input edge to (time, slew). Returns the same at the far load.
    cell = kit.cell(name)
    layer, length, branch = wire
    resistance, capacitance = layers[layer]
    pins = pin_load(kit, loads)
    wire_cap = capacitance * (length + branch)
    load = pins + wire_cap
    arcs = cell.arcs.get((input_pin, output_pin))
    if not arcs:
        raise KitError(f"no arc {input_pin} to {output_pin} in {cell.name}")
    result = {}
    for output_edge, delay_name, slew_name in (("rise", "cell_rise", "rise_transition"),
                                               ("fall", "cell_fall", "fall_transition")):
        worst = None
        for sense, tables in arcs:
            if sense == "positive_unate":
                inputs = [output_edge]
            elif sense == "negative_unate":
                inputs = ["fall" if output_edge == "rise" else "rise"]
            else:
                inputs = list(arrival)
            for input_edge in inputs:
                if input_edge not in arrival:
                    continue
                time, slew = arrival[input_edge]
                candidate = (time + tables[delay_name].lookup(slew, load), tables[slew_name].lookup(slew, load))
                if worst is None or candidate[0] > worst[0]:
                    worst = candidate
        if worst is None:
            raise KitError(f"no {output_edge} edge through {cell.name}")
        # Distributed line with the branch and the pins lumped at its far end
        far_cap = capacitance * branch + pins
        wire_delay = resistance * length * (0.38 * capacitance * length + 0.69 * far_cap)
        elmore = resistance * length * (capacitance * length / 2 + far_cap)
        far_slew = math.sqrt(worst[1] ** 2 + (2.2 * elmore) ** 2)
        result[output_edge] = (worst[0] + wire_delay, far_slew, wire_delay)
    return result, load


def time_loop(kit, layers, loop, period):
    rows = []
    flop, clock_pin, output_pin, loads, wire = loop["launch"]
    clock = {"rise": (0.0, CLOCK_SLEW_PS)}
    timed, load = stage_delay(kit, layers, flop, clock_pin, output_pin, clock, loads, wire)
    arrival = {edge: (value[0], value[1]) for edge, value in timed.items()}
    rows.append(("clock to output", flop, load, max(value[0] for value in arrival.values()),
                 max(value[1] for value in arrival.values()), max(value[2] for value in timed.values())))
    previous = rows[-1][3]
    for label, cell, pin, loads, wire in loop["stages"]:
        timed, load = stage_delay(kit, layers, cell, pin, "Y", arrival, loads, wire)
        arrival = {edge: (value[0], value[1]) for edge, value in timed.items()}
        latest = max(value[0] for value in arrival.values())
        rows.append((label, cell, load, latest - previous, max(value[1] for value in arrival.values()),
                     max(value[2] for value in timed.values())))
        previous = latest
    capture = kit.cell(loop["capture"])
    if not capture.setup:
        raise KitError(f"no setup arc on {capture.name}")
    data_path = max(value[0] for value in arrival.values())
    data_end = max(arrival[edge][0] + tables[name].lookup(arrival[edge][1], CLOCK_SLEW_PS)
                   for tables in capture.setup
                   for edge, name in (("rise", "rise_constraint"), ("fall", "fall_constraint")))
    setup = data_end - data_path
    derate = DERATE * (data_path + 2 * loop["clock_branch_ps"])
    required = period - UNCERTAINTY_PS - loop["skew_ps"] - derate - setup
    return {
        "rows": rows,
        "data_path": data_path,
        "wire": sum(row[5] for row in rows),
        "setup": setup,
        "skew": loop["skew_ps"],
        "derate": derate,
        "margin": required - data_path,
    }


# REPORT

def table(header, body):
    widths = [max(len(str(line[column])) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return "\n".join(lines)


def short(name):
    base, flavour = name.split("_ASAP7_75t_")
    return f"{base} {SUFFIX[flavour]}"


def stage_table(timing):
    body = [(label, short(cell), f"{load:.1f}", f"{slew:.0f}", f"{delay:.1f}", f"{wire:.1f}")
            for label, cell, load, delay, slew, wire in timing["rows"]]
    return table(("Stage", "Cell", "Load (fF)", "Slew (ps)", "Delay (ps)", "Of which wire (ps)"), body)


def summary_table(timings, rvt_timings, period):
    def row(item, key):
        return (item, *(f"{timing[key]:.0f}" for timing in timings))

    return table(("Item (ps)", "Local loop", "Spine loop"), [
        row("Clock to output and logic", "data_path"),
        row("Of which wire", "wire"),
        row("Setup of the ready flop", "setup"),
        ("Setup uncertainty", *(f"{UNCERTAINTY_PS:.0f}" for _ in timings)),
        row("Clock skew estimate", "skew"),
        row("OCV, 5% of data and unshared clock", "derate"),
        ("Period", *(f"{period:.0f}" for _ in timings)),
        row("Margin", "margin"),
        ("Margin with RVT cells only", *(f"{timing['margin']:.0f}" for timing in rvt_timings)),
    ])


def main():
    parser = argparse.ArgumentParser(description="Sum the stages of the two one-cycle loops from the kit's Liberty.")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--lib-dir", default=os.path.join(flow_home, "platforms/asap7/lib/NLDM"))
    parser.add_argument("--rc", default=os.path.join(flow_home, "platforms/asap7/setRC.tcl"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--period", type=float, default=1111.0, help="core period in ps, 1111 or 1176 by grade")
    arguments = parser.parse_args()

    try:
        kit = Kit(arguments.lib_dir, arguments.corner)
        layers = read_wire_rc(arguments.rc)
        timings = []
        rvt_timings = []
        for loop in (local_loop(), spine_loop()):
            timings.append(time_loop(kit, layers, loop, arguments.period))
            rvt_timings.append(time_loop(kit, layers, all_rvt(loop), arguments.period))
            print(f"{loop['title']}\n\n{stage_table(timings[-1])}\n")
        print(summary_table(timings, rvt_timings, arguments.period))
    except KitError as error:
        print(f"loop_budget: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
