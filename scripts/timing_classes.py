# ==========================================================================
# timing_classes.py: worst endpoints of a level grouped by class
# ==========================================================================

import argparse
import collections
import pathlib
import re
import sys

CLASSES = (
    "configuration bits",
    "cluster",
    "length-four hops",
    "length-one hops",
    "spine CRC",
    "spine FIFO and stream",
    "spine controller",
    "spine readback",
    "spine edge registers",
    "crossings",
    "ports",
    "scan stitching",
    "other",
)

LEVELS = {
    "tile":   "of the tile",
    "fabric": "of the fabric, timed with the tile's timing views",
    "flat":   "of both levels timed flat",
}

TILE = re.compile(r"^(u_tile_r\d+_c\d+)/(.*)$")
ROUTING_PIN = re.compile(r"^(north|east|south|west)_l([14])_(in|out)\[")
SEGMENT = re.compile(r"u_switch_box\.gen_driver\[(\d+)\]\.u_driver\.registered")
CLUSTER = re.compile(r"u_cluster\.cluster_out\[|u_connection_box\.cluster_in\[")
SCAN_PIN = re.compile(r"^scan_(in|out)\[")

TRACKS = 16
L1_TRACKS = 8


class Unreadable(Exception):
    pass


# ==========================================================================
# Endpoint lists
# ==========================================================================

Row = collections.namedtuple("Row", "slack_ps endpoint startpoint end_clock start_clock")


def read_signoff(path, side):
    """Slack rows of one side of a sign-off sta.tsv, with clocks from its sink rows."""
    sinks = {}
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                raise Unreadable(f"{path}:{number}: sink row of {len(fields)} fields")
            sinks[fields[2].rpartition("/")[0]] = fields[1]
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Unreadable(f"{path}:{number}: slack row {line!r}")
            if fields[1] != side:
                continue
            try:
                slack = float(fields[4]) * 1000
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack {fields[4]!r} is no number")
            found.append((slack, fields[5], fields[6]))

    # A port has no sink, and a path with a port at either end is never
    # counted as a crossing.
    def clock(name):
        return sinks.get(name.rpartition("/")[0]) if "/" in name else None

    return [Row(slack, end, start, clock(end), clock(start)) for slack, end, start in found]


def read_flat(path, check):
    """Rows of one check of the flat timing's endpoint list."""
    lines = path.read_text().splitlines()
    header = "check\tcorner\tslack_ps\tendpoint\tstartpoint\tend_clock\tstart_clock"
    if lines[0] != header:
        raise Unreadable(f"{path}: first line is not the endpoint list's header")
    found = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] not in ("setup", "hold"):
            raise Unreadable(f"{path}:{number}: row {line!r}")
        if fields[0] != check:
            continue
        try:
            slack = float(fields[2])
        except ValueError:
            raise Unreadable(f"{path}:{number}: slack {fields[2]!r} is no number")

        def clock(name, value):
            return None if "/" not in name or value == "none" else value

        found.append(Row(slack, fields[3], fields[4], clock(fields[3], fields[5]), clock(fields[4], fields[6])))
    return found


def read_endpoints(path, check):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable(f"{path} does not exist or is empty")
    if path.read_text().startswith("check\t"):
        rows = read_flat(path, check)
    else:
        rows = read_signoff(path, "max" if check == "setup" else "min")
    if not rows:
        raise Unreadable(f"{path} holds no {check} endpoint")

    # One row an endpoint, its worst
    worst = {}
    for row in rows:
        endpoint = row.endpoint.replace("\\", "")
        row = row._replace(endpoint=endpoint, startpoint=row.startpoint.replace("\\", ""))
        if endpoint not in worst or row.slack_ps < worst[endpoint].slack_ps:
            worst[endpoint] = row
    return sorted(worst.values(), key=lambda row: row.slack_ps)


# ==========================================================================
# Classes
# ==========================================================================

class Name:
    """A path end split into its tile, its name inside the tile or top, and its pin."""

    def __init__(self, text, level):
        self.text = text
        self.tile = None
        local = text
        if level == "tile":
            self.tile = "tile"
        else:
            match = TILE.match(text)
            if match:
                self.tile, local = match.groups()
        self.port = "/" not in text
        self.local = local
        self.pin = local.rpartition("/")[2] if "/" in local else local
        # A pin of the tile's abstract at the fabric level
        self.tile_pin = self.tile is not None and level != "tile" and "/" not in local

    def routing(self):
        """4 or 1 for a length-four or length-one port or tile pin, else None."""
        if self.port or self.tile_pin:
            match = ROUTING_PIN.match(self.local)
            if match:
                return int(match.group(2))
        return None

    def track_length(self):
        """4 or 1 for a segment register by the track that it drives, else None."""
        match = SEGMENT.search(self.local)
        if not match:
            return None
        return 1 if int(match.group(1)) % TRACKS < L1_TRACKS else 4


def spine_class(name):
    if name.tile is not None or name.port:
        return None
    local = name.local
    if local.startswith("u_config_controller."):
        block = local.split("/")[0]
        if re.search(r"\.(crc\[|u_header_crc|u_packet_crc)", block):
            return "spine CRC"
        if ".readback" in block:
            return "spine readback"
        return "spine controller"
    if local.startswith(("u_run_control.", "u_reset_control.")):
        return "spine controller"
    if local.startswith(("u_input_fifo.", "u_output_fifo.", "u_stream_input.", "u_stream_output.")):
        return "spine FIFO and stream"
    if local.startswith("u_edge_registers."):
        return "spine edge registers"
    return None


