# ==========================================================================
# check_floorplan.py: a layout against the floorplan and scan targets
# ==========================================================================

import argparse
import math
import pathlib
import re
import sys
import tomllib

OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}
SEGMENT = re.compile(r"^(north|east|south|west)_(l1|l4)_(in|out)\[(\d+)\]$")
FILL = re.compile(r"^(FILLER|DECAP)")

# ==========================================================================
# Reading
# ==========================================================================


def read_settings(path):
    """Exported variables of a config.mk and of the files that it includes by a plain path."""
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        include = re.match(r"\s*-?include\s+(?:\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\))?([^$\s]+)\s*$", line)
        if include:
            settings.update(read_settings(pathlib.Path(path).parent / include.group(1)))
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lef(paths):
    """Macro sizes, the core site's height and the routing layers in order."""
    sizes, layers, row_height = {}, [], None
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE", "LAYER") and name is None and len(words) == 2:
                kind, name = words[0], words[1]
            elif name and words[0] == "SIZE":
                if kind == "MACRO":
                    sizes[name] = float(words[1]) * float(words[3])
                elif row_height is None:
                    row_height = float(words[3])
            elif name and kind == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                layers.append(name)
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes, row_height, layers


def transform(orientation, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def read_def(path):
    """Die, rows, tracks, components, pins and special wires, in microns."""
    text = pathlib.Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = [(float(x) / scale, float(y) / scale, int(count), float(step) / scale)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks.setdefault((layer, axis), (float(start) / scale, int(count), float(step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = re.findall(r"^\s*- (\S+) (\S+)\b", section, re.M)
    places = {name.replace("\\", ""): (float(x) / scale, float(y) / scale) for name, x, y in re.findall(
        r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M)}

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        shapes = []
        for layer, *corners in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            if not place:
                continue
            x0, y0, x1, y1 = (float(value) / scale for value in corners)
            origin = (float(place.group(1)) / scale, float(place.group(2)) / scale)
            points = [transform(place.group(3), x, y) for x, y in ((x0, y0), (x1, y1))]
            xs = sorted(origin[0] + x for x, _ in points)
            ys = sorted(origin[1] + y for _, y in points)
            shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        pins[name.group(1).replace("\\", "")] = {
            "placed": bool(place), "shapes": shapes,
            "special": "+ SPECIAL" in entry or re.search(r"USE (POWER|GROUND)", entry) is not None}

    wires, supply_wires = [], {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for entry in (section.group(1) if section else "").split(";"):
        name = re.match(r"\s*- (\S+)", entry)
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = float(width) / scale / 2
            xs = sorted(float(value) / scale for value in (x0, x1))
            ys = sorted(float(value) / scale for value in (y0, y1))
            if xs[0] == xs[1]:
                wire = (layer, xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                wire = (layer, xs[0], ys[0] - half, xs[1], ys[1] + half)
            wires.append(wire)
            supply_wires.setdefault(name.group(1), []).append(wire)

    # Connections of each signal net as (instance or PIN, pin), ahead of its wiring
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1) if section else "").split(";"):
        head = re.match(r"\s*- (\S+)(.*?)(?:\+|$)", entry, re.S)
        if head:
            nets[head.group(1).replace("\\", "")] = [
                (instance.replace("\\", ""), pin.replace("\\", ""))
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head.group(2))]
    return die, rows, tracks, components, pins, wires, supply_wires, places, nets


def synthesized(netlist, sizes):
    """Cell area and flip-flop count of the synthesized netlist."""
    masters = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", pathlib.Path(netlist).read_text(), re.M)
    masters = [master for master in masters if master in sizes]
    return sum(sizes[master] for master in masters), sum(1 for master in masters if re.match(r"(S?DFF|SDF)", master))


def scan_chains(components, nets, places, count):
    """Flops of each chain from scan_in[i] to scan_out[i], following buffers
    and inverters; the names of flops met twice; hops in um."""
    masters = {name.replace("\\", ""): master for name, master in components}
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def next_stops(net):
        # Scan inputs and scan outputs behind one net and the buffers on it
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                master = masters.get(instance, "")
                if instance == "PIN" and pin.startswith("scan_out["):
                    found.append((instance, pin))
                elif pin == "SI" and master.startswith("SDF"):
                    found.append((instance, pin))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", master) and (instance, "Y") in net_of:
                    pending.append(net_of[(instance, "Y")])
        return found

    chains, repeated, hops = [], [], []
    visited = set()
    for chain in range(count):
        flops = []
        stops = next_stops(net_of.get(("PIN", f"scan_in[{chain}]"), ""))
        while len(stops) == 1 and stops[0][1] == "SI":
            instance = stops[0][0]
            if instance in visited:
                repeated.append(instance)
                break
            visited.add(instance)
            if flops and instance in places and flops[-1] in places:
                (x0, y0), (x1, y1) = places[flops[-1]], places[instance]
                hops.append(abs(x1 - x0) + abs(y1 - y0))
            flops.append(instance)
            stops = next_stops(net_of.get((instance, "QN"), ""))
        ends = stops == [("PIN", f"scan_out[{chain}]")]
        chains.append((flops, ends))
    return chains, repeated, hops


# ==========================================================================
# Checks
# ==========================================================================


class Results:
    def __init__(self):
        self.failed = 0

    def judge(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        self.failed += 0 if passed else 1


def overlaps(a, b, gap=0.0):
    return a[0] == b[0] and a[1] < b[3] + gap and b[1] < a[3] + gap and a[2] < b[4] + gap and b[2] < a[4] + gap


def centre(shape):
    return (shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2


def check_tile(arguments, settings, results):
    sizes, row_height, layers = read_lef(arguments.lef)
    die, rows, tracks, components, pins, wires, supply_wires, places, nets = read_def(arguments.def_file)
    synthesized_area, synthesized_flops = synthesized(arguments.synthesis_netlist, sizes)

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    core = (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
            max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows) + row_height)
    core_side = core[2] - core[0]
    growth = float(settings["FLOORPLAN_GROWTH"])
    target = float(settings["ROUTED_UTILIZATION"])
    rule = round(math.sqrt(growth * synthesized_area / target) / row_height) * row_height
    rule_text = f"rule sqrt({growth} x {synthesized_area:.1f} / {target}) = {rule:.3f} um"
    if settings.get("FLOORPLAN_CORE_SIDE"):
        rule = round(float(settings["FLOORPLAN_CORE_SIDE"]) / row_height) * row_height
        rule_text = f"held at {rule:.3f} um"
    results.judge("outline", abs(width - height) < 1e-6 and abs(core[3] - core[1] - core_side) < 1e-6
                  and abs(core_side - rule) < 1e-6,
                  f"die {width:.3f} x {height:.3f} um, core {core_side:.3f} um, {rule_text}")

    # Utilization of cells and taps, without fill. A placed design stays
    # under the routed target, and a routed one lies within two points of it.
    unknown = sorted({master for _, master in components if master not in sizes})
    placed_area = sum(sizes.get(master, 0.0) for _, master in components if not FILL.match(master))
    placed = placed_area / core_side ** 2
    if arguments.routed:
        passed, state = abs(placed - target) <= 0.02, "routed"
    else:
        passed, state = placed <= target, "placed"
    results.judge("utilization", not unknown and passed,
                  f"{100 * placed:.1f} % {state} ({placed_area:.1f} um2), target {100 * target:.0f} % routed"
                  + (f"; no LEF size for {unknown[:3]}" if unknown else ""))

    # Segment pins on their own edge, each at its partner's position
    segment = {name: pin for name, pin in pins.items() if SEGMENT.match(name)}
    layer_of = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
    wrong_edge, wrong_half, unpaired, corner = [], [], [], []
    for name, pin in segment.items():
        edge, kind, direction, bit = SEGMENT.match(name).groups()
        if not pin["placed"] or len(pin["shapes"]) != 1:
            wrong_edge.append(name)
            continue
        shape = pin["shapes"][0]
        touches = {"north": shape[4] == die[3], "south": shape[2] == die[1],
                   "east": shape[3] == die[2], "west": shape[1] == die[0]}[edge]
        if shape[0] != layer_of[edge] or not touches:
            wrong_edge.append(name)
        along = centre(shape)[0 if edge in ("north", "south") else 1]
        site = int(bit) // (8 if kind == "l1" else 32)
        if not site * width / 2 <= along <= (site + 1) * width / 2:
            wrong_half.append(name)
        if min(along, width - along) < float(settings["PIN_CORNER_KEEPOUT"]):
            corner.append(name)
        partner = f"{OPPOSITE[edge]}_{kind}_{'in' if direction == 'out' else 'out'}[{bit}]"
        if partner not in segment or not segment[partner]["shapes"] or \
                abs(centre(segment[partner]["shapes"][0])[0 if edge in ("north", "south") else 1] - along) > 1e-6:
            unpaired.append(name)
    results.judge("segment pins", len(segment) == 640 and not wrong_edge,
                  f"{len(segment)} pins, {len(wrong_edge)} off their edge or layer {wrong_edge[:2]}")
    results.judge("partner positions", not unpaired and not wrong_half,
                  f"{len(unpaired)} apart from their partner {unpaired[:2]}, "
                  f"{len(wrong_half)} outside their site's half {wrong_half[:2]}")

    # Centre row on M6, clock at the centre, stubs of two M7 tracks with a free one beside
    row = {name: pin for name, pin in pins.items() if not SEGMENT.match(name) and not pin["special"]}
    shapes = {name: pin["shapes"][0] for name, pin in row.items() if len(pin["shapes"]) == 1}
    m7_start, m7_count, m7_step = tracks[("M7", "X")]
    m7 = [m7_start + index * m7_step for index in range(m7_count)]
    y_values = {round(centre(shape)[1], 3) for shape in shapes.values()}
    off_row = [name for name in row if name not in shapes or shapes[name][0] != "M6"]
    covered = {name: [x for x in m7 if shape[1] - 1e-6 <= x - 0.016 and x + 0.016 <= shape[3] + 1e-6]
               for name, shape in shapes.items()}
    narrow = [name for name, found in covered.items() if len(found) != 2]
    taken = sorted(x for found in covered.values() for x in found)
    crowded = [pair for pair in zip(taken[1::2], taken[2::2]) if pair[1] - pair[0] < 2 * m7_step - 1e-6]
    clock = centre(shapes["fabric_clk"]) if "fabric_clk" in shapes else (0.0, 0.0)
    results.judge("centre row", not off_row and len(y_values) == 1 and abs(clock[1] - height / 2) <= 0.064,
                  f"{len(row)} pins on M6 at y {sorted(y_values)[:2]}, {len(off_row)} elsewhere {off_row[:2]}")
    results.judge("clock pin", abs(clock[0] - width / 2) <= m7_step and abs(clock[1] - height / 2) <= 0.064,
                  f"fabric_clk at ({clock[0]:.3f}, {clock[1]:.3f}), centre ({width / 2:.3f}, {height / 2:.3f})")
    results.judge("centre stubs", not narrow and not crowded,
                  f"{len(narrow)} stubs not over exactly two M7 tracks {narrow[:2]}, "
                  f"{len(crowded)} without a free M7 track beside")

    # Gaps in the centre row, where the fabric's M7 straps reach the M6 straps
    gap = float(settings["CENTRE_ROW_GAP"])
    longest_segment = float(settings["CENTRE_ROW_GAP_PITCH"]) - gap
    segments = []
    for low, high in sorted((shape[1], shape[3]) for shape in shapes.values()):
        if segments and low - segments[-1][1] < gap - 1e-6:
            segments[-1][1] = max(segments[-1][1], high)
        else:
            segments.append([low, high])
    longest = max((high - low for low, high in segments), default=0.0)
    results.judge("centre gaps", bool(segments) and longest <= longest_segment + 1e-6,
                  f"{max(len(segments) - 1, 0)} gaps of {gap} um or more, longest segment {longest:.3f} um "
                  f"(at most {longest_segment:.3f})")

    # Supply feeds of the sign-off's drop analysis: on an M6 strap of their
    # net, in a gap of the centre row or beyond its ends, and in each of
    # these on every strap
    if arguments.signoff:
        sources = supply_sources(pathlib.Path(arguments.signoff))
        zones = ([(die[0], segments[0][0])] if segments else []) \
            + [(low[1], high[0]) for low, high in zip(segments, segments[1:])] \
            + ([(segments[-1][1], die[2])] if segments else [])
        stray, missing, straps = [], [], 0
        for net in ("VDD", "VSS"):
            points = sources.get(net, [])
            net_straps = [wire for wire in supply_wires.get(net, []) if wire[0] == "M6" and wire[3] - wire[1] > wire[4] - wire[2]]
            straps += len(net_straps)
            for layer, x, y in points:
                on_strap = any(wire[0] == layer and wire[1] <= x <= wire[3] and wire[2] <= y <= wire[4]
                               for wire in supply_wires.get(net, []))
                if not on_strap or not any(low < x < high for low, high in zones):
                    stray.append(f"{net} ({x}, {y})")
            for strap in net_straps:
                for low, high in zones:
                    if not any(low < x < high and strap[2] <= y <= strap[4] for _, x, y in points):
                        missing.append(f"{net} y {strap[2]:.3f} x {low:.1f}..{high:.1f}")
        results.judge("supply feeds", straps > 0 and not stray and not missing,
                      f"{sum(len(points) for points in sources.values())} points of {arguments.signoff} on "
                      f"{straps} M6 straps and {len(zones)} zones, {len(stray)} off a strap or zone {stray[:2]}, "
                      f"{len(missing)} zones of a strap without one {missing[:2]}")

    # Routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    allowed = layers[:layers.index("M6") + 1]
    high_pins = [name for name, pin in pins.items() for shape in pin["shapes"] if shape[0] not in allowed]
    high_wires = [wire for wire in wires if wire[0] not in allowed]
    supply_layers = sorted({shape[0] for pin in pins.values() if pin["special"] for shape in pin["shapes"]})
    results.judge("routing layers", top == "M6" and not high_pins and not high_wires and supply_layers == ["M6"],
                  f"MAX_ROUTING_LAYER {top}, supply pins on {supply_layers}, "
                  f"{len(high_pins)} pin and {len(high_wires)} grid shapes above M6")

    # Scan flops
    plain = [name for name, master in components if master.startswith("DFF")]
    scan = [name for name, master in components if master.startswith("SDF")]
    results.judge("scan flops", not plain and len(scan) == synthesized_flops,
                  f"{len(scan)} scan flops for {synthesized_flops} synthesized flip-flops, {len(plain)} plain {plain[:2]}")

    # Scan chains: every flop on one of four chains of equal length, each
    # from its scan input to its scan output, in order of place
    chains, repeated, hops = scan_chains(components, nets, places, 4)
    lengths = [len(flops) for flops, _ in chains]
    open_chains = [index for index, (_, ends) in enumerate(chains) if not ends]
    hops = sorted(hops)
    mean_hop = sum(hops) / len(hops) if hops else 0.0
    longest_hop = hops[-1] if hops else 0.0
    results.judge("scan chains", not open_chains and not repeated and sum(lengths) == len(scan)
                  and max(lengths) - min(lengths) <= 1 and mean_hop <= 3.0 and longest_hop <= 20.0,
                  f"lengths {lengths} for {len(scan)} scan flops, {len(open_chains)} not ending at their "
                  f"scan_out {open_chains}, {len(repeated)} flops met twice; hops {mean_hop:.2f} um on average "
                  f"(at most 3), {longest_hop:.2f} um at most (at most 20)")

    # Keep-outs: no pin on a strap, no M6 strap across the centre row
    covered_pins = [name for name, pin in pins.items() if not pin["special"]
                    for shape in pin["shapes"] for wire in wires if overlaps(shape, wire, 0.024)]
    band = float(settings["CENTRE_ROW_KEEPOUT"])
    row_y = sorted(y_values)[0] if y_values else height / 2
    crossing = [wire for wire in wires if wire[0] == "M6" and wire[2] < row_y + band and row_y - band < wire[4]]
    # The router reaches a centre pin from M5 below, past the straps there.
    over_straps = sorted({name for name, shape in shapes.items() for wire in wires
                          if wire[0] == "M5" and overlaps(("M5",) + shape[1:], wire, 0.048)})
    results.judge("keep-outs", not covered_pins and not crossing and not corner and not over_straps,
                  f"{len(covered_pins)} pins on grid shapes {covered_pins[:2]}, {len(crossing)} M6 straps within "
                  f"{band} um of the centre row, {len(over_straps)} centre pins over M5 straps {over_straps[:2]}, "
                  f"{len(corner)} segment pins in the corners {corner[:2]}")


def supply_sources(path):
    """The feed points of a sign-off configuration and of the files that it includes."""
    settings = tomllib.loads(path.read_text())
    sources = {}
    includes = settings.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for net, points in supply_sources(pathlib.Path(include)).items():
            sources.setdefault(net, []).extend(points)
    for net, points in settings.get("power", {}).get("sources", {}).items():
        sources.setdefault(net, []).extend(points)
    return sources


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets")
    parser.add_argument("level")
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--synthesis-netlist", required=True)
    parser.add_argument("--routed", action="store_true", help="judge a routed design's utilization")
    parser.add_argument("--signoff", help="sign-off configuration whose supply feeds are judged")
    arguments = parser.parse_args()

    if arguments.level != "tile":
        print(f"FAIL  level {arguments.level} has no floorplan check yet")
        return 1

    results = Results()
    check_tile(arguments, read_settings(arguments.config), results)
    print(f"{'FAIL' if results.failed else 'PASS'}  floorplan check of {arguments.level}: {results.failed} checks failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
