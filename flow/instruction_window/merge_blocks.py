import argparse
import os
import sys

import klayout.db as db


def fixed_time_options():
    """Options that leave the time out of the GDS, so that a rebuild of the same layout gives the same file."""
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    return options


def parse_arguments():
    parser = argparse.ArgumentParser(description="Fill the empty cells of hardened blocks in a merged GDS from their own GDS.")
    parser.add_argument("--gds", required=True, help="merged GDS whose block cells are still empty")
    parser.add_argument("--block", action="append", required=True, help="GDS of one hardened block, its top cell named as the block")
    parser.add_argument("-o", "--output", required=True)
    return parser.parse_args()


def layers_of(layout, cell):
    """Returns each drawn layer of a leaf cell with its shape count and box."""
    drawn = set()
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size() > 0:
            info = layout.get_info(index)
            drawn.add((info.layer, info.datatype, shapes.size(), str(cell.bbox_per_layer(index))))
    return drawn


def main():
    arguments = parse_arguments()
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge blocks: {arguments.gds} has {len(tops)} top cells")

    for path in arguments.block:
        block = db.Layout()
        block.read(path)
        if len(block.top_cells()) != 1:
            sys.exit(f"merge blocks: {path} has {len(block.top_cells())} top cells")
        block_top = block.top_cell()
        target = layout.cell(block_top.name)
        if target is None:
            sys.exit(f"merge blocks: no cell {block_top.name} in {arguments.gds}")
        if not target.is_empty():
            sys.exit(f"merge blocks: {block_top.name} already has a layout in {arguments.gds}")

        # KIT CELLS AND VIAS
        # A cell that the merged GDS already holds with the same layout is emptied here, so that reading the
        # block adds nothing to it. A cell of the same name with another layout, such as a via of the
        # block's own grid, takes the block's name in front of its own.
        shared = 0
        renamed = 0
        for cell in block.each_cell():
            if cell.cell_index() == block_top.cell_index():
                continue
            existing = layout.cell(cell.name)
            if existing is None:
                continue
            if existing.child_cells() == 0 and cell.child_cells() == 0 \
                    and layers_of(layout, existing) == layers_of(block, cell):
                cell.clear()
                shared += 1
            else:
                cell.name = f"{block_top.name}_{cell.name}"
                renamed += 1

        staged = f"{arguments.output}.{block_top.name}.gds"
        block.write(staged, fixed_time_options())
        layout.read(staged)
        os.remove(staged)
        print(f"merge blocks: {block_top.name} from {path}, {shared} cells shared with the top, {renamed} renamed")

    errors = 0
    for cell in layout.each_cell():
        if cell.cell_index() != tops[0].cell_index() and cell.parent_cells() == 0:
            print(f"merge blocks: {cell.name} is not placed in {tops[0].name}")
            errors += 1
    if errors:
        sys.exit(f"merge blocks: {errors} errors, no GDS written")
    layout.write(arguments.output, fixed_time_options())
    print(f"merge blocks: wrote {arguments.output} with {sum(1 for _ in layout.each_cell())} cells")


if __name__ == "__main__":
    main()
