# ==========================================================================
# check_grid_description.py: bump mesh description against the routed straps
# ==========================================================================

import argparse
import re
from pathlib import Path

import check_report
from check_report import CannotRun
from layout_files import open_text

MESH_LAYERS = {"M8": "horizontal", "M9": "vertical"}
NETS = ("VDD", "VSS")

GRID_LINE = re.compile(r"^set\s+(\w+)(?:\((\w+),(\w+)\))?\s+(\{[^}]*\}|\S+)\s*$")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
SEGMENT_START = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s|\bNEW\s")
WIRE = re.compile(r"^(\S+)\s+(\d+)\s+(?:\+\s*SHAPE\s+\w+\s+)?"
                  r"((?:\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)\s*(?:-?\d+)?\s*\)\s*)+)(.*)$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+)?\s*\)")
PROPERTY = re.compile(r"^\+\s*(?:SOURCE|USE|WEIGHT|FIXEDBUMP|ORIGINAL|PATTERN|ESTCAP|VOLTAGE|PROPERTY)\b")
MESH_AREA = re.compile(r"\+\s*(?:RECT|POLYGON)\s+(\S+)")


# ==========================================================================
# Readers
# ==========================================================================

def read_description(path, units):
    """{(layer, net): (width, [centres])} in database units, from the
    bump map's grid description."""
    path = check_report.need_file(path, "grid description")
    scalars, arrays = {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = GRID_LINE.match(line)
        if not match:
            raise CannotRun(f"{path}:{number}: unread line {line!r}")
        name, layer, net, value = match.groups()
        if layer:
            arrays[(name, layer, net)] = value
        else:
            scalars[name] = value

    try:
        period = float(scalars["mesh_strap_period"])
        width = round(float(scalars["mesh_strap_width"]) * units)
        straps = {}
        for layer in MESH_LAYERS:
            for net in NETS:
                first = float(arrays[("mesh_first", layer, net)])
                count = int(arrays[("mesh_count", layer, net)])
                straps[(layer, net)] = (width, [round((first + k * period) * units) for k in range(count)])
    except KeyError as missing:
        raise CannotRun(f"{path} does not set {missing}")
    except ValueError as error:
        raise CannotRun(f"{path}: {error}")
    return straps


def read_straps(path):
    """Database units and {(layer, net): {centre: [(width, low, high)]}} of
    the mesh layers' supply wires in SPECIALNETS, and a list of the wires
    that are no strap: other nets, or across their layer's direction."""
    units = None
    section = []
    inside = False
    with open_text(path) as handle:
        for line in handle:
            if units is None:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                section.append(line.strip())
    if units is None:
        raise CannotRun(f"{path} has no UNITS DISTANCE MICRONS")
    if not section:
        raise CannotRun(f"{path} has no SPECIALNETS")

    straps = {(layer, net): {} for layer in MESH_LAYERS for net in NETS}
    strays = []
    for statement in " ".join(section).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise CannotRun(f"{path}: unread SPECIALNETS statement {statement[:80]!r}")
        net = statement.split()[1]
        for layer in MESH_AREA.findall(statement):
            if layer in MESH_LAYERS:
                raise CannotRun(f"{path}: {net} has a RECT or POLYGON on {layer}, which this check does not read")
        for segment in SEGMENT_START.split(statement)[1:]:
            words = segment.split()
            if not words or words[0] not in MESH_LAYERS:
                continue
            match = WIRE.match(segment.strip())
            if not match:
                raise CannotRun(f"{path}: unread {net} shape on {words[0]}: {segment.strip()[:80]!r}")
            layer, width, points, rest = match.groups()
            width = int(width)
            if width == 0:
                continue
            if rest.strip() and not PROPERTY.match(rest.strip()):
                raise CannotRun(f"{path}: unread {net} wire on {layer}: {segment.strip()[:80]!r}")
            if net not in NETS:
                strays.append(f"{net} wire on {layer}")
                continue

            coordinates = []
            for x, y in POINT.findall(points):
                last = coordinates[-1] if coordinates else (None, None)
                coordinates.append((int(last[0] if x == "*" else x), int(last[1] if y == "*" else y)))
            if len(coordinates) != 2:
                raise CannotRun(f"{path}: {net} wire on {layer} with {len(coordinates)} points")
            (x1, y1), (x2, y2) = coordinates
            if MESH_LAYERS[layer] == "horizontal" and y1 == y2:
                centre, low, high = y1, min(x1, x2), max(x1, x2)
            elif MESH_LAYERS[layer] == "vertical" and x1 == x2:
                centre, low, high = x1, min(y1, y2), max(y1, y2)
            else:
                strays.append(f"{net} wire across {layer} from ({x1} {y1}) to ({x2} {y2})")
                continue
            straps[(layer, net)].setdefault(centre, []).append((width, low, high))

    if not any(straps.values()):
        raise CannotRun(f"{path} has no VDD or VSS wire on {' or '.join(MESH_LAYERS)}")
    return units, straps, strays


# ==========================================================================
# Grid as built
# ==========================================================================

def table(straps, units):
    """The built mesh as a table for the integration notes."""
    def um(value):
        return f"{value / units:.3f}"

    rule = "=====  ====  ==========  ==========  ==========  ============  ============  ======  ======================"
    lines = [rule,
             "Layer  Net   Direction   Width (um)  Pitch (um)  First (um)    Last (um)     Straps  Extent (um)",
             rule]
    for layer in sorted(MESH_LAYERS, reverse=True):
        axis, extent_axis = ("x", "y") if MESH_LAYERS[layer] == "vertical" else ("y", "x")
        for net in NETS:
            centres = sorted(straps[(layer, net)])
            if not centres:
                continue
            shapes = [shape for centre in centres for shape in straps[(layer, net)][centre]]
            widths = {width for width, _, _ in shapes}
            pitches = {right - left for left, right in zip(centres, centres[1:])}
            spans = {(min(low for _, low, _ in straps[(layer, net)][centre]),
                      max(high for _, _, high in straps[(layer, net)][centre])) for centre in centres}
            width = um(widths.pop()) if len(widths) == 1 else "varies"
            pitch = um(pitches.pop()) if len(pitches) == 1 else "varies"
            extent = f"{extent_axis} {um(min(spans)[0])} to {um(min(spans)[1])}" if len(spans) == 1 else "varies"
            lines.append(f"{layer:<5}  {net:<4}  {MESH_LAYERS[layer]:<10}  {width:<10}  {pitch:<10}  "
                         f"{axis + ' ' + um(centres[0]):<12}  {axis + ' ' + um(centres[-1]):<12}  "
                         f"{len(centres):<6}  {extent}".rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


# ==========================================================================
# Check
# ==========================================================================

def listing(centres, units, limit=4):
    shown = ", ".join(f"{centre / units:.3f}" for centre in sorted(centres)[:limit])
    return shown + (f" and {len(centres) - limit} more" if len(centres) > limit else "")


def main():
    parser = argparse.ArgumentParser(description="Compare the bump map's grid description with the routed mesh.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the fabric")
    parser.add_argument("--description", required=True, help="grid description written by the bump map")
    parser.add_argument("--table", required=True, help="the built mesh as an RST table")
    parser.add_argument("--notes", help="document that must hold the table as written")
    parser.add_argument("--out", required=True, help="figures as key value lines")
    arguments = parser.parse_args()

    def body(report):
        units, built, strays = read_straps(arguments.def_file)
        described = read_description(arguments.description, units)

        # Built grid
        text = table(built, units)
        Path(arguments.table).write_text(text)
        for line in strays:
            report.require(False, f"the routed mesh has a {line}")

        # Description against it
        differences = 0
        for layer in MESH_LAYERS:
            for net in NETS:
                width, centres = described[(layer, net)]
                shapes = built[(layer, net)]
                missing = set(centres) - set(shapes)
                extra = set(shapes) - set(centres)
                widths = {shape[0] for centre in shapes for shape in shapes[centre]} - {width}
                key = f"{layer}_{net}"
                report.figure(f"{key}_built", len(shapes))
                report.figure(f"{key}_described", len(centres))
                if centres:
                    report.figure(f"{key}_described_first_um", f"{min(centres) / units:.3f}")
                if shapes:
                    report.figure(f"{key}_built_first_um", f"{min(shapes) / units:.3f}")
                differences += len(missing) + len(extra) + len(widths)
                axis = "y" if MESH_LAYERS[layer] == "horizontal" else "x"
                report.require(not missing, f"{layer} {net}: described but not built, {len(missing)} "
                                            f"at {axis} = {listing(missing, units)} um")
                report.require(not extra, f"{layer} {net}: built but not described, {len(extra)} "
                                          f"at {axis} = {listing(extra, units)} um")
                report.require(not widths, f"{layer} {net}: straps {listing(widths, units)} um wide, "
                                           f"described {width / units:.3f} um")
        report.figure("straps_differing", differences)

        # Table in the notes
        if arguments.notes:
            report.require_in_notes(arguments.notes, [text], "notes_table", arguments.table)

    check_report.run("bump-grid", arguments.out, body)


if __name__ == "__main__":
    main()