def classify(row, level):
    """The class of one path; the first rule that matches decides."""
    start = Name(row.startpoint, level)
    end = Name(row.endpoint, level)
    hop = {4: "length-four hops", 1: "length-one hops"}

    # Scan shift paths, timed in function mode as well
    if end.pin == "SI" or any(SCAN_PIN.match(name.local) for name in (start, end) if name.port or name.tile_pin):
        return "scan stitching"

    if row.start_clock and row.end_clock and row.start_clock != row.end_clock:
        return "crossings"

    # The level's own ports, but for the tile's routing ports
    if (start.port and not (level == "tile" and start.routing())) or \
       (end.port and not (level == "tile" and end.routing())):
        return "ports"

    # The tile's readback into the spine counts as the spine's.
    if spine_class(end):
        return spine_class(end)

    if "u_config_chains.stages" in start.local:
        return "configuration bits"

    if level == "tile":
        lengths = {name.routing() for name in (start, end)} - {None}
        if lengths:
            return hop[max(lengths)]
    elif start.tile and end.tile and start.tile != end.tile:
        length = start.routing() or end.routing() or start.track_length()
        if length:
            return hop[length]

    # A segment register into the next site's switch or connection box. A
    # register's path back to itself is its enable loop, no hop.
    into_routing = SEGMENT.search(end.local) or "u_connection_box.cluster_in[" in end.local
    same_register = start.local.rpartition("/")[0] == end.local.rpartition("/")[0]
    if start.track_length() and into_routing and not same_register:
        return hop[start.track_length()]

    if CLUSTER.search(start.local) or CLUSTER.search(end.local):
        return "cluster"

    if spine_class(start):
        return spine_class(start)
    return "other"


# ==========================================================================
# Tables
# ==========================================================================

def summarize(rows, level):
    groups = {name: [] for name in CLASSES}
    for row in rows:
        groups[classify(row, level)].append(row)
    if sum(len(members) for members in groups.values()) != len(rows):
        raise RuntimeError("an endpoint was lost between the classes")
    return groups


def table_lines(groups):
    lines = []
    for name in CLASSES:
        members = groups[name]
        if members:
            worst = min(members, key=lambda row: row.slack_ps)
            lines.append((name, str(len(members)), f"{worst.slack_ps:.1f}", worst.endpoint, worst.startpoint))
        else:
            lines.append((name, "0", "-", "-", "-"))
    return lines


def print_table(title, lines):
    print(title)
    widths = [max(len(line[column]) for line in lines + [("class", "count", "worst ps", "", "")])
              for column in range(3)]
    print(f"  {'class':<{widths[0]}}  {'count':>{widths[1]}}  {'worst ps':>{widths[2]}}  worst endpoint (from)")
    for name, count, slack, endpoint, startpoint in lines:
        where = f"{endpoint} (from {startpoint})" if endpoint != "-" else "-"
        print(f"  {name:<{widths[0]}}  {count:>{widths[1]}}  {slack:>{widths[2]}}  {where}")
    print()


def rst_table(lines):
    heads = ("Class", "Count", "Worst slack (ps)", "Worst endpoint")
    # A lone dash would read as a bullet, so empty classes get blank cells.
    cells = [(name, count, slack.replace("-", "") if endpoint == "-" else slack,
              f"``{endpoint}``" if endpoint != "-" else "")
             for name, count, slack, endpoint, _ in lines]
    widths = [max(len(text) for text in column) for column in zip(heads, *cells)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(f"{head:<{width}}" for head, width in zip(heads, widths)).rstrip(), rule]
    for line in cells:
        out.append("  ".join(f"{text:<{width}}" for text, width in zip(line, widths)).rstrip())
    out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold endpoints of one level, by class.")
    parser.add_argument("--level", required=True, choices=("tile", "fabric", "flat"))
    parser.add_argument("--setup", required=True, help="sign-off sta.tsv of the slow corner, or the flat list")
    parser.add_argument("--hold", required=True, help="sign-off sta.tsv of the fast corner, or the flat list")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--classified", help="TSV of every listed endpoint with its class")
    parser.add_argument("--rst", help="reStructuredText fragment of both tables")
    arguments = parser.parse_args()
    if arguments.count < 1:
        parser.error("--count must be positive")

    try:
        results = {check: read_endpoints(getattr(arguments, check), check) for check in ("setup", "hold")}
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"timing_classes.py: cannot classify: {error}", file=sys.stderr)
        sys.exit(2)

    classified = ["check\tclass\tslack_ps\tendpoint\tstartpoint"]
    rst = []
    corner = {"setup": "SS, maximum delays", "hold": "FF, minimum delays"}
    for check, rows in results.items():
        worst = rows[:arguments.count]
        groups = summarize(worst, arguments.level)
        lines = table_lines(groups)
        print_table(f"{arguments.level}: worst {len(worst)} of {len(rows)} {check} endpoints listed "
                    f"({corner[check]})", lines)
        if groups["other"]:
            print("  in other: " + ", ".join(f"{row.startpoint} -> {row.endpoint}" for row in groups["other"]))
            print()
        for name in CLASSES:
            for row in groups[name]:
                classified.append(f"{check}\t{name}\t{row.slack_ps:.1f}\t{row.endpoint}\t{row.startpoint}")

        rst.append(f"The worst {len(worst)} {check} endpoints {LEVELS[arguments.level]} "
                   f"({corner[check]}) fall into these classes.")
        rst.append("")
        rst += rst_table(lines)
        rst.append("")

    if arguments.classified:
        pathlib.Path(arguments.classified).write_text("\n".join(classified) + "\n")
    if arguments.rst:
        pathlib.Path(arguments.rst).write_text("\n".join(rst) + "\n")


if __name__ == "__main__":
    main()
