# ==========================================================================
# check_stream_phase.py: stream throughput across clock phases and delays
# ==========================================================================

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import time

import check_final_netlist
import check_report
import netlist_files
from check_final_netlist import (ARMED_LINE, BEAT_LINE, FAIL_LINE, PASS_LINE, RESULTS_LINE,
                                 SUMMARY_LINE, TEST_LINE)
from check_report import CannotRun

BEATS_LINE  = re.compile(r"(input|output): (\d+) beats in window \d+ of (\d+) fabric_clk cycles")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)$")

# Figures that a passing run prints, by kind of run
NEEDED = {
    "crossing":     ["cycles", "stream_in_permille", "stream_out_permille", "config_beats",
                     "stream_total_latency_cycles", "stream_latency_cycles"],
    "full_rate":    ["cycles", "stream_in_least_permille", "stream_out_least_permille", "config_beats",
                     "stream_latency_ns", "stream_latency_cycles"],
    "backpressure": ["cycles", "config_beats", "stream_recovery_cycles"],
}

READY_MODES = ["ready_low", "ready_random"]


# ==========================================================================
# Options
# ==========================================================================


def phases(text):
    """Phases in ps from FIRST:END:STEP, END excluded, or from a list such as 12,212."""
    if re.fullmatch(r"\d+(,\d+)*", text):
        return [int(value) for value in text.split(",")]
    match = re.fullmatch(r"(\d+):(\d+):(\d+)", text)
    if not match or int(match.group(3)) == 0:
        raise CannotRun(f"phases {text} are not FIRST:END:STEP or a list")
    return list(range(int(match.group(1)), int(match.group(2)), int(match.group(3))))


def periods(text):
    """noc_clk periods in ps, as 797,803."""
    if not re.fullmatch(r"\d+(,\d+)*", text):
        raise argparse.ArgumentTypeError(f"periods {text} are not a list of ps")
    return [int(value) for value in text.split(",")]


def delay_pairs(text):
    """Write and read pointer delays in ps, as W/R,W/R."""
    if not re.fullmatch(r"\d+/\d+(,\d+/\d+)*", text):
        raise argparse.ArgumentTypeError(f"delays {text} are not WRITE/READ,WRITE/READ")
    return [tuple(int(value) for value in pair.split("/")) for pair in text.split(",")]


def sweep_pairs(text):
    """Each pointer's delay from 0 to LIMIT in STEP with the other's at LIMIT, and both at 0."""
    match = re.fullmatch(r"(\d+):(\d+)", text)
    if not match or int(match.group(2)) == 0:
        raise CannotRun(f"--pointer-sweep {text} is not LIMIT:STEP")
    limit, step = int(match.group(1)), int(match.group(2))
    pairs = [(delay, limit) for delay in range(0, limit + 1, step)]
    pairs += [(limit, delay) for delay in range(0, limit + 1, step)]
    pairs.append((0, 0))
    return list(dict.fromkeys(pairs))


# ==========================================================================
# Runs
# ==========================================================================


class Point:
    """One workload run: its group, its kind, and the plusargs that set its clocks and delays."""

    def __init__(self, group, kind, name, plusargs):
        self.group = group
        self.kind = kind
        self.name = name
        self.plusargs = plusargs
        self.problems = []
        self.figures = {}
        self.seconds = 0.0


def plan(arguments):
    points = []
    for delay in arguments.delay_ps:
        for phase in phases(arguments.phases):
            points.append(Point("crossing", "crossing", f"delay{delay}_phase{phase}",
                                [f"+noc_phase_ps={phase}", f"+crossing_delay_ps={delay}"]))

    def pointer_point(group, kind, write, read, phase, period=None, mode=None):
        name = f"w{write}_r{read}" + (f"_period{period}" if period else "") + f"_phase{phase}"
        plusargs = [f"+noc_phase_ps={phase}", f"+write_delay_ps={write}", f"+read_delay_ps={read}"]
        if period:
            plusargs.append(f"+noc_period_ps={period}")
        if mode:
            name = f"{mode}_{name}"
            plusargs.append(f"+workload_mode={mode}")
        points.append(Point(group, kind, name, plusargs))

    if arguments.pointer_sweep:
        for write, read in sweep_pairs(arguments.pointer_sweep):
            for phase in phases(arguments.phases):
                pointer_point("sweep", "full_rate", write, read, phase)
    for period in arguments.walk_periods:
        for write, read in arguments.walk_delays:
            for phase in phases(arguments.walk_phases):
                pointer_point("walk", "full_rate", write, read, phase, period=period)
    for write, read in arguments.burst_delays:
        for phase in phases(arguments.burst_phases):
            pointer_point("bursts", "full_rate", write, read, phase, mode="bursts")
    for mode in READY_MODES:
        for write, read in arguments.backpressure_delays:
            for phase in phases(arguments.backpressure_phases):
                pointer_point("backpressure", "backpressure", write, read, phase, mode=mode)
    return points


