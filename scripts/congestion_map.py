#!/usr/bin/env python3
# ==========================================================================
# congestion_map.py: picture of global-routing overflow over a layout
# ==========================================================================

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

BACKGROUND = (255, 255, 255)
TILE       = (205, 210, 220)
CELL       = (60, 60, 60)
REPEATER   = (30, 110, 200)
OVERFLOW   = [(250, 220, 60), (245, 150, 40), (220, 40, 30)]

VIOLATION = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
                       r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", re.S)
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_def(path, tile_master):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    tiles, cells = [], []
    for name, master, x, y in COMPONENT.findall(section.group(1)):
        point = (int(x) / scale, int(y) / scale)
        if master == tile_master:
            tiles.append(point)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
            cells.append((point, name))
    if not tiles:
        fail(f"{path} places no {tile_master}")
    return tiles, cells


def read_report(path):
    gcells = []
    for kind, capacity, usage, *box in VIOLATION.findall(Path(path).read_text()):
        gcells.append((int(usage) - int(capacity), [float(value) for value in box]))
    return gcells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(component for pixel in pixels[row * width:(row + 1) * width] for component in pixel)
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the gcells that a congestion report lists over the tiles "
                                                 "and cells of a DEF, in an area of the layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="the router's congestion report; an empty one is allowed")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--tile-size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--tile-master", default="tile")
    parser.add_argument("--repeater-prefix", default="row1_", help="cells drawn in their own colour")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    x1, y1, x2, y2 = arguments.area
    width = int((x2 - x1) * arguments.scale)
    height = int((y2 - y1) * arguments.scale)
    if width <= 0 or height <= 0:
        fail("the area is empty")
    pixels = [BACKGROUND] * (width * height)

    def fill(box, colour):
        left = max(0, int((box[0] - x1) * arguments.scale))
        right = min(width, int((box[2] - x1) * arguments.scale) + 1)
        top = max(0, int((y2 - box[3]) * arguments.scale))
        bottom = min(height, int((y2 - box[1]) * arguments.scale) + 1)
        for row in range(top, bottom):
            pixels[row * width + left:row * width + right] = [colour] * max(0, right - left)

    tiles, cells = read_def(arguments.def_file, arguments.tile_master)
    for x, y in tiles:
        fill((x, y, x + arguments.tile_size[0], y + arguments.tile_size[1]), TILE)
    gcells = read_report(arguments.report)
    for overflow, box in gcells:
        fill(box, OVERFLOW[0 if overflow <= 2 else 1 if overflow <= 5 else 2])
    for (x, y), name in cells:
        colour = REPEATER if name.startswith(arguments.repeater_prefix) else CELL
        fill((x, y, x + 0.2, y + 0.2), colour)
    write_png(arguments.out, width, height, pixels)
    print(f"congestion_map: {len(gcells)} gcells over capacity, {len(cells)} cells, {width} x {height} pixels")


if __name__ == "__main__":
    main()
