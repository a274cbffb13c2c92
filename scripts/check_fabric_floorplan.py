#!/usr/bin/env python3
# ==========================================================================
# check_fabric_floorplan.py: placed fabric against its floorplan plan
# ==========================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

TILE_ROWS = 2
TILE_COLUMNS = 4
SITE_COLUMNS = 2 * TILE_COLUMNS
TILE_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
FABRIC_ONLY_LAYERS = ("M7", "M8", "M9")
TIE_REACH = 10.0
ACCESS_ROOM = 0.15


# ==========================================================================
# Readers
# ==========================================================================

def read_config(path):
    text = Path(path).read_text().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        include = re.match(r"\s*-?include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)([^$\s]+)\s*$", line)
        if include:
            settings.update(read_config(Path(path).parent / include.group(1)))
        found = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
        if found:
            settings[found.group(1)] = " ".join(found.group(2).split())
    return settings


def read_lef(paths, name):
    """Size, pins (layer and rectangles) and obstructions of one macro."""
    for path in paths:
        lines = Path(path).read_text().splitlines()
        inside = False
        macro = {"size": None, "pins": {}, "obs": []}
        pin = None
        layer = None
        for line in lines:
            words = line.split()
            if words[:2] == ["MACRO", name]:
                inside = True
                continue
            if not inside or not words:
                continue
            if words[:2] == ["END", name]:
                return macro
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                pin = None
                layer = None
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1].rstrip(";")
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)][-4:]
                if pin is not None:
                    pin["shapes"].append((layer, *values))
                else:
                    macro["obs"].append((layer, *values))
    return None


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / scale for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not found:
            sys.exit(f"check_fabric_floorplan: {path} has no {name} section")
        return [statement.strip() for statement in found.group(1).split(";\n") if statement.strip()]

    components = {}
    for statement in section("COMPONENTS"):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(FIXED|PLACED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", statement, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name.replace("\\", "")] = {
                "master": master, "status": status, "orient": orient,
                "x": int(x) / scale if x else None, "y": int(y) / scale if y else None,
            }

    pins = {}
    for statement in section("PINS"):
        name = re.match(r"-\s+(\S+)", statement).group(1).replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "shapes": [(layer, *[int(value) / scale for value in values]) for layer, *values in layers],
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        }

    nets = {}
    for statement in section("NETS"):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)

    wires = []
    for statement in section("SPECIALNETS"):
        for layer, width, x0, y0, rest in re.findall(
                r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\(\s*\S+\s+\S+\s*\))?", statement):
            if int(width) == 0 or not rest:
                continue
            x1, y1 = re.findall(r"-?\d+|\*", rest)
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            wires.append((layer, int(width) / scale, int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))
    return die, components, pins, nets, wires


def open_rectangles(boxes, area):
    """The parts of the area (x0, y0, x1, y1) that no box covers, as rectangles."""
    low_x, low_y, high_x, high_y = area
    edges = sorted({low_x, high_x, *(x for box in boxes for x in (box[0], box[2]) if low_x < x < high_x)})
    found = []
    for left, right in zip(edges, edges[1:]):
        covered = sorted((y0, y1) for x0, y0, x1, y1 in boxes if x0 <= left and x1 >= right)
        cursor = low_y
        for y0, y1 in covered:
            if y0 > cursor + 1e-6:
                found.append((left, cursor, right, min(y0, high_y)))
            cursor = max(cursor, y1)
            if cursor >= high_y:
                break
        if cursor < high_y - 1e-6:
            found.append((left, cursor, right, high_y))
    return found


