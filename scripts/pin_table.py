#!/usr/bin/env python3
# ==========================================================================
# pin_table.py: rst pin table of the fabric from its LEF
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

# Interfaces in the order of the table, each with the pins that belong to it
INTERFACES = [
    ("Clocks",                 re.compile(r"^(fabric_clk|noc_clk)$")),
    ("Resets",                 re.compile(r"^(fabric_rst_n|noc_rst_n)$")),
    ("AXI4-Stream input",      re.compile(r"^(s_axis_\w+)$")),
    ("AXI4-Stream output",     re.compile(r"^(m_axis_\w+)$")),
    ("Scan",                   re.compile(r"^(scan_\w+)$")),
    ("Supply",                 re.compile(r"^(VDD|VSS)$")),
]

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_macro(path, wanted):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macros:
        fail(f"{path} holds no MACRO")
    found = [body for name, body in macros if wanted in (None, name)]
    if not found:
        fail(f"{path} has no MACRO {wanted}")
    body = found[0]

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: the macro has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin)
        if not direction or direction.group(1) not in DIRECTIONS:
            fail(f"{path}: pin {name} has no known DIRECTION")
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    fail(f"{path}: pin {name} has an unreadable RECT: {line.strip()}")
                shapes.append((layer, *(float(value) for value in words[1:])))
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
        pins[name] = (DIRECTIONS[direction.group(1)], shapes)
    if not pins:
        fail(f"{path}: the macro has no PIN")
    return width, height, pins


def side_of(shape, width, height):
    _, left, bottom, right, top = shape
    if bottom == 0 and top < height:
        return "south"
    if top == height and bottom > 0:
        return "north"
    if left == 0 and right < width:
        return "west"
    if right == width and left > 0:
        return "east"
    return "over block"


def main():
    parser = argparse.ArgumentParser(description="Print the pin table of a block's LEF as an rst table.")
    parser.add_argument("lef")
    parser.add_argument("--macro", help="default: the first MACRO of the file")
    arguments = parser.parse_args()

    width, height, pins = read_macro(arguments.lef, arguments.macro)

    # Bits of a bus go into one row
    rows = {}
    for name, (direction, shapes) in pins.items():
        bit = BIT.match(name)
        base = bit.group(1) if bit else name
        interface = next((title for title, pattern in INTERFACES if pattern.match(base)), None)
        if interface is None:
            fail(f"pin {name} belongs to no interface of the table")
        sides = {side_of(shape, width, height) for shape in shapes}
        layers = {shape[0] for shape in shapes}
        if len(sides) != 1 or len(layers) != 1:
            fail(f"pin {name} has shapes on {sorted(sides)} and {sorted(layers)}")
        side, layer = sides.pop(), layers.pop()
        row = rows.setdefault(base, {"interface": interface, "direction": direction, "side": side,
                                     "layer": layer, "bits": [], "shapes": []})
        if (row["direction"], row["side"], row["layer"]) != (direction, side, layer):
            fail(f"the bits of {base} differ in direction, side or layer")
        row["bits"].append(int(bit.group(2)) if bit else None)
        row["shapes"].extend(shapes)

    # Cells of the table
    lines = []
    for title, _ in INTERFACES:
        members = [(base, row) for base, row in rows.items() if row["interface"] == title]
        if not members:
            continue
        lines.append((f"**{title}**", "", "", "", "", ""))
        members.sort(key=lambda member: min(shape[1] for shape in member[1]["shapes"]))
        for base, row in members:
            bits = row["bits"]
            label = f"``{base}[{max(bits)}:{min(bits)}]``" if bits[0] is not None else f"``{base}``"
            vertical = row["side"] in ("east", "west")
            centres = sorted(((shape[2] + shape[4]) / 2 if vertical else (shape[1] + shape[3]) / 2)
                             for shape in row["shapes"])
            sizes = {(round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3)) for shape in row["shapes"]}
            axis = "y" if vertical else "x"
            if len(centres) == 1:
                place = f"{axis} {centres[0]:.3f}"
            else:
                place = f"{axis} {centres[0]:.3f} to {centres[-1]:.3f}"
            size = " or ".join(f"{w:.3f} x {h:.3f}" for w, h in sorted(sizes))
            count = str(len(row["shapes"]))
            lines.append((label, row["direction"], row["side"], row["layer"], count, f"{place}, {size}"))

    header = ("Pin", "Dir", "Side", "Layer", "Shapes", "Centres and shape (um)")
    widths = [max(len(cells[i]) for cells in [header, *lines]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_row(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    print(rule)
    print(format_row(header))
    print(rule)
    for cells in lines:
        print(format_row(cells))
    print(rule)


if __name__ == "__main__":
    main()
