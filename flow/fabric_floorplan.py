#!/usr/bin/env python3
# ==========================================================================
# fabric_floorplan.py: fabric outline, tile array, pins and grid zones
# ==========================================================================

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

TILE_ROWS = 2
TILE_COLUMNS = 4
SITE_COLUMNS = 2 * TILE_COLUMNS
STREAM_BITS_PER_COLUMN = 16


def fail(message):
    sys.exit(f"fabric_floorplan: {message}")


def read_config(path):
    """The exported variables of the flow's config.mk and of the files that
    it includes from its own folder, as written."""
    text = Path(path).read_text().replace("\\\n", " ")
    found = {}
    for line in text.splitlines():
        include = re.match(r"\s*-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)([^$\s]+)\s*$", line)
        if include:
            found.update(read_config(Path(path).parent / include.group(1)))
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
        if match:
            found[match.group(1)] = " ".join(match.group(2).split())
    return found


def setting(config, name, count=1):
    if name not in config:
        fail(f"the flow setting {name} is not in the config")
    values = config[name].split()
    if len(values) != count:
        fail(f"{name} needs {count} values, not '{config[name]}'")
    try:
        numbers = [float(value) for value in values]
    except ValueError:
        fail(f"{name} is not numeric: '{config[name]}'")
    return numbers[0] if count == 1 else numbers


# ==========================================================================
# LEF and netlist queries
# ==========================================================================

def read_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                pin = None
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                values = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
                pin["shapes"].append((layer, *values[-4:]))
            elif words[0] == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is macro:
                macro = None
                pin = None
    return macros


def read_site(paths, name):
    for path in paths:
        text = Path(path).read_text()
        found = re.search(rf"SITE\s+{name}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
        if found:
            return float(found.group(1)), float(found.group(2))
    fail(f"site {name} is in none of the LEF files")


def read_tracks(path):
    tracks = {}
    pattern = r"make_tracks\s+(\w+)\s+-x_offset\s+([0-9.]+)\s+-x_pitch\s+([0-9.]+)\s+-y_offset\s+([0-9.]+)\s+-y_pitch\s+([0-9.]+)"
    for found in re.finditer(pattern, Path(path).read_text()):
        layer = found.group(1)
        if layer not in tracks:
            tracks[layer] = tuple(float(value) for value in found.groups()[1:])
    return tracks


def read_netlist(path, top, tile_master):
    text = Path(path).read_text()
    body = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"module {top} is not in {path}")
    body = body.group(1)

    ports = {}
    declaration = r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);"
    for found in re.finditer(declaration, body, re.M):
        direction, msb, lsb, names = found.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if msb is None:
                ports[name] = direction
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction

    instances = {}
    for found in re.finditer(r"^\s*(\\?\S+)\s+(\\?[^\s(]+)\s*\(", body, re.M):
        master, name = found.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg", "logic"):
            continue
        instances[name.lstrip("\\")] = master
    tiles = sorted(name for name, master in instances.items() if master == tile_master)
    return ports, instances, tiles


# ==========================================================================
# Geometry
# ==========================================================================

def lcm_um(*steps):
    units = [round(step * 1000) for step in steps]
    result = 1
    for unit in units:
        result = result * unit // math.gcd(result, unit)
    return result / 1000


def ceil_to(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 3)


def floor_to(value, step):
    return round(math.floor(round(value / step, 6)) * step, 3)