def simulate(point, command, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    code, point.seconds = check_final_netlist.run_logged(command, folder, timeout)
    if code is None:
        point.problems.append(f"timed out after {timeout} s")
    elif read_log(point, folder) and code != 0:
        point.problems.append(f"the simulator exited {code}")


def read_log(point, folder):
    """Judges a run's log like the final netlist check, with decimal figures allowed. Returns False
    if the bench stopped on a failure."""
    passes = 0
    armed = False
    closed = False
    unparsed = []
    for line in check_final_netlist.bench_lines(point.problems, folder):
        if match := TEST_LINE.match(line):
            if match.group(1) != "workload":
                point.problems.append(f"the bench ran test {match.group(1)}")
        elif match := FIGURE_LINE.match(line):
            if match.group(1) in point.figures:
                point.problems.append(f"FIGURE {match.group(1)} printed twice")
            value = match.group(2)
            point.figures[match.group(1)] = float(value) if "." in value else int(value)
        elif PASS_LINE.match(line):
            passes += 1
        # What follows is the simulator's own report of the stop.
        elif match := FAIL_LINE.match(line):
            point.problems.append(f"BENCH FAIL {match.group(1)}")
            return False
        elif ARMED_LINE.match(line):
            armed = True
        elif BEAT_LINE.match(line) or RESULTS_LINE.match(line):
            if not armed:
                point.problems.append("a beat logged before the bench saw the fabric out of reset")
                armed = True
            closed = closed or bool(RESULTS_LINE.match(line))
        elif not SUMMARY_LINE.match(line):
            unparsed.append(line)

    if passes != 1:
        point.problems.append(f"BENCH PASS printed {passes} times")
    if unparsed:
        point.problems.append(f"{len(unparsed)} log lines not understood, the first: {unparsed[0][:200]}")
    for name in NEEDED[point.kind]:
        if name not in point.figures:
            point.problems.append(f"no FIGURE {name}")
    if not closed:
        point.problems.append("the monitor gave no closing line")
    return True


# ==========================================================================
# Verdict
# ==========================================================================


def permille(point, side):
    """Beats a 1,000 cycles on one side: the fewest in a window where the bench gives that, else
    the bench's own figure, else the count of the window that stopped the bench."""
    for name in (f"stream_{side}_least_permille", f"stream_{side}_permille"):
        if name in point.figures:
            return point.figures[name]
    for problem in point.problems:
        if (match := BEATS_LINE.search(problem)) and match.group(1)[:len(side)] == side:
            return int(match.group(2)) * 1000 // int(match.group(3))
    return None


def judge(report, points, arguments):
    worst = {}

    def note(key, value, point, lower):
        if value is None:
            return
        if key not in worst or (value < worst[key][0] if lower else value > worst[key][0]):
            worst[key] = (value, point.name)

    for point in points:
        report.figure(point.name, "fail" if point.problems else "pass")
        for problem in point.problems:
            report.require(False, f"{point.name}: {problem}")
        sides = {side: permille(point, side) for side in ("in", "out")}
        latency = point.figures.get("stream_latency_cycles")

        # Every synchronizer delayed alike, the runs of releases 1.0 and 1.1
        if point.kind == "crossing":
            delay = point.plusargs[1].partition("=")[2]
            report.figure(f"{point.name}_in_permille", "none" if sides["in"] is None else sides["in"])
            report.figure(f"{point.name}_latency_cycles", "none" if latency is None else latency)
            for side, value in sides.items():
                if value is not None:
                    report.require(value >= arguments.min_permille,
                                   f"{point.name}: {value} {side}put beats a 1,000 cycles, below "
                                   f"{arguments.min_permille}")
                    note(f"{side}_permille_{delay}", value, point, True)
            if latency is not None:
                report.require(latency <= arguments.latency_limit,
                               f"{point.name}: latency {latency} cycles, above {arguments.latency_limit}")
                note(f"latency_cycles_{delay}", latency, point, False)

        elif point.kind == "full_rate":
            for side, value in sides.items():
                if value is None:
                    report.require(False, f"{point.name}: no {side}put beat count")
                    continue
                report.require(value >= arguments.min_permille,
                               f"{point.name}: {value} {side}put beats a 1,000 cycles, below "
                               f"{arguments.min_permille}")
                note(f"{side}_permille", value, point, True)
            if latency is None:
                report.require(False, f"{point.name}: no latency")
            else:
                report.require(latency <= arguments.latency_limit,
                               f"{point.name}: latency {latency} cycles, above {arguments.latency_limit}")
                note("latency_cycles", latency, point, False)
            note("latency_ns", point.figures.get("stream_latency_ns"), point, False)

        else:
            recovery = point.figures.get("stream_recovery_cycles")
            if recovery is None:
                report.require(False, f"{point.name}: no recovery figure")
            else:
                report.require(recovery <= arguments.recovery_limit,
                               f"{point.name}: back at the full rate {recovery} cycles after m_axis_tready "
                               f"rose, above {arguments.recovery_limit}")
                note("recovery_cycles", recovery, point, False)

    # Summary
    report.figure("runs", len(points))
    report.figure("runs_failed", sum(bool(point.problems) for point in points))
    groups = list(dict.fromkeys(point.group for point in points))
    for group in groups:
        members = [point for point in points if point.group == group]
        report.figure(f"{group}_runs", len(members))
        report.figure(f"{group}_failed", sum(bool(point.problems) for point in members))
    for delay in arguments.delay_ps:
        for key in ("in_permille", "out_permille", "latency_cycles"):
            report.figure(f"worst_{key}_{delay}", worst.get(f"{key}_{delay}", ("none",))[0])
    if any(group != "crossing" for group in groups):
        for key in ("in_permille", "out_permille", "latency_ns", "latency_cycles", "recovery_cycles"):
            value, where = worst.get(key, ("none", "none"))
            report.figure(f"worst_{key}", f"{value:.2f}" if key == "latency_ns" and value != "none" else value)
            report.figure(f"worst_{key}_at", where)

    # Each pair of pointer delays over its phases
    pairs = {}
    for point in points:
        if point.group in ("sweep", "walk"):
            pairs.setdefault(point.name.rpartition("_phase")[0], []).append(point)
    for pair, members in pairs.items():
        low = [value for point in members if (value := permille(point, "in")) is not None]
        slow = [point.figures["stream_latency_ns"] for point in members if "stream_latency_ns" in point.figures]
        report.figure(f"{pair}_failed", sum(bool(point.problems) for point in members))
        report.figure(f"{pair}_least_in_permille", min(low) if low else "none")
        report.figure(f"{pair}_worst_latency_ns", f"{max(slow):.2f}" if slow else "none")


# ==========================================================================
# Main
# ==========================================================================


def main():
    parser = argparse.ArgumentParser(description="Runs the bench's workload on the RTL at many noc_clk phases, "
                                                 "with the synchronizers' inputs delayed as in the layout, and "
                                                 "requires the stream throughput and latency at each.")
    parser.add_argument("--design", required=True, help="design.json, with the RTL and the bench")
    parser.add_argument("--cases", help="the bench's case folder, else the design's first data folder")
    parser.add_argument("--monitor", required=True, help="final_netlist_monitor.sv, the second top")
    parser.add_argument("--stream-monitor", help="stream_monitor.sv, bound into the bench, which gives the latency "
                                                 "at row 0")
    parser.add_argument("--synchronizer", required=True, help="the RTL's synchronizer file")
    parser.add_argument("--model", required=True, help="the bench's synchronizer model that replaces it")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the kit cells that the RTL uses")
    parser.add_argument("--simulator", required=True, help="four-state command with tops fabric_tb and the monitor")
    parser.add_argument("--random-start", required=True, help="options of a random start, with {seed}")
    parser.add_argument("--phases", default="12:800:25", help="noc_clk phases in ps, FIRST:END:STEP")
    parser.add_argument("--delay-ps", type=int, action="append", default=[],
                        help="crossing delay of every synchronizer's input; repeat for several")
    parser.add_argument("--pointer-sweep", metavar="LIMIT:STEP",
                        help="write and read pointer delays swept apart at --phases, each with the other at LIMIT, "
                             "and both at 0")
    parser.add_argument("--walk-periods", type=periods, default=[],
                        help="noc_clk periods in ps a few ps off 800, so that the phase walks")
    parser.add_argument("--walk-delays", type=delay_pairs, default=[],
                        help="pointer delays of the walking-phase runs, as WRITE/READ,WRITE/READ")
    parser.add_argument("--walk-phases", default="12", help="starting phases of the walking-phase runs")
    parser.add_argument("--burst-delays", type=delay_pairs, default=[],
                        help="pointer delays of the runs in bursts after an idle input")
    parser.add_argument("--burst-phases", default="12:800:200")
    parser.add_argument("--backpressure-delays", type=delay_pairs, default=[],
                        help="pointer delays of the runs with m_axis_tready low or random for a stretch")
    parser.add_argument("--backpressure-phases", default="12:800:200")
    parser.add_argument("--recovery-limit", type=int,
                        help="most fabric cycles after m_axis_tready rises until both streams are back at the rate")
    parser.add_argument("--min-permille", type=int, default=995)
    parser.add_argument("--latency-limit", type=int, default=8)
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    def body(report):
        began = time.monotonic()
        folder = pathlib.Path(arguments.work).resolve()
        folder.mkdir(parents=True, exist_ok=True)
        points = plan(arguments)
        if not points:
            raise CannotRun("no runs asked for: give --delay-ps or the pointer delays of a group")
        if arguments.backpressure_delays and arguments.recovery_limit is None:
            raise CannotRun("backpressure runs need --recovery-limit")
        design, bench, _, cases = check_final_netlist.read_bench(arguments.design, arguments.cases, ["workload"])

        # The model takes the synchronizer's place
        replaced = pathlib.Path(arguments.synchronizer).name
        sources = [check_report.need_file(name, "source").resolve() for name in design["files"]]
        kept = [path for path in sources if path.name != replaced]
        if len(kept) != len(sources) - 1:
            raise CannotRun(f"the design lists {replaced} {len(sources) - len(kept)} times, not once")
        model = check_report.need_file(arguments.model, "synchronizer model").resolve()
        monitors = [arguments.monitor, *([arguments.stream_monitor] if arguments.stream_monitor else [])]
        bench_files = [check_report.need_file(name, "bench source").resolve() for name in [*bench["files"], *monitors]]
        masters = {master for path in kept for master in check_final_netlist.KIT_CELL.findall(path.read_text())}
        models = netlist_files.cell_models(arguments.liberty, masters, set(), folder)
        files = folder / "rtl.f"
        files.write_text("".join(f"{path}\n" for path in [models, *kept, model, *bench_files]))

        report.figure("cases", str(cases))
        if arguments.delay_ps:
            report.figure("delays_ps", ",".join(map(str, arguments.delay_ps)))
        report.figure("phases_ps", arguments.phases)
        if arguments.recovery_limit is not None:
            report.figure("recovery_limit_cycles", arguments.recovery_limit)

        # Every run starts from the same random register contents
        start = shlex.split(arguments.random_start.format(seed=1))

        def one(point):
            command = [*shlex.split(arguments.simulator), *start, "-f", str(files), "+test=workload",
                       f"+cases={cases}", *point.plusargs]
            simulate(point, command, folder / point.name, arguments.timeout)

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for future in [pool.submit(one, point) for point in points]:
                future.result()

        # One line a run, for the record
        table = folder / "runs.tsv"
        keys = sorted({key for point in points for key in point.figures})
        rows = ["\t".join(["run", "verdict", "seconds", *keys])]
        rows += ["\t".join([point.name, "fail" if point.problems else "pass", f"{point.seconds:.1f}",
                            *(str(point.figures.get(key, "")) for key in keys)]) for point in points]
        table.write_text("\n".join(rows) + "\n")
        report.figure("table", str(table))

        judge(report, points, arguments)
        report.figure("elapsed_s", round(time.monotonic() - began))

    check_report.run("stream-phase", arguments.out, body)


if __name__ == "__main__":
    main()
