# Writes the small layouts and sign-off run folders on which the spare and placed-cell checks are tested; run it
# again after changing a case.
import json
from pathlib import Path

HERE = Path(__file__).parent
NOTE = "written by tests/cases/spares/make_cases.py"
UNITS = 1000
ROW = 270
SITE = 54

# MASTERS
# name: class, width in um, inputs, outputs
MASTERS = {
    "INVx1_ASAP7_75t_R": ("CORE", 0.162, ["A"], ["Y"]),
    "INVx2_ASAP7_75t_R": ("CORE", 0.216, ["A"], ["Y"]),
    "INVx4_ASAP7_75t_R": ("CORE", 0.324, ["A"], ["Y"]),
    "BUFx2_ASAP7_75t_R": ("CORE", 0.27, ["A"], ["Y"]),
    "BUFx4_ASAP7_75t_R": ("CORE", 0.378, ["A"], ["Y"]),
    "BUFx4_ASAP7_75t_L": ("CORE", 0.378, ["A"], ["Y"]),
    "NAND2x1_ASAP7_75t_R": ("CORE", 0.324, ["A", "B"], ["Y"]),
    "NAND2x1_ASAP7_75t_SL": ("CORE", 0.324, ["A", "B"], ["Y"]),
    "NOR2x1_ASAP7_75t_R": ("CORE", 0.324, ["A", "B"], ["Y"]),
    "AND2x2_ASAP7_75t_R": ("CORE", 0.324, ["A", "B"], ["Y"]),
    "OR2x2_ASAP7_75t_R": ("CORE", 0.324, ["A", "B"], ["Y"]),
    "AOI22x1_ASAP7_75t_R": ("CORE", 0.54, ["A1", "A2", "B1", "B2"], ["Y"]),
    "OAI22x1_ASAP7_75t_R": ("CORE", 0.54, ["A1", "A2", "B1", "B2"], ["Y"]),
    "XOR2x1_ASAP7_75t_R": ("CORE", 0.648, ["A", "B"], ["Y"]),
    "XNOR2x1_ASAP7_75t_R": ("CORE", 0.648, ["A", "B"], ["Y"]),
    "SDFHx1_ASAP7_75t_R": ("CORE", 1.35, ["CLK", "D", "SE", "SI"], ["QN"]),
    "ICGx1_ASAP7_75t_R": ("CORE", 0.972, ["CLK", "ENA", "SE"], ["GCLK"]),
    "TIEHIx1_ASAP7_75t_R": ("CORE TIEHIGH", 0.162, [], ["H"]),
    "TIELOx1_ASAP7_75t_R": ("CORE TIELOW", 0.162, [], ["L"]),
    "TAPCELL_ASAP7_75t_R": ("CORE WELLTAP", 0.108, [], []),
    "FILLER_ASAP7_75t_R": ("CORE SPACER", 0.108, [], []),
}


def cells_lef():
    lines = [f"# {NOTE}", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;']
    for name, (kind, width, inputs, outputs) in MASTERS.items():
        lines += [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width} BY 0.27 ;"]
        for pin, direction in [(p, "INPUT") for p in inputs] + [(p, "OUTPUT") for p in outputs]:
            use = "CLOCK" if pin == "CLK" else "SIGNAL"
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", f"  END {pin}"]
        lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VDD",
                  "  PIN VSS", "    DIRECTION INOUT ;", "    USE GROUND ;", "  END VSS", f"END {name}"]
    lines += ["MACRO scheduler_queue", "  CLASS BLOCK ;", "  SIZE 5.0 BY 12.0 ;", "END scheduler_queue",
              "END LIBRARY"]
    return "\n".join(lines) + "\n"


# SPARES
COMBINATIONAL = {
    "inv2": "INVx2_ASAP7_75t_R", "inv4": "INVx4_ASAP7_75t_R", "buf2": "BUFx2_ASAP7_75t_R",
    "buf4": "BUFx4_ASAP7_75t_R", "nand2": "NAND2x1_ASAP7_75t_R", "nor2": "NOR2x1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R", "or2": "OR2x2_ASAP7_75t_R", "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R", "xor2": "XOR2x1_ASAP7_75t_R", "xnor2": "XNOR2x1_ASAP7_75t_R",
}
TIED_HIGH = ("nand2", "and2", "oai22")