# ==========================================================================
# Checks
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the placed fabric against its floorplan plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json of the floorplan script")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files holding the tile macro")
    parser.add_argument("--config", required=True, help="the fabric's config.mk")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    settings = read_config(args.config)
    die, components, pins, nets, wires = read_def(args.def_file)
    tile_master = plan["tile"]["master"]
    tile = read_lef(args.lef, tile_master)
    errors = []
    checked = []

    def check(condition, message):
        if not condition:
            errors.append(message)

    if tile is None or tile["size"] is None:
        sys.exit(f"check_fabric_floorplan: no macro {tile_master} with a size in {' '.join(args.lef)}")
    width, height = tile["size"]

    # ======================================================================
    # Tile array
    # ======================================================================

    tiles = {name: item for name, item in components.items() if item["master"] == tile_master}
    expected = {f"u_tile_r{row}_c{column}": (row, column) for row in range(TILE_ROWS) for column in range(TILE_COLUMNS)}
    check(set(tiles) == set(expected), f"tiles are {sorted(tiles)}, not the 4 by 2 array u_tile_r<row>_c<col>")
    origin = {}
    for name, (row, column) in expected.items():
        item = tiles.get(name)
        if item is None:
            continue
        check(item["status"] == "FIXED", f"{name} is {item['status']}, not FIXED")
        check(item["orient"] == "N", f"{name} is placed {item['orient']}, not R0 (N)")
        origin[(row, column)] = (item["x"], item["y"])
        planned = plan["origins"][name]
        check(abs(item["x"] - planned[0]) < 1e-3 and abs(item["y"] - planned[1]) < 1e-3,
              f"{name} sits at ({item['x']}, {item['y']}), the plan has ({planned[0]}, {planned[1]})")
    checked.append("tile names, R0 orientation and planned origins")

    gaps_x = []
    gaps_y = []
    if len(origin) == len(expected):
        for row in range(TILE_ROWS):
            for column in range(TILE_COLUMNS - 1):
                left, right = origin[(row, column)], origin[(row, column + 1)]
                check(abs(left[1] - right[1]) < 1e-3, f"tiles r{row}_c{column} and r{row}_c{column + 1} are not in one row")
                gaps_x.append(round(right[0] - left[0] - width, 3))
        for column in range(TILE_COLUMNS):
            for row in range(TILE_ROWS - 1):
                low, high = origin[(row, column)], origin[(row + 1, column)]
                check(abs(low[0] - high[0]) < 1e-3, f"tiles r{row}_c{column} and r{row + 1}_c{column} are not in one column")
                gaps_y.append(round(high[1] - low[1] - height, 3))
        limit = float(settings.get("CHANNEL_MAX_WIDTH", "10"))
        for gap in gaps_x + gaps_y:
            check(0 < gap <= limit, f"a channel is {gap} um wide, outside (0, {limit}] um")
        check(len(set(gaps_x)) == 1 and len(set(gaps_y)) == 1, f"channels differ: {sorted(set(gaps_x + gaps_y))} um")
        checked.append(f"channels {sorted(set(gaps_x))} um between columns, {sorted(set(gaps_y))} um between rows")

    # ======================================================================
    # Spine and ties
    # ======================================================================

    array_bottom = min((y for _, y in origin.values()), default=0.0)
    row_height = 0.27
    tile_boxes = [(x, y, x + width, y + height) for x, y in origin.values()]
    above = [name for name, item in components.items()
             if item["master"] != tile_master and item["status"] == "PLACED" and item["y"] is not None
             and item["y"] + row_height > array_bottom + 1e-6]
    check(not above, f"{len(above)} movable cells lie above the spine, first {above[:3]}")
    spine_cells = sum(1 for item in components.values() if item["status"] == "PLACED")
    check(spine_cells > 0, "no movable cell is placed")
    checked.append(f"{spine_cells} movable cells, all below the array")

    tie_master = os.environ.get("TIELO_CELL_AND_PORT", "TIELOx1_ASAP7_75t_R L").split()[0]
    tie_count = 0
    for net, connections in nets.items():
        ties = [inst for inst, _ in connections if components.get(inst.replace("\\", ""), {}).get("master") == tie_master]
        loads = [(inst, pin) for inst, pin in connections if inst in tiles]
        if not ties or not loads:
            continue
        inst, pin_name = loads[0]
        shapes = tile["pins"].get(pin_name.replace("\\", ""), {}).get("shapes", [])
        if not shapes:
            errors.append(f"tile pin {pin_name} is not in the tile abstract")
            continue
        _, x0, y0, x1, y1 = shapes[0]
        edge = min(x0, y0, width - x1, height - y1)
        if edge > float(settings.get("TILE_EDGE_PIN_DEPTH", "1.0")):
            continue
        tie = components[ties[0].replace("\\", "")]
        pin_x = tiles[inst]["x"] + (x0 + x1) / 2
        pin_y = tiles[inst]["y"] + (y0 + y1) / 2
        check(tie["status"] == "FIXED", f"tie {ties[0]} of {inst}/{pin_name} is {tie['status']}, not FIXED")
        distance = abs(tie["x"] - pin_x) + abs(tie["y"] - pin_y)
        check(distance <= TIE_REACH, f"tie {ties[0]} is {distance:.1f} um from {inst}/{pin_name}")
        inside = any(bx0 < tie["x"] < bx1 and by0 < tie["y"] < by1 for bx0, by0, bx1, by1 in tile_boxes)
        check(not inside, f"tie {ties[0]} lies over a tile")
        tie_count += 1
    check(tie_count > 0, "no tie drives an edge pin of the array")
    checked.append(f"{tie_count} edge ties fixed within {TIE_REACH} um of their pins")

    # ======================================================================
    # Pins
    # ======================================================================

    pin_layer = plan["pins"][next(iter(plan["pins"]))][0] if plan["pins"] else "M5"
    array_x = min((x for x, _ in origin.values()), default=0.0)
    pitch_x = width + (gaps_x[0] if gaps_x else 0.0)

    def site_span(column):
        low = array_x + (column // 2) * pitch_x + (column % 2) * width / 2
        return low, low + width / 2

    middle = (array_x + pitch_x + width, array_x + 2 * pitch_x)
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    check(set(signal_pins) == set(plan["pins"]), "the layout's ports differ from the plan's")
    for name, pin in signal_pins.items():
        if pin["at"] is None or not pin["shapes"]:
            errors.append(f"port {name} is not placed")
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x = pin["at"][0] + (x0 + x1) / 2
        bottom = pin["at"][1] + y0
        check(layer == pin_layer, f"port {name} is on {layer}, not {pin_layer}")
        check(layer not in ("M8", "M9"), f"port {name} is on {layer}, which carries power only")
        check(abs(bottom - die[1]) < 1e-3, f"port {name} is not on the south edge")
        base = name.split("[")[0]
        bit = int(name.split("[")[1].rstrip("]")) if "[" in name else None
        if base in ("s_axis_tdata", "m_axis_tdata"):
            low, high = site_span(bit // 16)
            check(low <= x <= high, f"port {name} at x {x:.3f} is not under site column {bit // 16}")
        elif base in ("scan_in", "scan_out"):
            low, high = site_span(bit * SITE_COLUMNS // 16)
            check(low <= x <= high, f"port {name} at x {x:.3f} is not under site column {bit * SITE_COLUMNS // 16}")
        else:
            check(middle[0] <= x <= middle[1], f"port {name} at x {x:.3f} is not under the central channel")
    checked.append(f"{len(signal_pins)} ports on the south edge on {pin_layer}, each under its site column")

    # ======================================================================
    # Layers
    # ======================================================================

    check(settings.get("MIN_ROUTING_LAYER") == "M2", f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not M2")
    check(settings.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")

    # The flow's copy of the abstract opens M6 around each centre pin, so
    # that a via from M7 fits, and nowhere else: every open rectangle of the
    # outline must lie within ACCESS_ROOM of such a pin.
    centre_pins = [shape[1:] for pin in tile["pins"].values() if pin["use"] == "SIGNAL"
                   for shape in pin["shapes"] if shape[0] == "M6"
                   and 1.0 < shape[1] and shape[3] < width - 1.0 and 1.0 < shape[2] and shape[4] < height - 1.0]
    for layer in TILE_LAYERS:
        boxes = [box[1:] for box in tile["obs"] if box[0] == layer]
        if layer != "M6":
            check(any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in boxes),
                  f"the tile abstract does not block {layer} over its whole outline")
            continue
        rooms = [(x0 - ACCESS_ROOM, y0 - ACCESS_ROOM, x1 + ACCESS_ROOM, y1 + ACCESS_ROOM) for x0, y0, x1, y1 in centre_pins]
        stray = [piece for hole in open_rectangles(boxes, (0.0, 0.0, width, height))
                 for piece in open_rectangles(rooms, hole)]
        check(not stray, f"the tile abstract leaves M6 open in {len(stray)} places away from its centre pins,"
              f" first {stray[:1]}")
    for layer in FABRIC_ONLY_LAYERS:
        used = [box for box in tile["obs"] if box[0] == layer]
        used += [shape for pin in tile["pins"].values() for shape in pin["shapes"] if shape[0] == layer]
        check(not used, f"the tile abstract has shapes on {layer}, which the fabric owns")
    edge_layers = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
    for name, pin in tile["pins"].items():
        edge = name.split("_")[0]
        if edge in edge_layers and pin["use"] == "SIGNAL":
            check(all(shape[0] == edge_layers[edge] for shape in pin["shapes"]),
                  f"tile pin {name} is not on {edge_layers[edge]}")

    pin_spans = plan["centre_band"]["pins"]
    windows = plan["grid_windows"]
    m7_over_band = 0
    m5_over_array = 0
    m5_limit = min(box[1] for box in plan["grid_keepouts"]["M5"])
    array = plan["array"]
    directions = {"M5": "vertical", "M7": "vertical", "M8": "horizontal", "M9": "vertical"}
    for layer, wire_width, x0, y0, x1, y1 in wires:
        if layer in directions and (x0 != x1 or y0 != y1):
            vertical = x0 == x1
            check(vertical == (directions[layer] == "vertical"),
                  f"a {layer} strap at ({x0}, {y0}) runs against the layer's direction")
        if layer == "M7" and x0 == x1:
            for column_x in sorted({x for x, _ in origin.values()}):
                for low, high in pin_spans:
                    if x0 + wire_width / 2 > column_x + low and x0 - wire_width / 2 < column_x + high:
                        m7_over_band += 1
        if layer == "M5" and x0 == x1 and max(y0, y1) > m5_limit + 1e-3:
            inside = any(box[0] - 1e-3 <= x0 - wire_width / 2 and x0 + wire_width / 2 <= box[2] + 1e-3
                         and box[1] - 1e-3 <= min(y0, y1) and max(y0, y1) <= box[3] + 1e-3 for box in windows)
            if array[0] - 1e-3 < x0 < array[2] + 1e-3 and not inside:
                m5_over_array += 1
    check(m7_over_band == 0, f"{m7_over_band} M7 straps cross the spans of the tiles' centre pins")
    check(m5_over_array == 0, f"{m5_over_array} M5 straps run above the spine between the rings, outside the windows")
    check(not windows or any(wire[0] == "M5" and min(wire[3], wire[5]) > m5_limit for wire in wires),
          "no M5 strap stands in a window of the channel between the tile rows")
    check(any(wire[0] == "M8" for wire in wires) and any(wire[0] == "M9" for wire in wires), "the M8 and M9 mesh is missing")
    checked.append("routing M2 to M7, tiles own M1 to M6, M7 straps clear of the centre pins, M5 only in the windows, M8 and M9 mesh")

    # ======================================================================
    # Verdict
    # ======================================================================

    if errors:
        for line in errors[:40]:
            print(f"FAIL: {line}")
        print(f"check_fabric_floorplan: {len(errors)} faults in {args.def_file}")
        sys.exit(1)
    for line in checked:
        print(f"checked: {line}")
    print(f"check_fabric_floorplan: {args.def_file} matches the plan")


if __name__ == "__main__":
    main()
