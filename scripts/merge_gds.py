import argparse
import re
import sys

import klayout.db as db


def fixed_time_options():
    """Options that leave the time out of the GDS, so that a rebuild of the same layout gives the same file."""
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    return options


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("-o", "--output", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    # The technology names its LEF relative to the DEF's folder, so the LEFs are given in full here.
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge: no cell {arguments.top} in {arguments.def_file}")

    # CELL LAYOUTS
    # The DEF reader draws each cell from its LEF. Those cells are emptied and filled again from the kit's
    # GDS, which merges cells by name. Vias keep their DEF geometry.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # The top's tree alone goes out, without the kit's unused cells.
    output = db.Layout()
    output.dbu = layout.dbu
    output_top = output.create_cell(arguments.top)
    output_top.copy_tree(top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    errors = 0
    for cell in output.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"merge: {cell.name} has no layout and stays empty, as allowed")
            else:
                print(f"merge: {cell.name} has no layout in the given GDS")
                errors += 1
    for cell in output.each_cell():
        if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
            print(f"merge: {cell.name} is not placed in {arguments.top}")
            errors += 1
    if errors:
        sys.exit(f"merge: {errors} errors, no GDS written")

    output.write(arguments.output, fixed_time_options())
    print(f"merge: wrote {arguments.output} with {sum(1 for _ in output.each_cell())} cells")


if __name__ == "__main__":
    main()
