#!/usr/bin/env python3
# ==========================================================================
# bump_map.py: supply bump array and top mesh from the outline
# ==========================================================================

import argparse
import math
import re
import sys
from pathlib import Path

BUMP_PITCH = 50.0
PAD_SIZE = 16.0

# Each rail gets one strap of a pair every period, so a pad covers three
# straps of its own net on M8 and on M9. The quarter-period shift is rounded
# to 10 nm to keep strap edges on the manufacturing grid.
STRAP_PERIOD = BUMP_PITCH / 8
STRAP_SHIFT = 1.56
STRAP_WIDTH = 1.6
MESH_LAYERS = {"M8": "horizontal", "M9": "vertical"}
SOURCE_LAYER = "M9"


def read_die(args):
    if args.die:
        return tuple(float(value) for value in args.die)

    text = Path(args.def_file).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        sys.exit(f"bump_map: no UNITS or rectangular DIEAREA in {args.def_file}")
    scale = float(units.group(1))
    return tuple(int(value) / scale for value in area.groups())


def bump_centres(low, high):
    count = int(math.floor((high - low) / BUMP_PITCH))
    if count < 1:
        sys.exit(f"bump_map: an edge of {high - low:.3f} um holds no bump at {BUMP_PITCH} um")
    first = round((low + high) / 2 - (count - 1) * BUMP_PITCH / 2, 2)
    return [round(first + i * BUMP_PITCH, 2) for i in range(count)]


def strap_centres(low, high, anchor, shift):
    centres = []
    start = anchor + shift - math.ceil((anchor + shift - low) / STRAP_PERIOD) * STRAP_PERIOD
    position = start
    while position <= high + 1e-9:
        if position - STRAP_WIDTH / 2 >= low - 1e-9 and position + STRAP_WIDTH / 2 <= high + 1e-9:
            centres.append(round(position, 3))
        position += STRAP_PERIOD
    return centres


def main():
    parser = argparse.ArgumentParser(description="Write the bump map, the sign-off sources and the mesh plan.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", help="DEF whose DIEAREA gives the outline")
    source.add_argument("--die", nargs=4, metavar=("LX", "LY", "UX", "UY"), help="outline in um")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--vdd", type=float, default=0.70, help="supply of the drop analysis, typical corner")
    args = parser.parse_args()

    lx, ly, ux, uy = read_die(args)
    if ux - lx < BUMP_PITCH or uy - ly < BUMP_PITCH:
        sys.exit(f"bump_map: outline {ux - lx:.3f} x {uy - ly:.3f} um is under one bump pitch")

    columns = bump_centres(lx, ux)
    rows = bump_centres(ly, uy)

    # Checkerboard, VDD at the south-west corner
    bumps = []
    for j, y in enumerate(rows):
        for i, x in enumerate(columns):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            bumps.append((f"B_{i}_{j}", net, x, y))

    # Mesh straps, VDD west or south of each bump line and VSS east or north
    shifts = {"VDD": -STRAP_SHIFT, "VSS": STRAP_SHIFT}
    m9 = {net: strap_centres(lx, ux, columns[0], shift) for net, shift in shifts.items()}
    m8 = {net: strap_centres(ly, uy, rows[0], shift) for net, shift in shifts.items()}

    # The grid generator lays every layer out in pairs that start with a VDD
    # strap. A VSS strap ahead of the first VDD strap fits the outline but is
    # never built, so it is left out here.
    for straps in (m9, m8):
        straps["VSS"] = [centre for centre in straps["VSS"] if centre > straps["VDD"][0]]

    # Feed points on the source layer's straps under each pad. The pad joins
    # each strap along the whole length that it covers, so the points follow
    # the strap at one strap width apart, from one end of the pad to the
    # other; a single point at the pad's centre put all of a bump's current
    # through one strap width of metal. The drop analysis feeds a square of
    # one strap width around each point, so only straps whose whole width
    # lies under the pad are used: the outer strap of each rail, 7.81 um
    # from the centre, reaches 0.61 um past the pad's edge.
    reach = PAD_SIZE / 2 - STRAP_WIDTH / 2
    steps = int(2 * reach / STRAP_WIDTH + 1e-6) + 1
    along = [(k - (steps - 1) / 2) * STRAP_WIDTH for k in range(steps)]
    sources = {"VDD": [], "VSS": []}
    for name, net, x, y in bumps:
        under = [strap for strap in m9[net] if abs(strap - x) <= reach + 1e-6]
        if not under:
            sys.exit(f"bump_map: bump {name} has no {net} strap on {SOURCE_LAYER} wholly under its pad")
        sources[net].extend((strap, round(y + offset, 4)) for strap in under for offset in along)

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Bump map
    lines = ["bump,x_um,y_um,net,pad_um"]
    lines += [f"{name},{x:.3f},{y:.3f},{net},{PAD_SIZE:.1f}" for name, net, x, y in bumps]
    (out_dir / "bump_map.csv").write_text("\n".join(lines) + "\n")

    rule = "=======  ========  ========  ====  ========"
    lines = [rule, "Bump     x (um)    y (um)    Net   Pad (um)", rule]
    lines += [f"{name:<7}  {x:>8.3f}  {y:>8.3f}  {net:<4}  {PAD_SIZE:>8.1f}" for name, net, x, y in bumps]
    lines.append(rule)
    (out_dir / "bump_map.rst").write_text("\n".join(lines) + "\n")

    # Sign-off sources, a file that the sign-off configuration includes
    lines = [
        "# Generated by scripts/bump_map.py from the fabric's outline",
        f"# ({lx:.3f} {ly:.3f} {ux:.3f} {uy:.3f} um); do not edit. The fabric's",
        "# floorplan stage writes it again and fails if the committed copy differs.",
        "[power.sources]",
    ]
    for net, points in sources.items():
        lines.append(f"{net} = [")
        lines += [f'  ["{SOURCE_LAYER}", {x:.4f}, {y:.4f}],' for x, y in points]
        lines.append("]")
    (out_dir / "bump_sources.toml").write_text("\n".join(lines) + "\n")

    # Sources of the layout flow's drop analysis, one line a feed point
    volts = {"VDD": args.vdd, "VSS": 0.0}
    for net, points in sources.items():
        lines = [f"{x:.4f},{y:.4f},{STRAP_WIDTH:.3f},{volts[net]:.3f}" for x, y in points]
        (out_dir / f"bump_sources_{net}.csv").write_text("\n".join(lines) + "\n")

    # Grid description
    lines = [
        f"set bump_pitch        {BUMP_PITCH}",
        f"set bump_pad          {PAD_SIZE}",
        f"set bump_columns      {{{' '.join(f'{x:.3f}' for x in columns)}}}",
        f"set bump_rows         {{{' '.join(f'{y:.3f}' for y in rows)}}}",
        f"set mesh_strap_period {STRAP_PERIOD}",
        f"set mesh_strap_width  {STRAP_WIDTH}",
    ]
    for layer, straps in (("M9", m9), ("M8", m8)):
        for net in ("VDD", "VSS"):
            lines.append(f"set mesh_first({layer},{net}) {straps[net][0]:.4f}")
            lines.append(f"set mesh_count({layer},{net}) {len(straps[net])}")
    (out_dir / "bump_grid.tcl").write_text("\n".join(lines) + "\n")

    counts = {net: sum(1 for bump in bumps if bump[1] == net) for net in ("VDD", "VSS")}
    print(f"bump_map: die {ux - lx:.3f} x {uy - ly:.3f} um, {len(columns)} x {len(rows)} bumps "
          f"({counts['VDD']} VDD, {counts['VSS']} VSS), "
          f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
