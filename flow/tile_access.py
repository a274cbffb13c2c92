#!/usr/bin/env python3
# ==========================================================================
# tile_access.py: tile abstract with its centre pin row open on M6
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

LAYER = "M6"
GDS_LAYER = (60, 0)
EDGE_DEPTH = 1.0

# Room around each pin in which the tile's own metal is given shape by
# shape. A via enclosure overhangs a pin end by 0.011 um, and the router
# keeps 0.072 um from a blockage, which counts as wide metal; with 0.05 um
# of room it found no access point.
END_MARGIN = 0.1
SIDE_MARGIN = 0.08


def fail(message):
    sys.exit(f"tile_access: {message}")


def centre_pins(text, width, height):
    """Names and M6 rectangles of the pins away from the tile's edges."""
    found = []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1(?=\s)", text, re.S | re.M):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.\s]+);", rects):
                x0, y0, x1, y1 = (float(value) for value in rect.split())
                inner = (x0 > EDGE_DEPTH and x1 < width - EDGE_DEPTH and
                         y0 > EDGE_DEPTH and y1 < height - EDGE_DEPTH)
                if layer == LAYER and inner:
                    found.append((name, (x0, y0, x1, y1)))
    return found


def main():
    parser = argparse.ArgumentParser(description="Open the tile abstract's M6 blockage around its centre pins.")
    parser.add_argument("--lef", required=True, help="the tile's abstract")
    parser.add_argument("--gds", required=True, help="the tile's layout")
    parser.add_argument("--cell", default="tile")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        fail(f"{args.lef} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = centre_pins(text, width, height)
    if not pins:
        fail(f"{args.lef} has no {LAYER} pins inside the outline")

    # The blockage must be the single rectangle over the whole outline that
    # a bloated abstract gives.
    obstruction = re.search(rf"(^\s*LAYER {LAYER} ;\n)(\s*RECT\s+0\s+0\s+{size.group(1)}\s+{size.group(2)}\s*;\n)",
                            text[text.index("\n  OBS"):], re.M)
    if not obstruction:
        fail(f"{args.lef} has no {LAYER} blockage over the whole outline")

    # The tile's layout, for its own metal beside the pins
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        fail(f"{args.gds} has no cell {args.cell}")
    layer = layout.find_layer(*GDS_LAYER)
    if layer is None:
        fail(f"{args.gds} has no layer {GDS_LAYER[0]}/{GDS_LAYER[1]}")
    scale = 1 / layout.dbu

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))

    pin_region = db.Region([box(*rect) for _, rect in pins])
    room = db.Region([box(x0 - END_MARGIN, y0 - SIDE_MARGIN, x1 + END_MARGIN, y1 + SIDE_MARGIN)
                      for _, (x0, y0, x1, y1) in pins])
    room.merge()
    metal = (db.Region(cell.begin_shapes_rec(layer)) & room) - pin_region
    metal.merge()

    def rectangles(region):
        found = []
        for polygon in region.each():
            for piece in polygon.decompose_trapezoids():
                bbox = piece.bbox()
                found.append((bbox.left / scale, bbox.bottom / scale, bbox.right / scale, bbox.top / scale))
        return found

    # Metal that touches a pin is that pin's own wire, and becomes part of
    # it, so that a via may land on it. The rest of the tile's metal in the
    # room stays blocked.
    extensions = {}
    for name, rect in pins:
        own = metal.interacting(db.Region(box(*rect)))
        if not own.is_empty():
            extensions[name] = rectangles(own)
    foreign = metal.not_interacting(pin_region)

    # The outline less the room around the pins, and the foreign metal
    blocked = db.Region(box(0, 0, width, height)) - room + foreign
    blocked.merge()
    lines = "".join(f"     RECT  {a:.4f} {b:.4f} {c:.4f} {d:.4f} ;\n" for a, b, c, d in rectangles(blocked))

    start = text.index("\n  OBS") + obstruction.start(2)
    end = text.index("\n  OBS") + obstruction.end(2)
    text = text[:start] + lines + text[end:]

    for name, pieces in extensions.items():
        pin = re.search(rf"^(\s*PIN {re.escape(name)}\n.*?LAYER {LAYER} ;\s*\n\s*RECT[^;]*;\n)", text, re.S | re.M)
        if not pin:
            fail(f"pin {name} has no {LAYER} rectangle to extend")
        added = "".join(f"        RECT  {a:.4f} {b:.4f} {c:.4f} {d:.4f} ;\n" for a, b, c, d in pieces)
        text = text[:pin.end(1)] + added + text[pin.end(1):]

    Path(args.out).write_text(text)
    print(f"tile_access: {len(pins)} centre pins opened, {len(extensions)} of them extended by their own wires,"
          f" {foreign.count()} other {LAYER} shapes of the tile's own beside them")


if __name__ == "__main__":
    main()
