# ==========================================================================
# check_ir.py: static IR drop of both levels at peak power
# ==========================================================================

import argparse
import json
import pathlib
import re

import check_report

DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%")
PERIOD_ITEM = re.compile(r"^period/(\S+)$")
PERIOD_TEXT = re.compile(r"\bruns (\S+) at (\d+(?:\.\d*)?) ns\b")


def level_drops(path, layout=None, periods=None):
    """{net: drop in percent of the supply, at the workload's power} from the
    items drop/NET of the ir check of one sign-off report, which must have
    read the layout given, and whose power check must have run the workload
    at the periods given ({clock: ns})."""
    path = check_report.need_file(path, "sign-off report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise check_report.CannotRun(f"{path} is no JSON: {error}")

    if layout:
        signed = [pathlib.Path(name).resolve() for name in report.get("inputs", {}) if name.endswith(".def")]
        if pathlib.Path(layout).resolve() not in signed:
            raise check_report.CannotRun(f"{path} was run on {' '.join(map(str, signed)) or 'no DEF'}, "
                                         f"not on {layout}")

    # The workload's clock periods, as the power check states them
    if periods:
        power = report.get("checks", {}).get("power") or {}
        stated = {}
        for item in power.get("items", []):
            name = PERIOD_ITEM.match(item.get("name", ""))
            value = PERIOD_TEXT.search(item.get("text", ""))
            if name and value and value.group(1) == name.group(1):
                stated[name.group(1)] = float(value.group(2))
        for clock, period in periods.items():
            if clock not in stated:
                raise check_report.CannotRun(f"{path}: the power check gives no workload period of {clock}")
            if abs(stated[clock] - period) > 5e-4:
                raise check_report.CannotRun(f"{path}: the workload ran {clock} at {stated[clock]:g} ns, "
                                             f"not {period:g} ns")

    check = report.get("checks", {}).get("ir")
    if not check:
        raise check_report.CannotRun(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise check_report.CannotRun(f"{path}: the ir check has status {check.get('status')!r}")

    drops = {}
    for item in check.get("items", []):
        name = DROP_ITEM.match(item.get("name", ""))
        if not name:
            continue
        value = DROP_TEXT.match(item.get("text", ""))
        if not value:
            raise check_report.CannotRun(f"{path}: unreadable item {item.get('name')}: {item.get('text')!r}")
        drops[name.group(1)] = float(value.group(1))
    if not drops:
        raise check_report.CannotRun(f"{path}: the ir check has no drop/NET item")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each rail through both levels at peak power.")
    parser.add_argument("--tile-report", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--fabric-report", required=True, help="report.json of the fabric's sign-off run")
    parser.add_argument("--tile-def", help="the tile's layout, which its report must have read")
    parser.add_argument("--fabric-def", help="the fabric's layout, which its report must have read")
    parser.add_argument("--scale", type=float, default=1.25, help="peak power over the workload's")
    parser.add_argument("--limit", type=float, default=3.0, help="largest drop at peak power, in percent")
    parser.add_argument("--tile-budget", type=float, default=1.0, help="the tile's share at workload power")
    parser.add_argument("--fabric-budget", type=float, default=1.4, help="the fabric's share at workload power")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="a clock period at which both reports' power checks must have run the workload")
    parser.add_argument("--out", required=True, help="figures as key value lines")
    arguments = parser.parse_args()

    def body(report):
        periods = {}
        for entry in arguments.period:
            clock, separator, value = entry.partition("=")
            try:
                periods[clock] = float(value)
            except ValueError:
                separator = ""
            if not separator or not clock:
                raise check_report.CannotRun(f"--period {entry} is not CLOCK=NS")
        tile = level_drops(arguments.tile_report, arguments.tile_def, periods)
        fabric = level_drops(arguments.fabric_report, arguments.fabric_def, periods)
        if tile.keys() != fabric.keys():
            raise check_report.CannotRun(f"the levels analyse different nets: tile {sorted(tile)}, "
                                         f"fabric {sorted(fabric)}")

        report.figure("tile_report", pathlib.Path(arguments.tile_report).resolve())
        report.figure("fabric_report", pathlib.Path(arguments.fabric_report).resolve())
        report.figure("scale", arguments.scale)
        for clock, period in sorted(periods.items()):
            report.figure(f"{clock}_ns", f"{period:g}")
        report.figure("limit_pct", arguments.limit)
        # Static drop is linear in current, so the levels' drops add and scale.
        for net in sorted(tile):
            total = arguments.scale * (tile[net] + fabric[net])
            report.figure(f"{net}_tile_pct", f"{tile[net]:.3f}")
            report.figure(f"{net}_fabric_pct", f"{fabric[net]:.3f}")
            report.figure(f"{net}_peak_pct", f"{total:.3f}")
            report.require(total <= arguments.limit,
                           f"{net}: {arguments.scale:g} x ({tile[net]:.3f} + {fabric[net]:.3f})% = "
                           f"{total:.3f}%, over {arguments.limit:g}%")

            # The split between the levels is a budget, not the bar, so it is only reported.
            for level, share, budget in (("tile", tile[net], arguments.tile_budget),
                                         ("fabric", fabric[net], arguments.fabric_budget)):
                if share > budget:
                    print(f"ir: note: {net} drops {share:.3f}% in the {level}, over its budget of {budget:g}%")
        report.figure("tile_budget_pct", arguments.tile_budget)
        report.figure("fabric_budget_pct", arguments.fabric_budget)

    check_report.run("ir", arguments.out, body)


if __name__ == "__main__":
    main()
