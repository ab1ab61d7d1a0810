#!/usr/bin/env python3
"""Places the spare-cell clusters of one level on its floorplan.

Reads the floorplan DEF (rows, fixed cells, macros with their halos, hard blockages) and writes one line
for each spare instance: name, master, x and y of its origin in um, orientation. Every sample point of
the rows must lie within reach of the footprint of some cluster, and within the flop reach of a cluster
that holds flops and a clock gate.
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
SEQUENTIAL_KINDS = {"flop0", "flop1", "gate"}

# Cluster footprints, rows from the bottom. A block is three rows of about 3.4 um; a row lays the whole
# cluster along one row, for regions thinner than the reach, with the flops and the gate in its middle.
# The flops and the gate leave gaps where a cluster is built without them.
LAYOUTS = {
    "block": [
        ["flop0", "tielo", "inv2", "tiehi", "flop1"],
        ["gate", "xor2", "xnor2", "aoi22", "oai22"],
        ["inv4", "buf2", "buf4", "nand2", "nor2", "and2", "or2"],
    ],
    "row": [
        ["tielo", "inv2", "inv4", "buf2", "buf4", "nand2", "nor2", "flop0", "gate", "flop1", "and2", "or2",
         "aoi22", "oai22", "xor2", "xnor2", "tiehi"],
    ],
}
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
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            if "PLACEMENT" not in statement or "PARTIAL" in statement or "SOFT" in statement:
                continue
            for box in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                blockages.append(tuple(int(value) / dbu for value in box.groups()))
    return rows, fixed, blockages


def fewest_covering(matrix):
    """The fewest rows of a boolean matrix whose union covers every column, by an integer program over the
    distinct column patterns, which are few once the clusters are placed."""
    from scipy.optimize import LinearConstraint, milp

    patterns = numpy.unique(matrix.T, axis=0).astype(float)
    result = milp(numpy.ones(matrix.shape[0]), constraints=[LinearConstraint(patterns, lb=1)],
                  integrality=numpy.ones(matrix.shape[0]), bounds=(0, 1), options={"time_limit": 300})
    if result.status != 0:
        fail(f"no proven choice of clusters with flops: {result.message}")
    return [index for index in range(matrix.shape[0]) if result.x[index] > 0.5]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--vt", default="R")
    parser.add_argument("--reach", type=float, required=True, help="um to the footprint of a cluster")
    parser.add_argument("--flop-reach", type=float, required=True, help="um to a spare clock gate")
    parser.add_argument("--pitch", type=float, default=0.54, help="um between the places a cluster may take")
    parser.add_argument("--sample-pitch", type=float, default=0.54, help="um between sample points")
    parser.add_argument("--snap", type=float, default=0.3, help="um of reach kept back for a cluster's snap")
    parser.add_argument("--line-tolerance", type=float, default=0.3, help="um off a line that a cluster may stand")
    parser.add_argument("--full", choices=["all", "needed"], default="all",
                        help="all: every cluster holds flops and a gate; needed: those that the flop reach asks for")
    parser.add_argument("--region", action="append", default=[],
                        help="x0,y0,x1,y1 in um of an area to cover, in turn, then 'sweep' to place a thin one's "
                        "clusters one by one from its start after the areas before it, and 'row' for clusters "
                        "laid along one row")
    parser.add_argument("--exempt", action="append", default=[],
                        help="x0,y0,x1,y1 in um of an area where logic may stand beyond the reach, left unsampled")
    parser.add_argument("--apb", help="x,y in um of the APB block, where two spare flops on the APB clock go")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    suffix = f"_ASAP7_75t_{args.vt}"
    masters = {kind: cell + suffix for kind, cell in COMBINATIONAL + SEQUENTIAL + TIES}
    for master in masters.values():
        if master not in sizes:
            fail(f"no LEF size for {master}")
    rows, fixed, blockages = read_def(args.def_path)
    ys = sorted({round(row[1], 4) for row in rows})
    row_height = min(b - a for a, b in zip(ys, ys[1:]))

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
        o = obstacle_array
        return bool(numpy.any((o[:, 0] < x1 - 1e-6) & (o[:, 2] > x0 + 1e-6) & (o[:, 1] < y1 - 1e-6)
                              & (o[:, 3] > y0 + 1e-6)))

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
    # Every row where logic can stand, sampled from end to end, so that no cell centre lies more than half
    # a pitch from a sample.
    points = []
    for y in heights:
        for left, right, orient in segments[y]:
            count = max(1, int(numpy.ceil((right - left) / args.sample_pitch)))
            for x in numpy.linspace(left + 0.05, right - 0.05, count + 1):
                if not blocked(x - 0.01, y, x + 0.01, y + row_height):
                    points.append((x, y + row_height / 2))
    points = numpy.array(points)
    for area in args.exempt:
        x0, y0, x1, y1 = (float(value) for value in area.split(","))
        points = points[~((points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1))]
    if len(points) == 0:
        fail("no sample points on the rows")

    # FOOTPRINTS
    def width_of(kind):
        return sizes[masters[kind]][0]

    def layout(name, anchor_x, row_index, kinds):
        cells = []
        for offset, pattern in enumerate(LAYOUTS[name]):
            y = heights[row_index + offset]
            x = anchor_x
            for kind in pattern:
                if kind in kinds:
                    cells.append((kind, x, y, width_of(kind)))
                x += width_of(kind)
        return cells

    footprint = {name: (max(sum(width_of(kind) for kind in pattern) for pattern in pattern_rows),
                        len(pattern_rows) * row_height) for name, pattern_rows in LAYOUTS.items()}
    gate_spot = {name: next((x + width / 2, y - heights[0] + row_height / 2)
                            for kind, x, y, width in layout(name, 0.0, 0, {"gate"}))
                 for name in LAYOUTS}

    # CANDIDATE PLACES
    # Every anchor on the pitch where a footprint fits on free rows, clear of taps, halos and blockages
    needed_layouts = {"block"} | {"row" for region in args.region if "row" in region.split(",")[4:]}
    candidates = []
    for name in sorted(needed_layouts):
        width, depth = footprint[name]
        count = len(LAYOUTS[name])
        for row_index in range(0, len(heights) - count + 1):
            bottom = heights[row_index]
            if heights[row_index + count - 1] - bottom > (count - 1) * row_height + 1e-6:
                continue
            for left, right, orient in segments[bottom]:
                x = left
                while x + width <= right + 1e-6:
                    orients = [row_free(heights[row_index + k], x, x + width) for k in range(count)]
                    if all(orients) and not blocked(x, bottom, x + width, bottom + depth):
                        candidates.append((x, row_index, orients, name))
                    x += args.pitch
    if not candidates:
        fail("no place for a cluster")
    kind_of = numpy.array([name for x, row_index, orients, name in candidates])
    half_w = numpy.array([footprint[name][0] / 2 for x, row_index, orients, name in candidates])
    half_d = numpy.array([footprint[name][1] / 2 for x, row_index, orients, name in candidates])
    centres_x = numpy.array([x for x, row_index, orients, name in candidates]) + half_w
    centres_y = numpy.array([heights[row_index] for x, row_index, orients, name in candidates]) + half_d

    def reach_of(indices, subset):
        matrix = numpy.zeros((len(indices), len(subset)), dtype=bool)
        for row, index in enumerate(indices):
            dx = numpy.maximum(numpy.abs(subset[:, 0] - centres_x[index]) - half_w[index], 0)
            dy = numpy.maximum(numpy.abs(subset[:, 1] - centres_y[index]) - half_d[index], 0)
            matrix[row] = dx + dy <= args.reach
        return matrix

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

    # REGIONS
    # Each region takes clusters along one line down its middle, a step apart that reaches across its
    # whole thickness, or along two staggered lines set in from its edges where that needs fewer. A region
    # marked 'sweep' takes them one at a time from its start, each the cluster on the line that reaches the
    # first point still out of reach and stands furthest along, as in covering a line by intervals.
    covered = numpy.zeros(len(points), dtype=bool)
    chosen = []
    for region in args.region:
        fields = region.split(",")
        x0, y0, x1, y1 = (float(value) for value in fields[:4])
        flags = fields[4:]
        shape = "row" if "row" in flags else "block"
        along_x = x1 - x0 >= y1 - y0
        low, high = (y0, y1) if along_x else (x0, x1)
        start, end = (x0, x1) if along_x else (y0, y1)
        thickness = high - low
        width, depth = footprint[shape]
        along_half, across_half = (width / 2, depth / 2) if along_x else (depth / 2, width / 2)
        reach = args.reach - args.snap
        one_step = 2 * (reach + along_half - max(0.0, thickness / 2 - across_half))
        two_reach = reach + (width + depth) / 4
        two_step = (4 * two_reach - thickness) / 3
        length = end - start
        if one_step > 0 and numpy.ceil(length / one_step) <= numpy.ceil(length / two_step) + 2:
            lines = [(low + high) / 2]
        else:
            inset = two_reach + args.snap - (4 * (two_reach + args.snap) - thickness) / 3
            lines = [low + inset, high - inset]
        across = centres_y if along_x else centres_x
        along = centres_x if along_x else centres_y
        mine = kind_of == shape

        if "sweep" in flags:
            on_line = numpy.zeros(len(candidates), dtype=bool)
            for line in lines:
                on_line |= mine & (numpy.abs(across - line) <= args.line_tolerance)
            line_candidates = numpy.flatnonzero(on_line)
            if len(line_candidates) == 0:
                fail(f"no place for a cluster on the lines of {region}")
            point_along = points[:, 0] if along_x else points[:, 1]
            inside = (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
            reach_matrix = reach_of(line_candidates, points)
            unreachable = ~reach_matrix.any(axis=0)
            while True:
                open_points = numpy.flatnonzero(inside & ~covered & ~unreachable)
                if len(open_points) == 0:
                    break
                first = open_points[numpy.argmin(point_along[open_points])]
                able = numpy.flatnonzero(reach_matrix[:, first])
                best = able[numpy.argmax(along[line_candidates[able]])]
                chosen.append(int(line_candidates[best]))
                covered |= reach_matrix[best]
        else:
            step = one_step if len(lines) == 1 else two_step
            position, number = start + step / 2, 0
            while position - step / 2 < end:
                spot_along = min(position, end - step / 4) if len(lines) == 1 else min(position, end)
                spot_across = lines[number % len(lines)]
                x, y = (spot_along, spot_across) if along_x else (spot_across, spot_along)
                distance = numpy.abs(centres_x - x) + numpy.abs(centres_y - y)
                distance[~mine] = numpy.inf
                nearest = int(numpy.argmin(distance))
                chosen.append(nearest)
                covered |= reach_of([nearest], points)[0]
                position += step
                number += 1
        print(f"spare_plan: {region} on {len(lines)} lines, {len(chosen)} clusters so far")

    # GREEDY FILL
    if not covered.all():
        rest = points[~covered]
        blocks = list(numpy.flatnonzero(kind_of == "block"))
        extra, missed = cover(reach_of(blocks, rest), list(range(len(blocks))))
        if extra is None:
            fail(f"{len(missed)} sample points out of reach of any cluster, first at {rest[missed[0]]}")
        print(f"spare_plan: {len(rest)} sample points left to the greedy fill, which takes {len(extra)} clusters")
        chosen += [int(blocks[index]) for index in extra]

    # REDUNDANT CLUSTERS
    # A cluster whose points others all reach is dropped, the one with the fewest points first.
    chosen = list(dict.fromkeys(chosen))
    found = len(chosen)
    all_reach = reach_of(chosen, points)
    keep = list(range(len(chosen)))
    while True:
        counts = all_reach[keep].sum(axis=0)
        redundant = [index for index in keep if not (all_reach[index] & (counts == 1)).any()]
        if not redundant:
            break
        keep.remove(min(redundant, key=lambda index: int(all_reach[index].sum())))
    chosen = [chosen[index] for index in keep]
    print(f"spare_plan: {found} clusters chosen, {len(chosen)} after dropping those that others cover")

    # CLUSTERS APART
    # Chosen clusters may overlap. Each later one moves to the nearest free place of its own footprint.
    taken_boxes = []

    def box_of(index):
        x, row_index, orients, name = candidates[index]
        return (x, heights[row_index], x + footprint[name][0], heights[row_index] + footprint[name][1])

    def overlaps(box):
        return any(box[0] < other[2] - 1e-6 and box[2] > other[0] + 1e-6 and box[1] < other[3] - 1e-6
                   and box[3] > other[1] + 1e-6 for other in taken_boxes)

    placed = []
    for index in sorted(chosen, key=lambda i: (candidates[i][1], candidates[i][0])):
        if overlaps(box_of(index)):
            x, y = centres_x[index], centres_y[index]
            near = sorted((abs(centres_x[j] - x) + abs(centres_y[j] - y), j) for j in range(len(candidates))
                          if kind_of[j] == kind_of[index] and not overlaps(box_of(j)))
            if not near:
                fail("no free place for a cluster")
            index = near[0][1]
        taken_boxes.append(box_of(index))
        placed.append(index)

    # FLOPS AND GATES
    # The gate binds the flop reach, since a flop stands beside it.
    if args.full == "all":
        full = list(range(len(placed)))
    else:
        gates = numpy.array([(candidates[index][0] + gate_spot[kind_of[index]][0],
                              heights[candidates[index][1]] + gate_spot[kind_of[index]][1]) for index in placed])
        flop_reach = numpy.array([numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y) <= args.flop_reach
                                  for x, y in gates])
        if not flop_reach.any(axis=0).all():
            missed = numpy.flatnonzero(~flop_reach.any(axis=0))
            fail(f"{len(missed)} sample points out of reach of any spare clock gate, first at {points[missed[0]]}")
        full = fewest_covering(flop_reach)

    # INSTANCES
    lines = []
    for number, index in enumerate(placed):
        x, row_index, orients, name = candidates[index]
        kinds = set(masters) if number in full else set(masters) - SEQUENTIAL_KINDS
        for kind, cell_x, cell_y, width in layout(name, x, row_index, kinds):
            orient = orients[heights.index(cell_y) - row_index]
            lines.append(f"spare_c{number:02d}_{kind} {masters[kind]} {cell_x:.3f} {cell_y:.3f} {orient}")

    if args.apb:
        apb_x, apb_y = (float(value) for value in args.apb.split(","))
        width = sum(width_of(kind) for kind in APB_ROW)
        spots = []
        for y in heights:
            for left, right, orient in segments[y]:
                x = left
                while x + width <= right + 1e-6:
                    box = (x, y, x + width, y + row_height)
                    if not blocked(*box) and not overlaps(box):
                        spots.append((abs(x + width / 2 - apb_x) + abs(y - apb_y), x, y, orient))
                    x += args.pitch
        if not spots:
            fail("no place for the APB spare flops")
        distance, x, y, orient = min(spots)
        for kind in APB_ROW:
            lines.append(f"spare_apb_{kind} {masters[kind]} {x:.3f} {y:.3f} {orient}")
            x += width_of(kind)

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    shapes = {name: sum(1 for index in placed if kind_of[index] == name) for name in LAYOUTS}
    print(f"spare_plan: {len(placed)} clusters ({', '.join(f'{count} {name}' for name, count in shapes.items())}), "
          f"{len(full)} with flops and a gate, {len(lines)} spare cells; {len(points)} sample points, "
          f"{len(candidates)} candidate places")


if __name__ == "__main__":
    main()
