# Writes the small layouts on which the floorplan check is tested; run it again after changing a case.
from pathlib import Path

HERE = Path(__file__).parent
UNITS = 1000
ROW = 270
SITE = 54
HEADER = "# written by tests/cases/floorplan/make_cases.py\n"

CELLS_LEF = HEADER + """VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_R
MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.27 ;
END TIELOx1_ASAP7_75t_R
MACRO LOGIC_BLOCK_T
  CLASS CORE ;
  SIZE 10.0 BY 10.0 ;
END LOGIC_BLOCK_T
MACRO fakeregfile_32x46
  CLASS BLOCK ;
  SIZE 6.08 BY 16.8 ;
  PIN wdata_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.096 0.024 0.120 ;
    END
  END wdata_in[0]
  PIN rdata_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.000 0.024 8.024 ;
    END
  END rdata_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 0.096 1.000 5.984 1.096 ;
    END
  END VDD
END fakeregfile_32x46
MACRO scheduler_queue
  CLASS BLOCK ;
  SIZE 5.0 BY 10.0 ;
END scheduler_queue
END LIBRARY
"""


def um(value):
    return round(value * UNITS)


def rows(core, cut=None):
    """Rows over the core; with cut = (x_max, y_min, y_max) they stop at x_max within that band."""
    lines = []
    x0, y0, x1, y1 = core
    for index, y in enumerate(range(y0, y1, ROW)):
        end = x1
        if cut and y + ROW > cut[1] and y < cut[2]:
            end = cut[0]
        count = (end - x0) // SITE
        orient = "FS" if index % 2 else "N"
        lines.append(f"ROW ROW_{index} asap7sc7p5t {x0} {y} {orient} DO {count} BY 1 STEP {SITE} 0 ;")
    return lines


