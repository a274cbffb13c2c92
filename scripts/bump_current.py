# ==========================================================================
# bump_current.py: current of each supply bump from the drop analysis
# ==========================================================================

import argparse
import csv
import math
import re
import tomllib
from pathlib import Path

import check_report
from bump_map import STRAP_WIDTH
from check_report import CannotRun

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
LOG_FIGURE = re.compile(r"^(Total power|Supply voltage)\s*:\s*(\S+)\s+([WV])\s*$")

# A node on a feed square's edge belongs to it. The current files give
# coordinates to 0.1 nm.
EDGE = 0.0005

# Feed squares by index cell
CELL = 2.0

# Every feed point is held at the supply's potential, so a segment with both
# ends on feed points carries next to nothing. More than this share of the
# net's current means that the run was fed elsewhere.
INSIDE_SHARE = 1e-3
TOTAL_TOLERANCE = 0.01


# ==========================================================================
# Bumps and their feed points
# ==========================================================================

def read_bumps(path):
    """[(name, net, x, y, pad)] of the bump map."""
    path = check_report.need_file(path, "bump map")
    bumps = []
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames != ["bump", "x_um", "y_um", "net", "pad_um"]:
            raise CannotRun(f"{path}: unexpected columns {rows.fieldnames}")
        for row in rows:
            try:
                bumps.append((row["bump"], row["net"], float(row["x_um"]), float(row["y_um"]), float(row["pad_um"])))
            except (TypeError, ValueError):
                raise CannotRun(f"{path}:{rows.line_num}: unread row {row}")
    if not bumps:
        raise CannotRun(f"{path} lists no bump")
    return bumps


