# Writes the small final layouts on which the final floorplan check is tested; run it again after changing a case.
from pathlib import Path

HERE = Path(__file__).parent
HEADER = "# written by tests/cases/final_floorplan/make_cases.py\n"
ROW = 270

CELLS_LEF = HEADER + """VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO LOGIC_10x10
  CLASS CORE ;
  SIZE 10.0 BY 10.0 ;
END LOGIC_10x10
MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO scheduler_queue
  CLASS BLOCK ;
  SIZE 5.0 BY 12.0 ;
END scheduler_queue
END LIBRARY
"""


def layout(design, die, rows, components, pins):
    width, height = die
    lines = [HEADER.rstrip(), "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;"]
    x0, y0, sites = rows[0], rows[1], rows[2]
    for index in range(rows[3]):
        orient = "N" if index % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{index} asap7sc7p5t {x0} {y0 + index * ROW} {orient} DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        status = "FIXED" if master == "scheduler_queue" else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins)} ;")
    for name, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M4 ( -12 -42 ) ( 12 42 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


# The partition's core is 20 x 27 um (100 rows of 370 sites). One 10 x 10 um block of logic fills 18.5% of it,
# three fill 55.6%.
def partition(blocks, pins):
    components = [(f"u_logic{index}", "LOGIC_10x10", 1000 + 10000 * (index % 2), 1000 + 10000 * (index // 2))
                  for index in range(blocks)]
    components += [("FILLER_0_0", "FILLER_ASAP7_75t_R", 540, 540), ("TAP_0_0", "TAPCELL_ASAP7_75t_R", 648, 540)]
    return layout("scheduler_queue", (21060, 28080), (540, 540, 370, 100), components, pins)


PARTITION_PINS = [("disp_valid", 5000, 28080), ("clk", 6000, 28080), ("issue_valid", 5000, 0)]
WRONG_EDGE_PINS = [("disp_valid", 5000, 28080), ("clk", 6000, 28080), ("issue_valid", 5000, 28080)]


def top(die, pitch):
    components = [(f"u_queue{index}", "scheduler_queue", 2000 + index * pitch, 4320) for index in range(6)]
    pins = [("clk", die[0] // 2, die[1]), ("disp_valid[0]", 20000, 0)]
    return layout("instruction_window", die, (540, 540, 905, 60), components, pins)


CASES = {
    "cells.lef": CELLS_LEF,
    "partition_good.def": partition(3, PARTITION_PINS),
    "partition_under_utilized.def": partition(1, PARTITION_PINS),
    "partition_pin_on_wrong_edge.def": partition(3, WRONG_EDGE_PINS),
    "top_good.def": top((50000, 20000), 6000),
    "top_wide_channel.def": top((120000, 48000), 17500),
    "top_square_die.def": top((50000, 40000), 6000),
}

if __name__ == "__main__":
    for name, text in CASES.items():
        (HERE / name).write_text(text)
