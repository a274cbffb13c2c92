# ==========================================================================
# floorplan.py: outline, grid offsets and pins of each level
# ==========================================================================

import argparse
import importlib.util
import math
import pathlib
import re
import sys

EDGES = ("north", "east", "south", "west")

# ==========================================================================
# Inputs
# ==========================================================================


def read_settings(config):
    """The exported variables of a flow config.mk and of the files that it
    includes by a plain path, as written (no make functions)."""
    text = pathlib.Path(config).read_text().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        include = re.match(r"\s*-?include\s+(?:\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\))?([^$\s]+)\s*$", line)
        if include:
            settings.update(read_settings(pathlib.Path(config).parent / include.group(1)))
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*(#.*)?$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_tracks(make_tracks):
    """Layer to (x offset, x pitch, y offset, y pitch); the first line of a layer counts."""
    tracks = {}
    for line in pathlib.Path(make_tracks).read_text().splitlines():
        words = line.split()
        if len(words) >= 10 and words[0] == "make_tracks" and words[1] not in tracks:
            options = dict(zip(words[2::2], (float(word) for word in words[3::2])))
            tracks[words[1]] = (options["-x_offset"], options["-x_pitch"],
                                options["-y_offset"], options["-y_pitch"])
    return tracks


def read_lef(paths):
    """Macro sizes and the core site's size, in microns."""
    macros = {}
    site = None
    for path in paths:
        name = None
        kind = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE") and name is None:
                kind, name = words[0], words[1]
            elif name and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    macros[name] = size
                elif site is None:
                    site = size
            elif name and words[:2] == ["END", name]:
                name = None
    return macros, site


def read_netlist(path, top):
    """Ports as (name, direction, bits) and the instances' masters of a flat netlist."""
    text = pathlib.Path(path).read_text()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        raise SystemExit("%s holds no module %s" % (path, top))
    body = module.group(1)

    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.append((name, direction, [f"{name}[{bit}]" for bit in range(low, high + 1)]))
        else:
            ports.append((name, direction, [name]))

    masters = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", body, re.M)
    return ports, [master for master in masters if master not in ("module", "input", "output", "wire")]


def snap(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


# ==========================================================================
# Tile
# ==========================================================================


def strap_ranges(straps, start, offset, end):
    """(low, high) of the straps of a two-net layer. pdngen puts the centre of
    the first strap at the offset from the core's edge, the other net's strap
    one width and one spacing on, and repeats the pair at the pitch."""
    width, spacing, pitch = straps
    ranges = []
    centre = start + offset
    while centre - width / 2 < end:
        for middle in (centre, centre + width + spacing):
            ranges.append((middle - width / 2, middle + width / 2))
        centre += pitch
    return ranges


def pair_offset(straps, start, centre):
    """Offset that puts the centre midway between two strap pairs."""
    width, spacing, pitch = straps
    return (centre - start - (width + spacing) / 2 - pitch / 2) % pitch


def edge_slots(site_count, slots_per_site):
    """For the north and east edges, slot -> (kind, direction, bit).

    Along the half of edge site m, each length-one wire t gives an output and
    an input, then each length-four position p below 16 gives four pins: p out,
    p in, p + 16 out, p + 16 in. A wire that passes the tile enters at p and
    leaves at p + 16 on the opposite edge, where that pin sits two slots away,
    so feedthroughs run nearly straight. The south and west edges hold the
    partner of each pin in the same slot.
    """
    order = []
    for site in range(site_count):
        for track in range(8):
            order.append(("l1", "out", 8 * site + track))
            order.append(("l1", "in", 8 * site + track))
        for position in range(16):
            for offset in (0, 16):
                order.append(("l4", "out", 32 * site + position + offset))
                order.append(("l4", "in", 32 * site + position + offset))
    if len(order) != site_count * slots_per_site:
        raise SystemExit("the slot order lists %d pins, not %d" % (len(order), site_count * slots_per_site))
    return order


def plan_tile(arguments, settings, tracks, macros, site, ports, masters):
    area = sum(macros[master][0] * macros[master][1] for master in masters)
    growth = float(settings["FLOORPLAN_GROWTH"])
    utilization = float(settings["ROUTED_UTILIZATION"])

    # Square core on the row grid, sized by the rule, where utilization is
    # measured. The die adds a margin of whole rows, so that rails and straps
    # end inside it.
    grid = site[1]
    margin = round(float(settings["FLOORPLAN_CORE_MARGIN"]) / grid) * grid
    core = math.sqrt(growth * area / utilization)
    if settings.get("FLOORPLAN_CORE_SIDE"):
        core = float(settings["FLOORPLAN_CORE_SIDE"])
    side = round(core / grid) * grid + 2 * margin
    centre = side / 2

    m5_straps = [float(word) for word in settings["GRID_M5_STRAPS"].split()]
    m6_straps = [float(word) for word in settings["GRID_M6_STRAPS"].split()]
    m5_offset = pair_offset(m5_straps, margin, centre)
    m6_offset = pair_offset(m6_straps, margin, centre)

    pin_length = 0.2
    corner_keepout = float(settings["PIN_CORNER_KEEPOUT"])
    commands = []

    # Segment pins
    bits = {name: (direction, names) for name, direction, names in ports}
    slots = edge_slots(2, 80)
    half = side / 2
    spacing = (half - 2 * corner_keepout) / 80
    blocked = [(low - 0.048, high + 0.048) for low, high in strap_ranges(m5_straps, margin, m5_offset, side - margin)]

    for edge in EDGES:
        vertical = edge in ("north", "south")
        layer = "M5" if vertical else "M4"
        offset, pitch = (tracks[layer][0], tracks[layer][1]) if vertical else (tracks[layer][2], tracks[layer][3])
        for slot, (kind, direction, bit) in enumerate(slots):
            if edge in ("south", "west"):
                direction = "in" if direction == "out" else "out"
            name = f"{edge}_{kind}_{direction}"
            if name not in bits or f"{name}[{bit}]" not in bits[name][1]:
                raise SystemExit(f"the netlist has no port {name}[{bit}]")

            site_index = slot // 80
            target = site_index * half + corner_keepout + (slot % 80 + 0.5) * spacing
            along = snap(target, offset, pitch)
            if vertical:
                # Nearest free track off the M5 straps, alike for both partners
                shifts = (pitch * (step // 2 + 1) * (1 if step % 2 == 0 else -1) for step in range(64))
                while any(low <= along <= high for low, high in blocked):
                    along = snap(target, offset, pitch) + next(shifts)
                y = side - pin_length / 2 if edge == "north" else pin_length / 2
                commands.append((f"{name}[{bit}]", layer, along, y, 0.024, pin_length))
            else:
                x = side - pin_length / 2 if edge == "east" else pin_length / 2
                commands.append((f"{name}[{bit}]", layer, x, along, pin_length, 0.024))

    # Centre row: chains of the west sites (0 and 2) west of the clock, those
    # of the east sites (1 and 3) east of it, controls next to the clock
    def chain_pins(sites):
        names = []
        for chain in range(32):
            for site_index in sites:
                names += [f"cfg_wdata[{32 * site_index + chain}]", f"cfg_rdata[{32 * site_index + chain}]"]
        return names

    west = chain_pins((0, 2)) + ["scan_in[0]", "scan_out[0]", "scan_in[2]", "scan_out[2]", "rst", "run"]
    east = ["cfg_shift", "cfg_loop", "scan_en", "scan_in[1]", "scan_out[1]", "scan_in[3]", "scan_out[3]"]
    east += chain_pins((1, 3))
    row = west + ["fabric_clk"] + east

    row_ports = {name for _, _, names in ports for name in names if not re.match(r"(north|east|south|west)_", name)}
    if set(row) != row_ports or len(row) != len(row_ports):
        missing = sorted(row_ports - set(row))
        extra = sorted(set(row) - row_ports)
        raise SystemExit(f"centre row and ports differ: missing {missing}, unknown {extra}")

    # Each stub covers two M7 tracks and leaves the third free. The row is cut
    # into segments of equal length, and the gaps between them are where the
    # fabric's M7 straps cross the row and drop onto the M6 straps.
    m7_offset, m7_pitch = tracks["M7"][0], tracks["M7"][1]
    stub_width = m7_pitch + 0.032
    gap_tracks = math.ceil((float(settings["CENTRE_ROW_GAP"]) + stub_width) / m7_pitch) - 3
    longest_segment = float(settings["CENTRE_ROW_GAP_PITCH"]) - float(settings["CENTRE_ROW_GAP"])

    # The pins reach the router from M5 below, so no stub sits over an M5
    # strap. Walking out from the clock, a stub that would moves on by whole
    # tracks, which lengthens its segment.
    def stub_x(track):
        return m7_offset + track * m7_pitch + m7_pitch / 2

    def over_strap(track):
        low, high = stub_x(track) - stub_width / 2, stub_x(track) + stub_width / 2
        return any(low < strap_high and strap_low < high for strap_low, strap_high in blocked)

    def place_row(segment_pins):
        segment_count = math.ceil(len(row) / segment_pins)
        sizes = [len(row) // segment_count + (1 if index < len(row) % segment_count else 0)
                 for index in range(segment_count)]
        segment_of = [segment for segment, size in enumerate(sizes) for _ in range(size)]
        clock_index = len(west)
        placed = {clock_index: round((centre - m7_offset - m7_pitch / 2) / m7_pitch)}
        if over_strap(placed[clock_index]):
            raise SystemExit("the clock pin at the centre lies over an M5 strap")
        for direction in (-1, 1):
            index = clock_index + direction
            while 0 <= index < len(row):
                before = index - direction
                step = 3 + (gap_tracks if segment_of[index] != segment_of[before] else 0)
                track = placed[before] + direction * step
                while over_strap(track):
                    track += direction
                placed[index] = track
                index += direction
        spans = {}
        for index, segment in enumerate(segment_of):
            low, high = spans.get(segment, (placed[index], placed[index]))
            spans[segment] = (min(low, placed[index]), max(high, placed[index]))
        longest = max((high - low) * m7_pitch + stub_width for low, high in spans.values())
        return placed, segment_of, sizes, longest

    # Segments as long as the gap pitch allows, shorter where straps lengthen them
    segment_pins = int((float(settings["CENTRE_ROW_GAP_PITCH"]) / m7_pitch - gap_tracks) // 3)
    placed, segment_of, sizes, longest = place_row(segment_pins)
    while longest > longest_segment and segment_pins > 1:
        segment_pins -= 1
        placed, segment_of, sizes, longest = place_row(segment_pins)
    segment_count = len(sizes)

    y = snap(centre, tracks["M6"][2], tracks["M6"][3])
    for index, name in enumerate(row):
        commands.append((name, "M6", stub_x(placed[index]), y, stub_width, 0.032))

    gap_centres = [(stub_x(placed[index]) + stub_x(placed[index - 1])) / 2
                   for index in range(1, len(row)) if segment_of[index] != segment_of[index - 1]]

    outline = {
        "DIE_AREA": f"0 0 {side:.3f} {side:.3f}",
        "CORE_AREA": f"{margin:.3f} {margin:.3f} {side - margin:.3f} {side - margin:.3f}",
        "GRID_M5_OFFSET": f"{m5_offset:.3f}",
        "GRID_M6_OFFSET": f"{m6_offset:.3f}",
    }
    summary = [
        f"synthesized cell area   {area:.1f} um2",
        f"outline rule            sqrt({growth} x {area:.1f} / {utilization}) = "
        f"{math.sqrt(growth * area / utilization):.3f} um",
        f"core side               {side - 2 * margin:.3f} um ({round((side - 2 * margin) / grid)} rows)",
        f"die side                {side:.3f} um, {margin:.3f} um round the core",
        f"synthesized utilization {100 * area / (side - 2 * margin) ** 2:.1f} % of the core",
        f"pins                    {len(commands)}",
        f"centre row              {segment_count} segments of up to {max(sizes)} pins, "
        f"gaps of {(gap_tracks + 3) * m7_pitch - stub_width:.3f} um",
        f"centre row gaps at x    {' '.join(f'{x:.3f}' for x in gap_centres)} um",
    ]
    return outline, commands, summary


# ==========================================================================
# Output
# ==========================================================================


def main():
    parser = argparse.ArgumentParser(description="Outline, grid offsets and pins of a level")
    parser.add_argument("level")
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    tracks = read_tracks(arguments.tracks)
    macros, site = read_lef(arguments.lef)
    ports, masters = read_netlist(arguments.netlist, settings["DESIGN_NAME"])
    unknown = sorted(set(masters) - set(macros))
    if unknown:
        raise SystemExit(f"no LEF size for {', '.join(unknown[:5])}")

    # Other levels bring their part as flow/LEVEL/floorplan.py with a plan()
    # that takes the same arguments and gives the same three results.
    if arguments.level == "tile":
        plan = plan_tile
    else:
        path = pathlib.Path(__file__).parent / arguments.level / "floorplan.py"
        if not path.exists():
            raise SystemExit(f"{path} does not exist, so level {arguments.level} has no floorplan yet")
        spec = importlib.util.spec_from_file_location(f"floorplan_{arguments.level}", path)
        part = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(part)
        plan = part.plan

    outline, commands, summary = plan(arguments, settings, tracks, macros, site, ports, masters)

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.mk").write_text("".join(f"export {name} = {value}\n" for name, value in outline.items()))
    (out / "pins.tcl").write_text("".join(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{width:.3f} {height:.3f}}}\n"
        for name, layer, x, y, width, height in commands))
    (out / "floorplan.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
