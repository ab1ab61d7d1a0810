#!/usr/bin/env python3
"""Draws a level's placement as a PNG, with its spare clusters marked.

Partitions and macros are outlined, logic cells are grey, clusters with flops and a gate are red, clusters
without them orange, and the APB group blue.
"""
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import CheckError, centre, master_of, read_layout, read_lef  # noqa: E402

BACKGROUND = (20, 20, 24)
ROWS = (48, 48, 56)
LOGIC = (150, 150, 150)
BLOCK = (90, 140, 200)
FULL = (230, 40, 40)
PARTIAL = (250, 160, 30)
APB = (60, 120, 255)
SPARE = re.compile(r"^spare_(c\d+|apb)_(\w+)$")


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    try:
        layout = read_layout(args.def_path, with_nets=False)
        masters = read_lef(args.lef)
    except CheckError as error:
        print(f"spare_picture: FAIL {error}")
        return 1

    units = layout["units"]
    die_width = max(row[2] for row in layout["rows"]) / units + 1.0
    die_height = max(row[3] for row in layout["rows"]) / units + 1.0
    width, height = int(die_width * args.scale) + 1, int(die_height * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour, outline=False):
        left, right = max(0, int(x0 * args.scale)), min(width - 1, int(x1 * args.scale))
        bottom, top = max(0, int(y0 * args.scale)), min(height - 1, int(y1 * args.scale))
        for y in range(bottom, top + 1):
            row = (height - 1 - y) * width
            for x in range(left, right + 1):
                if outline and bottom < y < top and left < x < right:
                    continue
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for row in layout["rows"]:
        fill(row[0] / units, row[1] / units, row[2] / units, row[3] / units, ROWS)

    groups = {}
    for name, entry in layout["components"].items():
        if entry["location"] is None:
            continue
        master = master_of(layout, masters, name)
        x, y = centre(layout, masters, name)
        cell_width, cell_height = master["size"]
        box = (x - cell_width / 2, y - cell_height / 2, x + cell_width / 2, y + cell_height / 2)
        match = SPARE.match(name)
        if not master["class"].startswith("CORE"):
            fill(*box, BLOCK, outline=True)
        elif match:
            groups.setdefault(match.group(1), []).append((box, match.group(2)))
        elif master["class"] == "CORE" and not name.startswith(("FILLER", "TAP", "PHY_")):
            fill(*box, LOGIC)

    # Clusters are drawn as their footprints, widened to a few pixels so that they stay visible.
    margin = 1.0
    for group, cells in groups.items():
        kinds = {kind for box, kind in cells}
        colour = APB if group == "apb" else FULL if "gate" in kinds else PARTIAL
        x0 = min(box[0] for box, kind in cells) - margin
        y0 = min(box[1] for box, kind in cells) - margin
        x1 = max(box[2] for box, kind in cells) + margin
        y1 = max(box[3] for box, kind in cells) + margin
        fill(x0, y0, x1, y1, colour)

    write_png(args.out, pixels, width, height)
    full = sum(1 for group, cells in groups.items() if group != "apb" and any(k == "gate" for b, k in cells))
    print(f"spare_picture: {args.out}, {len(groups)} spare groups, {full} with flops and a gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