def design(name, die, row_lines, components, pins, blockages, nets):
    text = [HEADER.strip(), "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {name} ;",
            f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    text += row_lines
    text.append(f"COMPONENTS {len(components)} ;")
    text += [f"    - {c} ;" for c in components]
    text.append("END COMPONENTS")
    text.append(f"PINS {len(pins)} ;")
    for pin_name, layer, x, y in pins:
        text.append(f"    - {pin_name} + NET {pin_name} + DIRECTION INPUT + USE SIGNAL")
        text.append(f"      + PORT + LAYER {layer} ( -12 -42 ) ( 12 42 ) + PLACED ( {x} {y} ) N ;")
    text.append("END PINS")
    text.append(f"BLOCKAGES {len(blockages)} ;")
    text += [f"    - {b} ;" for b in blockages]
    text.append("END BLOCKAGES")
    text.append(f"NETS {len(nets)} ;")
    for net_name, connections in nets:
        text.append(f"    - {net_name} " + " ".join(f"( {i} {p} )" for i, p in connections) + " ;")
    text.append("END NETS")
    text.append("END DESIGN")
    return "\n".join(text) + "\n"


# PARTITION
def partition(orient="N", halo=True, cut_rows=True, logic=3, pin_edges=None, pin_layer="M5", chain_break=False,
              spares=False):
    die = (um(30), um(30))
    core = (um(0.54), um(0.54), um(29.46), um(29.43))
    macro_x, macro_y = um(23.328), um(2.16)
    macro_top = macro_y + um(16.8)
    keep_out = um(2.16)
    components = [f"u_memory fakeregfile_32x46 + FIXED ( {macro_x} {macro_y} ) {orient}"
                  + (f" + HALO {keep_out} {keep_out} {keep_out} {keep_out}" if halo else "")]
    components += [f"u_logic_{i} LOGIC_BLOCK_T + PLACED ( {um(1 + 10.5 * (i % 2))} {um(1 + 10.5 * (i // 2))} ) N"
                   for i in range(logic)]
    flops = [f"u_reg\\[{i}\\]$_DFF_P_" for i in range(4)]
    components += [f"{flop} SDFHx1_ASAP7_75t_R + PLACED ( {um(2 + i)} {um(25.11)} ) N" for i, flop in enumerate(flops)]
    components += ["scan_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 7000 25110 ) N",
                   "scan_inverter_a INVx1_ASAP7_75t_R + PLACED ( 8000 25110 ) N",
                   "scan_inverter_b INVx1_ASAP7_75t_R + PLACED ( 9000 25110 ) N",
                   "TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N"]
    cut = (macro_x - keep_out, macro_y - keep_out, macro_top + keep_out) if cut_rows else None
    edges = {"disp_valid": "north", "clk": "north", "scan_in[0]": "north", "scan_out[0]": "north",
             "scan_en": "north", "issue_valid": "south", "cmpl_valid": "south"}
    edges.update(pin_edges or {})
    pins = []
    for index, (pin_name, edge) in enumerate(edges.items()):
        x = um(1 + 2 * index)
        pins.append((pin_name, pin_layer if pin_name == "issue_valid" else "M5", x, die[1] if edge == "north" else 0))
    blockages = []
    if halo:
        blockages.append(f"PLACEMENT + COMPONENT u_memory RECT ( {macro_x - keep_out} 0 ) ( {die[0]} {macro_top + keep_out} )")
    nets = [("scan_in[0]", [("PIN", "scan_in[0]"), (flops[0], "SI")]),
            ("chain_1", [(flops[0], "QN"), ("scan_inverter_a", "A")]),
            ("chain_1_n", [("scan_inverter_a", "Y"), ("scan_inverter_b", "A")]),
            ("chain_1_p", [("scan_inverter_b", "Y"), (flops[1], "SI" if not chain_break else "D")]),
            ("chain_2", [(flops[1], "QN"), (flops[2], "SI")]),
            ("chain_3", [(flops[2], "QN"), (flops[3], "SI")]),
            ("chain_4", [(flops[3], "QN"), ("scan_out_buffer", "A")]),
            ("scan_out[0]", [("scan_out_buffer", "Y"), ("PIN", "scan_out[0]")])]
    if spares:
        # Two spare flops off the chains, tied low; an ECO took the output of spare_c00_flop1.
        components += ["spare_c00_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 2000 23490 ) N",
                       "spare_c00_flop1 SDFHx1_ASAP7_75t_R + FIXED ( 3620 23490 ) N",
                       "spare_c00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 5240 23490 ) N"]
        nets += [("spare_c00_low", [("spare_c00_tielo", "L")] + [(f"spare_c00_flop{i}", pin) for i in range(2)
                                                                 for pin in ("D", "SI", "SE")]),
                 ("eco_fix", [("spare_c00_flop1", "QN"), ("u_logic_0", "A")])]
    return design("scheduler_queue", die, rows(core, cut), components, pins, blockages, nets), flops


def chains(flops):
    lines = [HEADER.strip(), f"chain 0 clk {len(flops)}"] + [f"  {flop}" for flop in flops]
    return "\n".join(lines) + "\n"


# TOP
def top(order=range(6), channel=1.0):
    die = (um(50), um(20))
    components = []
    for slot, index in enumerate(order):
        components.append(f"u_queue{index} scheduler_queue + FIXED ( {um(2 + slot * (5 + channel))} {um(4.32)} ) N"
                          " + HALO 2160 2160 2160 2160")
    pins = [("clk", "M5", um(1), die[1]), ("apb_psel", "M5", um(2), die[1]), ("scan_in[0]", "M5", um(3), die[1]),
            ("issue_valid[0]", "M5", um(3), 0), ("disp_valid[0]", "M7", um(25), 0)]
    nets = []
    return design("instruction_window", die, rows((um(0.54), um(0.54), um(49.46), um(2.16))), components, pins, [], nets)


def main():
    (HERE / "cells.lef").write_text(CELLS_LEF)
    good, flops = partition()
    (HERE / "partition_good.def").write_text(good)
    (HERE / "partition_chains.txt").write_text(chains(flops))
    (HERE / "partition_missing_flop.txt").write_text(chains(flops[:3]))
    (HERE / "partition_spares.def").write_text(partition(spares=True)[0])
    (HERE / "partition_spare_on_chain.txt").write_text(chains(flops + ["spare_c00_flop0"]))
    (HERE / "partition_bad_utilization.def").write_text(partition(logic=0)[0])
    (HERE / "partition_bad_halo.def").write_text(partition(halo=False, cut_rows=False)[0])
    (HERE / "partition_bad_orientation.def").write_text(partition(orient="FN")[0])
    (HERE / "partition_bad_pin_side.def").write_text(partition(pin_edges={"issue_valid": "north"})[0])
    (HERE / "partition_bad_pin_layer.def").write_text(partition(pin_layer="M7")[0])
    (HERE / "partition_bad_chain.def").write_text(partition(chain_break=True)[0])
    (HERE / "top_good.def").write_text(top())
    (HERE / "top_bad_order.def").write_text(top(order=[1, 0, 2, 3, 4, 5]))
    (HERE / "top_bad_channel.def").write_text(top(channel=13.0))
    (HERE / "top_chains.txt").write_text(HEADER)
    settings = (HERE.parents[2] / "flow" / "settings.tcl").read_text()
    (HERE / "settings_bad_layer.tcl").write_text(
        settings.replace("set max_routing_layer(scheduler_queue) M6", "set max_routing_layer(scheduler_queue) M7"))


if __name__ == "__main__":
    main()