class Layout:
    def __init__(self, design, die):
        self.design = design
        self.die = die
        self.components = {}
        self.nets = {}
        self.pins = []

    def place(self, name, master, x, y, status="PLACED"):
        self.components[name] = [master, x, y, status]

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def port(self, name, x, y):
        self.pins.append((name, x, y))
        self.connect(name, "PIN", name)

    def text(self):
        width, height = self.die
        lines = [f"# {NOTE}", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.design} ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
        sites = (width - 1080) // SITE
        for index in range((height - 1080) // ROW):
            orient = "FS" if index % 2 else "N"
            lines.append(f"ROW ROW_{index} asap7sc7p5t 540 {540 + index * ROW} {orient} DO {sites} BY 1 STEP {SITE} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, (master, x, y, status) in self.components.items():
            lines.append(f"- {name} {master} + {status} ( {x} {y} ) N ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        for name, x, y in self.pins:
            lines.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
            lines.append(f"  + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( {x} {y} ) N ;")
        lines.append("END PINS")
        lines.append(f"NETS {len(self.nets)} ;")
        for name, pins in self.nets.items():
            lines.append(f"- {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def add_group(layout, group, x, y, kinds, masters=None, skip=(), clock="clk_0"):
    """Places a group's spares in a row from (x, y), ties their inputs to the group's own tie cells and clocks
    flops and gate from the clock net. Kinds name their master; 'flopN', 'gate', 'tiehi' and 'tielo' go on the
    row above."""
    masters = masters or {}
    high, low = f"spare_{group}_high", f"spare_{group}_low"
    along = {y: x, y + ROW: x}
    for kind in kinds:
        name = f"spare_{group}_{kind}"
        master = masters.get(name) or COMBINATIONAL.get(kind) or {
            "gate": "ICGx1_ASAP7_75t_R", "tiehi": "TIEHIx1_ASAP7_75t_R", "tielo": "TIELOx1_ASAP7_75t_R",
        }.get(kind, "SDFHx1_ASAP7_75t_R")
        row_y = y if kind in COMBINATIONAL else y + ROW
        layout.place(name, master, along[row_y], row_y, "FIXED")
        along[row_y] += round(MASTERS[master][1] * UNITS) + SITE
        if kind == "tiehi":
            layout.connect(high, name, "H")
        elif kind == "tielo":
            layout.connect(low, name, "L")
        for pin in MASTERS[master][2]:
            if (name, pin) in skip:
                continue
            if pin == "CLK":
                layout.connect(clock, name, pin)
            elif kind in TIED_HIGH and pin not in ("SE", "ENA"):
                layout.connect(high, name, pin)
            else:
                layout.connect(low, name, pin)


FULL = list(COMBINATIONAL) + ["flop0", "flop1", "gate", "tiehi", "tielo"]
CHANNEL = list(COMBINATIONAL) + ["tiehi", "tielo"]
CLUSTER_ROW = 29


def row_y(index):
    return 540 + index * ROW


def base(design, die, columns, rows):
    """Logic cells on a grid of columns and rows, taps, a filler and the core clock's root buffer."""
    layout = Layout(design, die)
    for row in rows:
        for column in columns:
            layout.place(f"l{row}_{column}", "INVx1_ASAP7_75t_R", 810 + column * 1026, row_y(row))
    layout.place("TAP_0", "TAPCELL_ASAP7_75t_R", 540, 540, "FIXED")
    layout.place("TAP_1", "TAPCELL_ASAP7_75t_R", die[0] - 648, 540, "FIXED")
    layout.place("FILLER_0", "FILLER_ASAP7_75t_R", 648, 540)
    layout.port("clk", 16200, die[1])
    layout.place("clkbuf_0_clk", "BUFx4_ASAP7_75t_L", 16200, row_y(CLUSTER_ROW + 1))
    layout.connect("clk", "clkbuf_0_clk", "A")
    layout.connect("clk_0", "clkbuf_0_clk", "Y")
    return layout


# PARTITION
# The die is 32.4 x 17.28 um. Cluster c00 sits about a quarter of the width from the west edge and c01 a
# quarter from the east, in the middle rows, so every logic cell lies within about 19 um of all twelve
# combinational spares of one of them and about 32 um of the other.
DIE = (32400, 17280)
DENSE_COLUMNS = range(30)
DENSE_ROWS = [row for row in range(60) if row not in (CLUSTER_ROW, CLUSTER_ROW + 1)]
SPARSE_COLUMNS = [0, 5, 10, 15, 20, 25, 29]
SPARSE_ROWS = [0, 10, 20, 28, 31, 40, 50, 59]


def partition(dense=False, groups=("c00", "c01"), drop=(), masters=None, skip=(), status=None, through_gate=False,
              inverted_clock=False, se_high=False, other_tie=False, used_output=False, spares=True):
    layout = base("scheduler_queue", DIE, DENSE_COLUMNS if dense else SPARSE_COLUMNS,
                  DENSE_ROWS if dense else SPARSE_ROWS)
    if spares:
        for group, x in (("c00", 5400), ("c01", 21600)):
            if group in groups:
                add_group(layout, group, x, row_y(CLUSTER_ROW), [k for k in FULL if f"spare_{group}_{k}" not in drop],
                          masters=masters, skip=skip)
        # spare_c01_flop1 takes a functional signal at D, as an ECO would, and spare_c00_inv2 has an output net
        # with nothing else on it
        if "c01" in groups:
            layout.nets["spare_c01_low"].remove(("spare_c01_flop1", "D"))
            layout.connect("eco_next", "l0_0", "Y")
            layout.connect("eco_next", "spare_c01_flop1", "D")
        layout.connect("spare_c00_inv2_open", "spare_c00_inv2", "Y")
    for name, value in (status or {}).items():
        layout.components[name][3] = value
    if through_gate:
        layout.place("u_gate", "ICGx1_ASAP7_75t_R", 16200, row_y(CLUSTER_ROW))
        layout.connect("clk_0", "u_gate", "CLK")
        layout.connect("gate_enable", "l0_5", "Y")
        layout.connect("gate_enable", "u_gate", "ENA")
        layout.nets["clk_0"].remove(("spare_c00_flop0", "CLK"))
        layout.connect("gclk_0", "u_gate", "GCLK")
        layout.connect("gclk_0", "spare_c00_flop0", "CLK")
    if inverted_clock:
        layout.place("u_clock_inverter", "INVx1_ASAP7_75t_R", 16740, row_y(CLUSTER_ROW))
        layout.connect("clk_0", "u_clock_inverter", "A")
        layout.nets["clk_0"].remove(("spare_c00_flop1", "CLK"))
        layout.connect("clk_0_n", "u_clock_inverter", "Y")
        layout.connect("clk_0_n", "spare_c00_flop1", "CLK")
    if se_high:
        layout.nets["spare_c00_low"].remove(("spare_c00_flop0", "SE"))
        layout.connect("spare_c00_high", "spare_c00_flop0", "SE")
    if other_tie:
        layout.nets["spare_c01_low"].remove(("spare_c01_nor2", "A"))
        layout.connect("spare_c00_low", "spare_c01_nor2", "A")
    if used_output:
        layout.connect("eco_fix", "spare_c01_nand2", "Y")
        layout.connect("eco_fix", "l59_29", "A")
    return layout


# TOP
# Two partitions stand east of the logic. c00 is a full cluster and c01 a channel cluster without flops or gate.
# The APB block's cells and the apb group sit in the north-east corner of the logic, on their own clock.
TOP_DIE = (48600, 17280)


def top(apb_far=False, apb_core_clock=False):
    layout = base("instruction_window", TOP_DIE, SPARSE_COLUMNS, SPARSE_ROWS)
    layout.place("u_queue0", "scheduler_queue", 34020, 2160, "FIXED")
    layout.place("u_queue1", "scheduler_queue", 41040, 2160, "FIXED")
    add_group(layout, "c00", 5400, row_y(CLUSTER_ROW), FULL)
    add_group(layout, "c01", 21600, row_y(CLUSTER_ROW), CHANNEL)
    for index in range(4):
        layout.place(f"u_apb.state_reg_{index}", "INVx1_ASAP7_75t_R", 28080 + index * 540, row_y(56))
    layout.port("apb_clk", 30000, TOP_DIE[1])
    layout.place("clkbuf_0_apb_clk", "BUFx4_ASAP7_75t_L", 30000, row_y(57))
    layout.connect("apb_clk", "clkbuf_0_apb_clk", "A")
    layout.connect("apb_clk_0", "clkbuf_0_apb_clk", "Y")
    at = (810, 810) if apb_far else (25920, row_y(54))
    add_group(layout, "apb", at[0], at[1] - ROW, ["flop0", "flop1", "tielo"], clock="apb_clk_0")
    if apb_core_clock:
        layout.nets["apb_clk_0"].remove(("spare_apb_flop1", "CLK"))
        layout.connect("clk_0", "spare_apb_flop1", "CLK")
    return layout


# RUN FOLDERS
# Every standard cell draws 1 uW, a spare 2 uW, and the report adds 3 mW that the table leaves out, as a run
# does for the macros' stated power.
def run_folder(layout, extra_mw=3.0, drop_row=None, bad_row=False, power_figure=True):
    rows = []
    for name, (master, *_) in layout.components.items():
        if name == drop_row:
            continue
        kind = MASTERS.get(master, ("BLOCK",))[0]
        watts = 0.0 if kind in ("CORE WELLTAP", "CORE SPACER", "BLOCK") else 2e-06 if name.startswith("spare_") else 1e-06
        rows.append(f"{name}\t{master}\t0.0\t0.0\t{watts}\t{watts}")
    if bad_row:
        rows[1] = rows[1].replace("\t0.0\t0.0\t", "\t0.0\t")
    total_mw = 1000.0 * sum(float(row.split("\t")[-1]) for row in rows) + extra_mw
    placed = sum(1 for master, *_ in layout.components.values()
                 if MASTERS.get(master, ("BLOCK",))[0] not in ("CORE WELLTAP", "CORE SPACER", "BLOCK"))
    figures = {"placed_cells": placed}
    if power_figure:
        figures["power_mw"] = round(total_mw, 6)
    report = json.dumps({"note": NOTE, "figures": figures}, indent=2) + "\n"
    table = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n" + f"# {NOTE}\n" + "\n".join(rows) + "\n"
    return report, table


def cases():
    layouts = {
        "good": partition(dense=True),
        "sparse": partition(),
        "cluster_removed": partition(groups=("c00",)),
        "slvt_spare": partition(masters={"spare_c00_nand2": "NAND2x1_ASAP7_75t_SL"}),
        "untied_input": partition(skip=(("spare_c00_aoi22", "B2"),)),
        "missing_kind": partition(drop=("spare_c01_xnor2",)),
        "used_breaks_spread": partition(used_output=True),
        "not_fixed": partition(status={"spare_c00_inv4": "PLACED"}),
        "clock_through_gate": partition(through_gate=True),
        "clock_inverted": partition(inverted_clock=True),
        "se_tied_high": partition(se_high=True),
        "other_group_tie": partition(other_tie=True),
        "no_spares": partition(spares=False),
        "top": top(),
        "top_apb_far": top(apb_far=True),
        "top_apb_core_clock": top(apb_core_clock=True),
    }
    found = {"cells.lef": cells_lef()}
    found.update({f"{name}.def": layout.text() for name, layout in layouts.items()})

    partition_run = run_folder(layouts["sparse"])
    top_run = run_folder(layouts["top"], extra_mw=2 * json.loads(partition_run[0])["figures"]["power_mw"])
    for folder, (report, table) in {
        "run_partition": partition_run,
        "run_top": top_run,
        "run_stale": run_folder(layouts["sparse"], drop_row="spare_c00_xor2"),
        "run_bad_row": run_folder(layouts["sparse"], bad_row=True),
        "run_no_power": run_folder(layouts["sparse"], power_figure=False),
    }.items():
        found[f"{folder}/report.json"] = report
        found[f"{folder}/power/instances.tsv"] = table
    return found


CASES = cases()


def main():
    for name, text in CASES.items():
        path = HERE / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


if __name__ == "__main__":
    main()