def feed_squares(path, bumps, nets):
    """{net: [(bump, layer, xl, yl, xh, yh)]}, each feed point of the
    sign-off sources with the bump whose pad holds it."""
    path = check_report.need_file(path, "sign-off sources")
    try:
        sources = tomllib.loads(path.read_text())["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise CannotRun(f"{path}: no [power.sources] read: {error}")

    # Sign-off feeds a square of one strap width around each point.
    half = STRAP_WIDTH / 2
    squares = {}
    for net in nets:
        if not sources.get(net):
            raise CannotRun(f"{path} has no feed point of {net}")
        squares[net] = []
        for point in sources[net]:
            if len(point) != 3:
                raise CannotRun(f"{path}: feed point {point} is not [layer, x, y]")
            layer, x, y = point
            owners = [name for name, bump_net, bx, by, pad in bumps
                      if bump_net == net and abs(x - bx) <= pad / 2 and abs(y - by) <= pad / 2]
            if len(owners) != 1:
                raise CannotRun(f"{net} feed point ({x}, {y}) lies under {len(owners)} {net} pads")
            squares[net].append((owners[0], layer, x - half, y - half, x + half, y + half))
    return squares


# ==========================================================================
# Drop analysis
# ==========================================================================

def run_figures(folder, nets):
    """Total power in W of each net's analysis, and the supply in V."""
    power, supply = {}, 0.0
    for net in nets:
        path = check_report.need_file(folder / f"{net}.log", "drop analysis log")
        figures = {}
        for line in path.read_text().splitlines():
            match = LOG_FIGURE.match(line.strip())
            if match:
                try:
                    figures[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise CannotRun(f"{path}: unread line {line.strip()!r}")
        if len(figures) != 2:
            raise CannotRun(f"{path} gives no total power or supply voltage")
        power[net] = figures["Total power"]
        # The ground net's analysis gives 0 V, so the rail's own supply is
        # the largest of them.
        supply = max(supply, figures["Supply voltage"])
    if supply <= 0:
        raise CannotRun(f"no analysis of {', '.join(nets)} gives a supply voltage")
    return power, supply


def bump_currents(path, squares):
    """({bump: A}, current in A between nodes on feed points, feed squares
    that hold no node). Each segment with one node on a bump's feed points
    and the other off them carries part of that bump's current. Every such
    segment carries it the same way, away from the supply's potential, so
    the magnitudes in the file add up."""
    path = check_report.need_file(path, "current file")
    index = {}
    for number, (bump, layer, xl, yl, xh, yh) in enumerate(squares):
        for column in range(math.floor((xl - EDGE) / CELL), math.floor((xh + EDGE) / CELL) + 1):
            for row in range(math.floor((yl - EDGE) / CELL), math.floor((yh + EDGE) / CELL) + 1):
                index.setdefault((layer, column, row), []).append(number)

    seen = set()
    owners = {}

    def owner(layer, x, y):
        key = (layer, x, y)
        if key not in owners:
            found = None
            x, y = float(x), float(y)
            for number in index.get((layer, math.floor(x / CELL), math.floor(y / CELL)), ()):
                _, _, xl, yl, xh, yh = squares[number]
                if xl - EDGE <= x <= xh + EDGE and yl - EDGE <= y <= yh + EDGE:
                    seen.add(number)
                    found = squares[number][0]
            owners[key] = found
        return owners[key]

    currents = {bump: 0.0 for bump, *_ in squares}
    inside = 0.0
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != CURRENT_HEADER:
            raise CannotRun(f"{path} does not start with the header {','.join(CURRENT_HEADER)}")
        for row in rows:
            if len(row) != 7:
                raise CannotRun(f"{path}:{rows.line_num}: {len(row)} fields")
            try:
                first = owner(*row[0:3])
                second = owner(*row[3:6])
                current = float(row[6])
            except ValueError:
                raise CannotRun(f"{path}:{rows.line_num}: unread row {','.join(row)}")
            if current < 0 or not math.isfinite(current):
                raise CannotRun(f"{path}:{rows.line_num}: current {row[6]}, not a magnitude")
            if first and second:
                inside += current
            elif first or second:
                currents[first or second] += current
    if not owners:
        raise CannotRun(f"{path} holds no segment")
    empty = [squares[number] for number in range(len(squares)) if number not in seen]
    return currents, inside, empty


# ==========================================================================
# Tables
# ==========================================================================

def tables(bumps, currents, nets):
    rule = "=======  ====  ============"
    lines = [rule, "Bump     Net   Current (mA)", rule]
    lines += [f"{name:<7}  {net:<4}  {currents[name] * 1e3:>12.2f}" for name, net, *_ in bumps if net in nets]
    lines.append(rule)
    per_bump = "\n".join(lines) + "\n"

    rule = "====  =============  =============  =========  ==========="
    lines = [rule, "Net   Least (mA)     Most (mA)      Mean (mA)  Total (mA)", rule]
    for net in nets:
        values = {name: currents[name] * 1e3 for name, bump_net, *_ in bumps if bump_net == net}
        least = min(values, key=values.get)
        most = max(values, key=values.get)
        mean = sum(values.values()) / len(values)
        lines.append(f"{net:<4}  {values[least]:>5.2f} ({least})  {values[most]:>5.2f} ({most})  "
                     f"{mean:>9.2f}  {sum(values.values()):>11.1f}")
    lines.append(rule)
    return per_bump, "\n".join(lines) + "\n"


# ==========================================================================
# Check
# ==========================================================================

def main():
    parser = argparse.ArgumentParser(description="Current of each supply bump in a sign-off run's drop analysis.")
    parser.add_argument("--run", required=True, help="the fabric's sign-off run folder")
    parser.add_argument("--sources", required=True, help="feed points that the sign-off run read")
    parser.add_argument("--bump-map", required=True, help="bump_map.csv of the bump map")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--table", required=True, help="tables of the notes, as RST")
    parser.add_argument("--notes", help="document that must hold the tables as written")
    parser.add_argument("--out", required=True, help="figures as key value lines")
    arguments = parser.parse_args()

    def body(report):
        folder = Path(arguments.run) / "ir"
        bumps = read_bumps(arguments.bump_map)
        squares = feed_squares(arguments.sources, bumps, arguments.nets)
        power, supply = run_figures(folder, arguments.nets)
        report.figure("run", str(folder))
        report.figure("supply_v", f"{supply:.3f}")

        currents = {}
        for net in arguments.nets:
            net_currents, inside, empty = bump_currents(folder / f"{net}.current.csv", squares[net])
            currents.update(net_currents)
            if empty:
                bump, layer, xl, yl, xh, yh = empty[0]
                raise CannotRun(f"{net}: {len(empty)} feed squares hold no node of the current file, "
                                f"the first at ({(xl + xh) / 2:.4f}, {(yl + yh) / 2:.4f}) under {bump}")

            total = sum(net_currents.values())
            expected = power[net] / supply
            values = sorted((amps * 1e3, bump) for bump, amps in net_currents.items())
            report.figure(f"{net}_bumps", len(values))
            report.figure(f"{net}_least_mA", f"{values[0][0]:.2f}")
            report.figure(f"{net}_least_bump", values[0][1])
            report.figure(f"{net}_most_mA", f"{values[-1][0]:.2f}")
            report.figure(f"{net}_most_bump", values[-1][1])
            report.figure(f"{net}_mean_mA", f"{total * 1e3 / len(values):.2f}")
            report.figure(f"{net}_total_mA", f"{total * 1e3:.2f}")
            report.figure(f"{net}_expected_mA", f"{expected * 1e3:.2f}")
            report.figure(f"{net}_between_feed_points_mA", f"{inside * 1e3:.6f}")

            report.require(values[0][0] > 0, f"{net}: bump {values[0][1]} carries no current")
            report.require(inside <= INSIDE_SHARE * total,
                           f"{net}: {inside * 1e3:.3f} mA flows between feed points, so the run "
                           f"was not fed at the feed points of {arguments.sources}")
            report.require(abs(total - expected) <= TOTAL_TOLERANCE * expected,
                           f"{net}: the bumps carry {total * 1e3:.2f} mA, but the analysis drew "
                           f"{power[net] * 1e3:.1f} mW at {supply:.3f} V ({expected * 1e3:.2f} mA)")

        for name, net, *_ in bumps:
            if net in arguments.nets:
                report.figure(f"{name}_mA", f"{currents[name] * 1e3:.2f}")

        # Tables of the notes
        per_bump, summary = tables(bumps, currents, arguments.nets)
        Path(arguments.table).write_text(per_bump + "\n" + summary)
        if arguments.notes:
            report.require_in_notes(arguments.notes, [per_bump, summary], "notes_tables", arguments.table)

    check_report.run("bump-current", arguments.out, body)


if __name__ == "__main__":
    main()
