#!/usr/bin/env python3
"""Places the spare-cell clusters of one level on its floorplan.

Reads the floorplan DEF (rows, fixed cells, macros with their halos, hard blockages) and writes one line
for each spare instance: name, master, x and y of its origin in um, orientation. Clusters are chosen by a
greedy cover of sample points on the rows, so that every point lies within reach of the footprint of
some cluster, and then of a spare flop and a spare clock gate.
"""
import argparse
import re
import sys

import numpy

COMBINATIONAL = [
    ("inv2", "INVx2"), ("inv4", "INVx4"), ("buf2", "BUFx2"), ("buf4", "BUFx4"),
    ("nand2", "NAND2x1"), ("nor2", "NOR2x1"), ("and2", "AND2x2"), ("or2", "OR2x2"),
    ("aoi22", "AOI22x1"), ("oai22", "OAI22x1"), ("xor2", "XOR2x1"), ("xnor2", "XNOR2x1"),
]
SEQUENTIAL = [("flop0", "SDFHx1"), ("flop1", "SDFHx1"), ("gate", "ICGx1")]
TIES = [("tiehi", "TIEHIx1"), ("tielo", "TIELOx1")]

# Cluster footprint, three rows from the bottom. The flops and the gate leave gaps where a cluster is
# built without them.
FULL_ROWS = [
    ["flop0", "tielo", "inv2", "tiehi", "flop1"],
    ["gate", "xor2", "xnor2", "aoi22", "oai22"],
    ["inv4", "buf2", "buf4", "nand2", "nor2", "and2", "or2"],
]
APB_ROW = ["flop0", "tielo", "flop1"]