def merge(intervals, gap):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1] + gap:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def centre_row_band(tile, edge_depth):
    """X intervals of the tile's M6 pins away from its edges, tile-relative."""
    width, height = tile["size"]
    band = []
    for pin in tile["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            inner = x0 > edge_depth and x1 < width - edge_depth and y0 > edge_depth and y1 < height - edge_depth
            if layer == "M6" and inner:
                band.append((x0, x1, y0, y1))
    if not band:
        fail("the tile has no M6 pins inside its outline")
    return band


def main():
    parser = argparse.ArgumentParser(description="Plan the fabric floorplan from the netlist and the tile abstract.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--config", required=True, help="the fabric's config.mk")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    config = read_config(args.config)
    settings = {
        "top": config.get("DESIGN_NAME", "fabric"),
        "tile_master": config.get("TILE_MASTER", "tile"),
        "channel": setting(config, "CHANNEL_WIDTH"),
        "channel_max": setting(config, "CHANNEL_MAX_WIDTH"),
        "ring": setting(config, "RING_WIDTH"),
        "halo": setting(config, "MACRO_HALO"),
        "core_margin": setting(config, "CORE_MARGIN"),
        "spine_utilization": setting(config, "SPINE_UTILIZATION"),
        "spine_min_height": setting(config, "SPINE_MIN_HEIGHT"),
        "pin_layer": config.get("PIN_LAYER", "M5"),
        "pin_edge_keepout": setting(config, "PIN_EDGE_KEEPOUT"),
        "middle_pin_pitch": setting(config, "MIDDLE_PIN_PITCH"),
        "edge_depth": setting(config, "TILE_EDGE_PIN_DEPTH"),
        "m7_band_keepout": setting(config, "GRID_M7_BAND_KEEPOUT"),
        "m7_tile_edge_keepout": setting(config, "GRID_M7_EDGE_KEEPOUT"),
        "m5_straps": setting(config, "GRID_M5_STRAPS", 3),
        "m6_straps": setting(config, "GRID_M6_STRAPS", 3),
        "m7_straps": setting(config, "GRID_M7_STRAPS", 3),
    }
    cell_lefs = [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(), *os.environ.get("ADDITIONAL_LEFS", "").split()]
    site_name = os.environ.get("PLACE_SITE", "asap7sc7p5t")
    tracks_file = os.environ.get("MAKE_TRACKS") or f"{os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl"

    site_width, row_height = read_site(cell_lefs, site_name)
    tracks = read_tracks(tracks_file)
    cells = read_lef_macros(cell_lefs)
    tile_master = settings["tile_master"]
    tile = read_lef_macros([args.tile_lef]).get(tile_master)
    if tile is None or tile["size"] is None:
        fail(f"{args.tile_lef} has no macro {tile_master} with a size")
    tile_width, tile_height = tile["size"]

    ports, instances, tiles = read_netlist(args.netlist, settings["top"], tile_master)
    expected = [f"u_tile_r{row}_c{column}" for row in range(TILE_ROWS) for column in range(TILE_COLUMNS)]
    if sorted(tiles) != sorted(expected):
        fail(f"the netlist's {tile_master} instances are {tiles}, not {expected}")

    # ======================================================================
    # Array pitch
    # ======================================================================

    # A tile origin on a common multiple of the M4 to M7 pitches puts every
    # tile's pins on the fabric's tracks, so partner pins line up exactly.
    x_step = lcm_um(tracks["M5"][1], tracks["M7"][1])
    y_step = lcm_um(tracks["M4"][3], tracks["M6"][3])
    channel_x = round(ceil_to(tile_width + settings["channel"], x_step) - tile_width, 3)
    channel_y = round(ceil_to(tile_height + settings["channel"], y_step) - tile_height, 3)
    if max(channel_x, channel_y) > settings["channel_max"]:
        fail(f"channels of {channel_x} and {channel_y} um exceed {settings['channel_max']} um")
    pitch_x = tile_width + channel_x
    pitch_y = tile_height + channel_y

    # ======================================================================
    # Spine height
    # ======================================================================

    # Standard cells of the top except the edge ties, which sit in the ring
    tie_master = os.environ["TIELO_CELL_AND_PORT"].split()[0]
    spine_area = 0.0
    spine_cells = 0
    for name, master in instances.items():
        if master in cells and master != tie_master and master != tile_master:
            width, height = cells[master]["size"]
            spine_area += width * height
            spine_cells += 1
    if spine_cells == 0:
        fail("the netlist has no standard cells outside the tiles")

    margin_x = ceil_to(settings["core_margin"], site_width)
    margin_y = ceil_to(settings["core_margin"], row_height)
    ring = settings["ring"]
    halo = settings["halo"]
    array_x = ceil_to(margin_x + ring, x_step)
    core_width_estimate = 2 * array_x + TILE_COLUMNS * pitch_x - channel_x - 2 * margin_x
    spine_rows_height = spine_area / settings["spine_utilization"] / core_width_estimate
    spine_height = max(spine_rows_height, settings["spine_min_height"]) + halo
    array_y = ceil_to(margin_y + spine_height, y_step)

    # ======================================================================
    # Outline
    # ======================================================================

    die_width = round(2 * array_x + TILE_COLUMNS * pitch_x - channel_x, 3)
    die_height = ceil_to(array_y + TILE_ROWS * pitch_y - channel_y + ring + margin_y, y_step)
    core = (
        margin_x,
        margin_y,
        round(margin_x + floor_to(die_width - 2 * margin_x, site_width), 3),
        round(margin_y + floor_to(die_height - 2 * margin_y, row_height), 3),
    )

    origins = {}
    for row in range(TILE_ROWS):
        for column in range(TILE_COLUMNS):
            origins[f"u_tile_r{row}_c{column}"] = (round(array_x + column * pitch_x, 3), round(array_y + row * pitch_y, 3))

    array_box = (array_x, array_y, round(array_x + TILE_COLUMNS * pitch_x - channel_x, 3),
                 round(array_y + TILE_ROWS * pitch_y - channel_y, 3))
    spine_top = round(array_y - halo, 3)

    # ======================================================================
    # Pins
    # ======================================================================

    # Stream bit i sits under site column i / 16, which is tile i / 32's west
    # half for an even column and its east half for an odd one, and scan
    # chain k under site column k / 2. The handshakes and flags fan out to
    # every slice of the spine, so they sit with the clocks, resets and
    # scan_en at the middle of the south edge, under the central channel.
    def site_span(column):
        low = array_x + (column // 2) * pitch_x + (column % 2) * tile_width / 2
        return low, low + tile_width / 2

    groups = {column: [] for column in range(SITE_COLUMNS)}
    middle = []
    for name in ports:
        base = name.split("[")[0]
        bit = int(name.split("[")[1].rstrip("]")) if "[" in name else None
        if base in ("s_axis_tdata", "m_axis_tdata"):
            groups[bit // STREAM_BITS_PER_COLUMN].append(name)
        elif base in ("scan_in", "scan_out"):
            groups[bit * SITE_COLUMNS // 16].append(name)
        elif bit is None:
            middle.append(name)
        else:
            fail(f"port {name} has no place in the plan")

    def bit_key(name):
        base = name.split("[")[0]
        bit = int(name.split("[")[1].rstrip("]")) if "[" in name else -1
        return (bit, base)

    pin_layer = settings["pin_layer"]
    x_offset, x_pitch = tracks[pin_layer][0], tracks[pin_layer][1]
    pins = {}

    def spread(names, low, high):
        step = (high - low) / len(names)
        for index, name in enumerate(names):
            x = low + step * (index + 0.5)
            x = round(x_offset + round((x - x_offset) / x_pitch) * x_pitch, 3)
            pins[name] = (pin_layer, "south", x)

    edge_keepout = settings["pin_edge_keepout"]
    for column, names in groups.items():
        low, high = site_span(column)
        spread(sorted(names, key=bit_key), low + edge_keepout, high - edge_keepout)

    centre = die_width / 2
    order = ["s_axis_tvalid", "s_axis_tready", "s_axis_tlast", "s_axis_tuser",
             "fabric_rst_n", "fabric_clk", "scan_en", "noc_clk", "noc_rst_n",
             "m_axis_tvalid", "m_axis_tready", "m_axis_tlast", "m_axis_tuser"]
    middle.sort(key=lambda name: order.index(name) if name in order else len(order))
    span = settings["middle_pin_pitch"] * len(middle)
    if span > channel_x:
        fail(f"{len(middle)} middle pins at {settings['middle_pin_pitch']} um are wider than the central channel")
    spread(middle, centre - span / 2, centre + span / 2)

    places = [pin[2] for pin in pins.values()]
    if len(set(places)) != len(places):
        fail("two pins fell on one track")

    # ======================================================================
    # Power grid zones
    # ======================================================================

    # M7 crosses the tiles only outside the spans of the centre pin row,
    # whose columns carry the spine's wires to both rows of tiles. The gaps
    # that the tile leaves in the row take one strap pair each, which feeds
    # the tile's M6 straps along the row.
    band = centre_row_band(tile, settings["edge_depth"])
    keepout = settings["m7_band_keepout"]
    taken = merge([(x0 - keepout, x1 + keepout) for x0, x1, _, _ in band], 0.0)
    free = []
    cursor = settings["m7_tile_edge_keepout"]
    for low, high in taken:
        if low - cursor > 0:
            free.append((cursor, low))
        cursor = max(cursor, high)
    if tile_width - settings["m7_tile_edge_keepout"] - cursor > 0:
        free.append((cursor, tile_width - settings["m7_tile_edge_keepout"]))

    def zones(spans, straps, origin):
        width, spacing, pitch = straps
        pair = 2 * width + spacing
        found = []
        for low, high in spans:
            if high - low < pair:
                continue
            count = int(math.floor((high - low - pair) / pitch)) + 1
            used = (count - 1) * pitch + pair
            found.append({"start": round(origin + low + (high - low - used) / 2, 3), "count": count,
                          "span": (round(origin + low, 3), round(origin + high, 3))})
        return found

    m7_zones = []
    for column in range(TILE_COLUMNS):
        m7_zones += zones(free, settings["m7_straps"], array_x + column * pitch_x)
    if len(m7_zones) < TILE_COLUMNS:
        fail("some tile column has no M7 zone wide enough for a strap pair")
    band_x = (min(x0 for x0, _, _, _ in band), max(x1 for _, x1, _, _ in band))
    band_y = (min(y0 for _, _, y0, _ in band), max(y1 for _, _, _, y1 in band))

    # M6 runs in the spine, in the channels between tile rows and in the
    # north ring, never over a tile.
    m6_spans = [(core[1], spine_top)]
    for row in range(TILE_ROWS - 1):
        m6_spans.append((array_y + row * pitch_y + tile_height + halo, array_y + (row + 1) * pitch_y - halo))
    m6_spans.append((array_box[3] + halo, core[3]))
    m6_zones = zones(m6_spans, settings["m6_straps"], 0.0)
    if len(m6_zones) != len(m6_spans):
        fail("the spine, a channel or the north ring is too low for an M6 strap pair")

    # M5 runs at its pitch in the spine, where a keep-out stops it, and one
    # pair in each side ring feeds the rails of the rings and of the channel
    # between the rows.
    m5_spans = [(core[0], array_x - halo), (array_box[2] + halo, core[2])]
    m5_zones = zones(m5_spans, settings["m5_straps"], 0.0)
    if len(m5_zones) != len(m5_spans):
        fail("a side ring is too narrow for an M5 strap pair")
    # The keep-out starts halfway into the halo, so that the straps still
    # reach the rail on top of the spine's last row. It leaves a window
    # where a channel between tile rows crosses one between tile columns.
    # No segment wire runs there, so the straps pass and feed the rails of
    # the clock drivers that stand in the windows. The rails of a channel
    # are otherwise fed only from the side rings, up to 180 um away.
    keep_left = round(array_x - halo, 3)
    keep_right = round(array_box[2] + halo, 3)
    windows = []
    keepouts = {"M5": []}
    low = round(spine_top + halo / 2, 3)
    for row in range(TILE_ROWS - 1):
        bottom = round(array_y + row * pitch_y + tile_height + halo, 3)
        top = round(array_y + (row + 1) * pitch_y - halo, 3)
        keepouts["M5"].append((keep_left, low, keep_right, bottom))
        left = keep_left
        for column in range(1, TILE_COLUMNS):
            window = (round(array_x + column * pitch_x - channel_x + halo, 3), bottom,
                      round(array_x + column * pitch_x - halo, 3), top)
            if window[2] - window[0] < settings["m5_straps"][2] + 2 * settings["m5_straps"][0] + settings["m5_straps"][1]:
                fail(f"a window of {window[2] - window[0]:.3f} um holds no M5 strap pair at its pitch")
            windows.append(window)
            keepouts["M5"].append((left, bottom, window[0], top))
            left = window[2]
        keepouts["M5"].append((left, bottom, keep_right, top))
        low = top
    keepouts["M5"].append((keep_left, low, keep_right, core[3]))

    # ======================================================================
    # Placement keep-outs
    # ======================================================================

    # Spine logic stays below the array. The rings hold only the fixed edge
    # ties, and the channels stay free for the clock tree and the wires
    # between tiles.
    blockages = [
        (core[0], spine_top, round(array_x - halo, 3), core[3]),
        (round(array_box[2] + halo, 3), spine_top, core[2], core[3]),
        (core[0], round(array_box[3] + halo, 3), core[2], core[3]),
    ]
    for row in range(TILE_ROWS - 1):
        low = round(array_y + row * pitch_y + tile_height - halo, 3)
        blockages.append((core[0], low, core[2], round(low + channel_y + 2 * halo, 3)))

    # ======================================================================
    # Output
    # ======================================================================

    plan = {
        "die": (0.0, 0.0, die_width, die_height),
        "core": core,
        "tile": {"master": tile_master, "width": tile_width, "height": tile_height},
        "channel": (channel_x, channel_y),
        "pitch": (round(pitch_x, 3), round(pitch_y, 3)),
        "array": array_box,
        "spine": (core[0], core[1], core[2], spine_top),
        "spine_cells": spine_cells,
        "spine_cell_area": round(spine_area, 1),
        "halo": halo,
        "origins": origins,
        "pins": pins,
        "centre_band": {"x": band_x, "y": band_y, "pins": [list(span) for span in taken]},
        "grid_windows": windows,
        "grid_zones": {"M5": m5_zones, "M6": m6_zones, "M7": m7_zones},
        "grid_keepouts": keepouts,
        "placement_keepouts": blockages,
    }

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")

    def box(values):
        return "{" + " ".join(f"{value:.3f}" for value in values) + "}"

    lines = [
        f"set die_area       {box(plan['die'])}",
        f"set core_area      {box(core)}",
        f"set spine_area     {box(plan['spine'])}",
        f"set array_area     {box(array_box)}",
        f"set macro_halo     {halo}",
        f"set tie_master     {tie_master}",
        "",
        "# Tile origins",
        "set tile_origins {",
    ]
    lines += [f"  {{{name} {x:.3f} {y:.3f}}}" for name, (x, y) in origins.items()]
    lines += ["}", "", "# Pins: port, layer, edge, x", "set pin_places {"]
    for name in sorted(pins, key=lambda name: pins[name][2]):
        layer, edge, x = pins[name]
        lines.append(f"  {{{name} {layer} {edge} {x:.3f}}}")
    lines.append("}")
    lines += ["", "# Strap zones: lower or left edge of the first pair, pair count"]
    for layer, found in plan["grid_zones"].items():
        entries = " ".join(f"{{{zone['start']:.3f} {zone['count']}}}" for zone in found)
        lines.append(f"set grid_zones({layer}) {{{entries}}}")
    lines += ["", "# Grid and placement keep-outs"]
    for layer, boxes in keepouts.items():
        lines.append(f"set grid_keepouts({layer}) {{{' '.join(box(b) for b in boxes)}}}")
    lines.append(f"set grid_windows(M5) {{{' '.join(box(b) for b in windows)}}}")
    lines.append(f"set placement_keepouts {{{' '.join(box(b) for b in blockages)}}}")
    (out_dir / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    lines = [
        f"export DIE_AREA  = {' '.join(f'{value:.3f}' for value in plan['die'])}",
        f"export CORE_AREA = {' '.join(f'{value:.3f}' for value in core)}",
    ]
    (out_dir / "floorplan.mk").write_text("\n".join(lines) + "\n")

    print(f"fabric_floorplan: die {die_width:.3f} x {die_height:.3f} um, tile {tile_width:.3f} um, "
          f"channels {channel_x:.3f} and {channel_y:.3f} um, spine {spine_top - core[1]:.3f} um tall "
          f"for {spine_cells} cells of {spine_area:.0f} um2, {len(pins)} pins, {len(m7_zones)} M7 zones")


if __name__ == "__main__":
    main()