def fail(message):
    print(f"spare_plan: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS")
    dbu = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.append((int(x) / dbu, int(y) / dbu, orient, int(count), int(step) / dbu))
    if not rows:
        fail(f"{path}: no rows")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"{path}: no COMPONENTS")
    fixed = []
    for statement in components.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if not match:
            continue
        name, master, status, x, y, orient = match.groups()
        if status == "PLACED":
            continue
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        halo = [int(value) / dbu for value in halo.groups()] if halo else [0.0] * 4
        fixed.append((name, master, int(x) / dbu, int(y) / dbu, orient, halo))
    blockages = []
    soft = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            if "PLACEMENT" not in statement or "PARTIAL" in statement:
                continue
            for box in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                (soft if "SOFT" in statement else blockages).append(tuple(int(value) / dbu for value in box.groups()))
    return dbu, rows, fixed, blockages, soft


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--vt", default="R")
    parser.add_argument("--reach", type=float, required=True, help="um to the centre of a cluster")
    parser.add_argument("--flop-reach", type=float, required=True, help="um to a spare flop and a spare gate")
    parser.add_argument("--pitch", type=float, default=2.16, help="um between anchors")
    parser.add_argument("--sample-pitch", type=float, default=1.08, help="um between sample points")
    parser.add_argument("--sample-rows", type=int, default=2, help="rows between sample points")
    parser.add_argument("--full", choices=["all", "open", "needed"], default="all",
                        help="all: every cluster holds flops and a gate; open: every cluster outside the soft "
                        "blockages, and those inside them only where the flop reach asks; needed: only those "
                        "that the flop reach asks for")
    parser.add_argument("--region", action="append", default=[],
                        help="x0,y0,x1,y1 in um of an area to cover, in turn; ',sweep' places a thin one's clusters "
                        "one by one from its start, after the areas before it")
    parser.add_argument("--snap", type=float, default=0.3, help="um of reach kept back for a pair's snap to a free place")
    parser.add_argument("--line-tolerance", type=float, default=0.3, help="um off a line that a cluster may stand")
    parser.add_argument("--apb", help="x,y in um of the APB block, where two spare flops on the APB clock go")
    parser.add_argument("--out", required=True)
    parser.add_argument("--debug")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    suffix = f"_ASAP7_75t_{args.vt}"
    masters = {kind: cell + suffix for kind, cell in COMBINATIONAL + SEQUENTIAL + TIES}
    for master in masters.values():
        if master not in sizes:
            fail(f"no LEF size for {master}")
    dbu, rows, fixed, blockages, soft = read_def(args.def_path)
    row_height = min(abs(b[1] - a[1]) for a, b in zip(sorted(rows, key=lambda r: r[1]),
                                                      sorted(rows, key=lambda r: r[1])[1:]) if b[1] != a[1])

    # OBSTACLES
    obstacles = list(blockages)
    for name, master, x, y, orient, halo in fixed:
        if master not in sizes:
            fail(f"no LEF size for the fixed cell {name} ({master})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        obstacles.append((x - halo[0], y - halo[1], x + width + halo[2], y + height + halo[3]))
    obstacle_array = numpy.array(obstacles) if obstacles else numpy.zeros((0, 4))

    def blocked(x0, y0, x1, y1):
        if len(obstacle_array) == 0:
            return False
        o = obstacle_array
        return bool(numpy.any((o[:, 0] < x1 - 1e-6) & (o[:, 2] > x0 + 1e-6) & (o[:, 1] < y1 - 1e-6) & (o[:, 3] > y0 + 1e-6)))

    # ROW SEGMENTS BY HEIGHT
    segments = {}
    for x, y, orient, count, step in rows:
        segments.setdefault(round(y, 4), []).append((x, x + count * step, orient))
    heights = sorted(segments)

    def row_free(y, x0, x1):
        for left, right, orient in segments.get(round(y, 4), []):
            if left <= x0 + 1e-6 and x1 <= right + 1e-6:
                return orient
        return None

    # SAMPLE POINTS
    # Every place in a row where logic can stand, hard blockages and halos excluded.
    points = []
    # Each row segment is sampled from end to end, so that no cell centre lies more than half a pitch
    # from a sample.
    for y in heights[::args.sample_rows]:
        for left, right, orient in segments[y]:
            count = max(1, int(numpy.ceil((right - left) / args.sample_pitch)))
            for x in numpy.linspace(left + 0.05, right - 0.05, count + 1):
                if not blocked(x - 0.01, y, x + 0.01, y + row_height):
                    points.append((x, y + row_height / 2))
    points = numpy.array(points)
    if len(points) == 0:
        fail("no sample points on the rows")

    # CANDIDATE CLUSTERS
    def layout(anchor_x, row_index, pattern_rows, kinds):
        cells = []
        for offset, pattern in enumerate(pattern_rows):
            y = heights[row_index + offset]
            x = anchor_x
            for kind in pattern:
                width = sizes[masters[kind]][0]
                if kind in kinds:
                    cells.append((kind, x, y, width))
                x += width
        return cells

    full_kinds = set(masters)
    full_width = max(sum(sizes[masters[kind]][0] for kind in pattern) for pattern in FULL_ROWS)

    candidates = []
    for row_index in range(0, len(heights) - len(FULL_ROWS) + 1):
        bottom = heights[row_index]
        if heights[row_index + len(FULL_ROWS) - 1] - bottom > (len(FULL_ROWS) - 1) * row_height + 1e-6:
            continue
        top = bottom + len(FULL_ROWS) * row_height
        for left, right, orient in segments[bottom]:
            x = left
            while x + full_width <= right + 1e-6:
                orients = [row_free(heights[row_index + k], x, x + full_width) for k in range(len(FULL_ROWS))]
                if all(orients) and not blocked(x, bottom, x + full_width, top):
                    candidates.append((x, row_index, orients))
                x += args.pitch
    if not candidates:
        fail("no place for a cluster")

    def centres(cells, kinds):
        return numpy.array([(x + width / 2, y + row_height / 2) for kind, x, y, width in cells if kind in kinds])

    def cover(matrix, chosen_from):
        if not numpy.all(matrix[chosen_from].any(axis=0)):
            return None, numpy.flatnonzero(~matrix[chosen_from].any(axis=0))
        uncovered = numpy.ones(matrix.shape[1], dtype=bool)
        chosen = []
        while uncovered.any():
            gains = matrix[chosen_from][:, uncovered].sum(axis=1)
            best = chosen_from[int(numpy.argmax(gains))]
            chosen.append(best)
            uncovered &= ~matrix[best]
        return chosen, None

    # LINES
    # Each region gets clusters along one line down its middle, or along two lines where it is thicker than
    # the reach, each set in from its edge so that a pair of staggered clusters leaves no gap. A cluster's
    # reach is measured to its footprint.
    centres_x = numpy.array([x + full_width / 2 for x, row_index, orients in candidates])
    centres_y = numpy.array([heights[row_index] + len(FULL_ROWS) * row_height / 2
                             for x, row_index, orients in candidates])

    half_width = full_width / 2
    half_height = len(FULL_ROWS) * row_height / 2

    def reach_of(indices, subset):
        matrix = numpy.zeros((len(indices), len(subset)), dtype=bool)
        for row, index in enumerate(indices):
            dx = numpy.maximum(numpy.abs(subset[:, 0] - centres_x[index]) - half_width, 0)
            dy = numpy.maximum(numpy.abs(subset[:, 1] - centres_y[index]) - half_height, 0)
            matrix[row] = dx + dy <= args.reach
        return matrix

    # SWEEP
    # Along each region in turn, the first point still out of reach takes the cluster on the lines that
    # reaches it and stands furthest along, as in covering a line by intervals.
    covered = numpy.zeros(len(points), dtype=bool)
    chosen = []
    for region in args.region:
        fields = region.split(",")
        x0, y0, x1, y1 = (float(value) for value in fields[:4])
        sweep = fields[4:] == ["sweep"]
        along_x = x1 - x0 >= y1 - y0
        low, high = (y0, y1) if along_x else (x0, x1)
        thickness = high - low
        if thickness < args.reach:
            lines = [(low + high) / 2]
        else:
            reach = args.reach + (half_width + half_height) / 2
            inset = reach - (4 * reach - thickness) / 3
            lines = [low + inset, high - inset]
        across = centres_y if along_x else centres_x
        along = centres_x if along_x else centres_y
        on_line = numpy.zeros(len(candidates), dtype=bool)
        for line in lines:
            on_line |= numpy.abs(across - line) <= args.line_tolerance
        line_candidates = numpy.flatnonzero(on_line)
        if len(line_candidates) == 0:
            fail(f"no place for a cluster on the lines of {region}")
        if len(lines) == 1 and not sweep:
            # One line, each cluster reaching the next across the region's full thickness
            along_half = half_width if along_x else half_height
            across_half = half_height if along_x else half_width
            reach = args.reach - args.snap + along_half - max(0.0, thickness / 2 - across_half)
            step = 2 * reach
            start, end = (x0, x1) if along_x else (y0, y1)
            position = start + step / 2
            while position - step / 2 < end:
                spot_along = min(position, end - step / 4)
                x, y = (spot_along, lines[0]) if along_x else (lines[0], spot_along)
                nearest = int(numpy.argmin(numpy.abs(centres_x - x) + numpy.abs(centres_y - y)))
                chosen.append(nearest)
                covered |= reach_of([nearest], points)[0]
                position += step
        elif len(lines) == 2:
            # Staggered pairs, a step apart along the region, with no gap between their reaches
            reach = args.reach - args.snap + (half_width + half_height) / 2
            step = (4 * reach - thickness) / 3
            start, end = (x0, x1) if along_x else (y0, y1)
            position, line = start + step / 2, 0
            while position - step / 2 < end:
                spot_along, spot_across = min(position, end), lines[line % 2]
                x, y = (spot_along, spot_across) if along_x else (spot_across, spot_along)
                nearest = int(numpy.argmin(numpy.abs(centres_x - x) + numpy.abs(centres_y - y)))
                chosen.append(nearest)
                covered |= reach_of([nearest], points)[0]
                position += step
                line += 1
        else:
            point_along = points[:, 0] if along_x else points[:, 1]
            inside = (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
            reach = reach_of(line_candidates, points)
            unreachable = ~reach.any(axis=0)
            while True:
                open_points = numpy.flatnonzero(inside & ~covered & ~unreachable)
                if len(open_points) == 0:
                    break
                first = open_points[numpy.argmin(point_along[open_points])]
                able = numpy.flatnonzero(reach[:, first])
                best = able[numpy.argmax(along[line_candidates[able]])]
                chosen.append(int(line_candidates[best]))
                covered |= reach[best]
        print(f"spare_plan: {region} on {len(lines)} lines, {len(chosen)} clusters so far")

    # GREEDY FILL
    if not covered.all():
        rest = points[~covered]
        if args.debug:
            numpy.savetxt(args.debug, rest, fmt="%.3f")
        extra, missed = cover(reach_of(range(len(candidates)), rest), list(range(len(candidates))))
        if extra is None:
            fail(f"{len(missed)} sample points out of reach of any cluster, first at {rest[missed[0]]}")
        print(f"spare_plan: {len(rest)} sample points left to the greedy fill, which takes {len(extra)} clusters")
        chosen += [index for index in extra if index not in chosen]
    found = len(chosen)
    # A cluster whose points others all reach is dropped, the one with the fewest points of its own first.
    chosen = list(dict.fromkeys(chosen))
    all_reach = reach_of(chosen, points)
    keep = list(range(len(chosen)))
    while True:
        counts = all_reach[keep].sum(axis=0)
        own = [int((all_reach[index] & (counts == 1)).sum()) for index in keep]
        spare = [index for index, count in zip(keep, own) if count == 0]
        if not spare:
            break
        keep.remove(min(spare, key=lambda index: int(all_reach[index].sum())))
    chosen = [chosen[index] for index in keep]
    seeds = line_candidates
    print(f"spare_plan: {found} clusters chosen, {len(chosen)} after dropping those that others cover")

    # CLUSTERS APART
    # Chosen clusters may overlap. Each later one moves along its rows to the nearest free anchor.
    taken_boxes = []

    def overlaps(x, row_index):
        bottom = heights[row_index]
        top = bottom + len(FULL_ROWS) * row_height
        return any(x < bx1 - 1e-6 and x + full_width > bx0 + 1e-6 and bottom < by1 - 1e-6 and top > by0 + 1e-6
                   for bx0, by0, bx1, by1 in taken_boxes)

    placed = []
    for index in sorted(chosen, key=lambda i: (candidates[i][1], candidates[i][0])):
        x, row_index, orients = candidates[index]
        if overlaps(x, row_index):
            near = sorted((abs(cx - x) + abs(heights[ri] - heights[row_index]), j)
                          for j, (cx, ri, o) in enumerate(candidates) if not overlaps(cx, ri))
            if not near:
                fail("no free place for a cluster")
            x, row_index, orients = candidates[near[0][1]]
        taken_boxes.append((x, heights[row_index], x + full_width,
                            heights[row_index] + len(FULL_ROWS) * row_height))
        placed.append((x, row_index, orients))

    # FLOPS AND GATES
    sequential_kinds = {"flop0", "flop1", "gate"}
    if args.full == "all":
        full = list(range(len(placed)))
    else:
        flop_reach = numpy.zeros((len(placed), len(points)), dtype=bool)
        # The gate stands at the cluster's west end, beside a flop, so its distance binds.
        for index, (x, row_index, orients) in enumerate(placed):
            spot = centres(layout(x, row_index, FULL_ROWS, {"gate"}), {"gate"})[0]
            flop_reach[index] = numpy.abs(points[:, 0] - spot[0]) + numpy.abs(points[:, 1] - spot[1]) \
                <= args.flop_reach
        def inside_soft(x, row_index):
            y = heights[row_index]
            return any(bx0 - 1e-6 <= x and x + full_width <= bx1 + 1e-6 and by0 - 1e-6 <= y <= by1 + 1e-6
                       for bx0, by0, bx1, by1 in soft)
        full = [index for index, (x, row_index, orients) in enumerate(placed)
                if args.full == "open" and not inside_soft(x, row_index)]
        covered = flop_reach[full].any(axis=0) if full else numpy.zeros(len(points), dtype=bool)
        gate_x = numpy.array([centres(layout(x, r, FULL_ROWS, {"gate"}), {"gate"})[0][0] for x, r, o in placed])
        gate_y = numpy.array([centres(layout(x, r, FULL_ROWS, {"gate"}), {"gate"})[0][1] for x, r, o in placed])
        for region in args.region:
            x0, y0, x1, y1 = (float(value) for value in region.split(",")[:4])
            along_x = x1 - x0 >= y1 - y0
            point_along = points[:, 0] if along_x else points[:, 1]
            along = gate_x if along_x else gate_y
            inside = (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
            while True:
                open_points = numpy.flatnonzero(inside & ~covered)
                if len(open_points) == 0:
                    break
                first = open_points[numpy.argmin(point_along[open_points])]
                able = [index for index in numpy.flatnonzero(flop_reach[:, first]) if index not in full]
                if not able:
                    break
                best = int(max(able, key=lambda index: along[index]))
                full.append(best)
                covered |= flop_reach[best]
        if not covered.all():
            rest = [index for index in range(len(placed)) if index not in full]
            extra, missed = cover(flop_reach[:, ~covered], rest)
            if extra is None:
                fail(f"{len(missed)} sample points out of reach of any spare flop, first at "
                     f"{points[~covered][missed[0]]}")
            full += extra
        while True:
            counts = flop_reach[full].sum(axis=0)
            spare = [index for index in full if not (flop_reach[index] & (counts == 1)).any()]
            if args.full == "open":
                spare = [index for index in spare if inside_soft(*placed[index][:2])]
            if not spare:
                break
            full.remove(min(spare, key=lambda index: int(flop_reach[index].sum())))

    # INSTANCES
    lines = []
    for number, (x, row_index, orients) in enumerate(placed):
        kinds = full_kinds if number in full else full_kinds - sequential_kinds
        for kind, cell_x, cell_y, width in layout(x, row_index, FULL_ROWS, kinds):
            orient = orients[heights.index(cell_y) - row_index]
            lines.append(f"spare_c{number:02d}_{kind} {masters[kind]} {cell_x:.3f} {cell_y:.3f} {orient}")

    if args.apb:
        apb_x, apb_y = (float(value) for value in args.apb.split(","))
        width = sum(sizes[masters[kind]][0] for kind in APB_ROW)
        spots = []
        for y in heights:
            for left, right, orient in segments[y]:
                x = left
                while x + width <= right + 1e-6:
                    if not blocked(x, y, x + width, y + row_height):
                        taken = any(x < bx1 - 1e-6 and x + width > bx0 + 1e-6 and y < by1 - 1e-6
                                    and y + row_height > by0 + 1e-6 for bx0, by0, bx1, by1 in taken_boxes)
                        if not taken:
                            spots.append((abs(x + width / 2 - apb_x) + abs(y - apb_y), x, y, orient))
                    x += args.pitch
        if not spots:
            fail("no place for the APB spare flops")
        distance, x, y, orient = min(spots)
        for kind in APB_ROW:
            lines.append(f"spare_apb_{kind} {masters[kind]} {x:.3f} {y:.3f} {orient}")
            x += sizes[masters[kind]][0]

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"spare_plan: {len(placed)} clusters, {len(full)} with flops and a gate, {len(lines)} spare cells; "
          f"{len(points)} sample points, {len(candidates)} candidate places")


if __name__ == "__main__":
    main()
