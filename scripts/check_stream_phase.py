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

# Plusargs that the script sets itself, by run
OWN_PLUSARGS = {"test", "cases", "noc_phase_ps", "noc_period_ps", "crossing_delay_ps", "write_delay_ps",
                "read_delay_ps", "workload_mode"}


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


def sums(text):
    """Sums of the two pointer delays in ps from FIRST:LAST:STEP, LAST included."""
    match = re.fullmatch(r"(\d+):(\d+):(\d+)", text)
    if not match or int(match.group(3)) == 0 or int(match.group(2)) < int(match.group(1)):
        raise argparse.ArgumentTypeError(f"sums {text} are not FIRST:LAST:STEP")
    first, last, step = (int(value) for value in match.groups())
    return list(range(first, last + 1, step))


def shares(text):
    """The write pointer's share of the sum in percent, as 50,100,0."""
    if not re.fullmatch(r"\d+(,\d+)*", text) or any(int(value) > 100 for value in text.split(",")):
        raise argparse.ArgumentTypeError(f"shares {text} are not a list of percentages")
    return list(dict.fromkeys(int(value) for value in text.split(",")))


def plusarg(text):
    """An extra plusarg of every run, as +period_ns=0.908."""
    match = re.fullmatch(r"\+(\w+)(=\S*)?", text)
    if not match:
        raise argparse.ArgumentTypeError(f"plusarg {text} is not +NAME or +NAME=VALUE")
    if match.group(1) in OWN_PLUSARGS:
        raise argparse.ArgumentTypeError(f"plusarg {text} is one that the script sets for each run")
    return text


# ==========================================================================
# Runs
# ==========================================================================


def pointer_run(group, kind, write, read, phase, period=None, mode=None, prefix=""):
    name = f"{prefix}w{write}_r{read}" + (f"_period{period}" if period else "") + f"_phase{phase}"
    plusargs = [f"+noc_phase_ps={phase}", f"+write_delay_ps={write}", f"+read_delay_ps={read}"]
    if period:
        plusargs.append(f"+noc_period_ps={period}")
    if mode:
        name = f"{mode}_{name}"
        plusargs.append(f"+workload_mode={mode}")
    return Point(group, kind, name, plusargs)


def split(total, share):
    write = total * share // 100
    return write, total - write


def starved(point, least):
    return any((value := permille(point, side)) is not None and value < least for side in ("in", "out"))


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
        points.append(pointer_run(group, kind, write, read, phase, period, mode))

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


def sweep_sums(share, arguments, run_all):
    """One split's sums in turn at --phases, up to the first at which a run fails. Returns its runs,
    the last sum at which every run passed and the first at which one failed, or None."""
    done = []
    last_fed = None
    first_failed = None

    def stage(totals):
        nonlocal last_fed, first_failed
        for total in totals:
            write, read = split(total, share)
            batch = [pointer_run("sum", "full_rate", write, read, phase, prefix=f"sum{total}_")
                     for phase in phases(arguments.phases)]
            run_all(batch)
            done.extend(batch)
            if any(point.problems for point in batch):
                first_failed = total
                return
            last_fed = total

    stage(arguments.sum_sweep)

    # The sums between the last passing one and the first failing one again, in the finer step
    if arguments.sum_refine and first_failed is not None and last_fed is not None:
        coarse = first_failed
        first_failed = None
        stage(range(last_fed + arguments.sum_refine, coarse, arguments.sum_refine))
        if first_failed is None:
            first_failed = coarse
    return done, last_fed, first_failed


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
        if point.group in ("sweep", "walk", "sum"):
            pairs.setdefault(point.name.rpartition("_phase")[0], []).append(point)
    for pair, members in pairs.items():
        low = [value for point in members if (value := permille(point, "in")) is not None]
        slow = [point.figures["stream_latency_ns"] for point in members if "stream_latency_ns" in point.figures]
        report.figure(f"{pair}_failed", sum(bool(point.problems) for point in members))
        report.figure(f"{pair}_least_in_permille", min(low) if low else "none")
        report.figure(f"{pair}_worst_latency_ns", f"{max(slow):.2f}" if slow else "none")


def judge_sums(report, sweeps, arguments):
    """Where each split of the sum first starved a stream. Its starved runs are failures of the check."""
    for share, (done, last_fed, first_failed) in sweeps.items():
        key = f"sum_w{share}"
        failed = [point for point in done if point.problems and point.name.startswith(f"sum{first_failed}_")]
        hungry = [point for point in failed if starved(point, arguments.min_permille)]
        report.figure(f"{key}_runs", len(done))
        report.figure(f"{key}_last_fed_ps", "none" if last_fed is None else last_fed)
        report.figure(f"{key}_first_failed_ps", "none" if first_failed is None else first_failed)
        report.figure(f"{key}_first_starved_ps", first_failed if hungry else "none")
        if hungry:
            least = min(hungry, key=lambda point: min(value for side in ("in", "out")
                                                      if (value := permille(point, side)) is not None))
            report.figure(f"{key}_first_starved_at", least.name)
            report.figure(f"{key}_first_starved_in_permille", permille(least, "in"))
            report.figure(f"{key}_first_starved_out_permille", permille(least, "out"))
            report.figure(f"{key}_first_starved_runs", f"{len(hungry)}/{len(arguments.phases_list)}")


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
    parser.add_argument("--sum-sweep", type=sums, metavar="FIRST:LAST:STEP",
                        help="sums of the write and read pointer delays, each run at --phases in turn up to "
                             "the first at which a run fails")
    parser.add_argument("--sum-shares", type=shares, default=[50, 100, 0],
                        help="the write pointer's share of the sum in percent, one sweep each")
    parser.add_argument("--sum-refine", type=int, metavar="STEP",
                        help="finer step between the last passing and the first failing sum")
    parser.add_argument("--plusarg", type=plusarg, action="append", default=[],
                        help="plusarg of every run, such as +period_ns=0.908; repeat for several")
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
        arguments.phases_list = phases(arguments.phases)
        if not points and not arguments.sum_sweep:
            raise CannotRun("no runs asked for: give --delay-ps, --sum-sweep or the pointer delays of a group")
        if arguments.sum_refine is not None and arguments.sum_refine <= 0:
            raise CannotRun(f"--sum-refine {arguments.sum_refine} is not a step in ps")
        if arguments.sum_sweep:
            for total in range(arguments.sum_sweep[0], arguments.sum_sweep[-1] + 1):
                if len({split(total, share) for share in arguments.sum_shares}) < len(arguments.sum_shares):
                    raise CannotRun(f"two shares split the sum of {total} ps alike, so their runs would share "
                                    "a folder")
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
        if arguments.plusarg:
            report.figure("plusargs", ",".join(arguments.plusarg))
        if arguments.sum_sweep:
            report.figure("sums_ps", f"{arguments.sum_sweep[0]}:{arguments.sum_sweep[-1]}")
            report.figure("sum_shares_pct", ",".join(map(str, arguments.sum_shares)))

        # Every run starts from the same random register contents
        start = shlex.split(arguments.random_start.format(seed=1))

        def one(point):
            command = [*shlex.split(arguments.simulator), *start, "-f", str(files), "+test=workload",
                       f"+cases={cases}", *point.plusargs, *arguments.plusarg]
            simulate(point, command, folder / point.name, arguments.timeout)

        # The sum sweeps go on beside the other runs, each split in its own thread, and share the pool
        sweeps = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:

            def run_all(batch):
                for future in [pool.submit(one, point) for point in batch]:
                    future.result()

            fixed = [pool.submit(one, point) for point in points]
            if arguments.sum_sweep:
                with concurrent.futures.ThreadPoolExecutor(max_workers=len(arguments.sum_shares)) as drivers:
                    started = {share: drivers.submit(sweep_sums, share, arguments, run_all)
                               for share in arguments.sum_shares}
                    sweeps = {share: future.result() for share, future in started.items()}
            for future in fixed:
                future.result()
        points += [point for done, _, _ in sweeps.values() for point in done]

        # One line a run, for the record
        table = folder / "runs.tsv"
        keys = sorted({key for point in points for key in point.figures})
        rows = ["\t".join(["run", "verdict", "seconds", *keys])]
        rows += ["\t".join([point.name, "fail" if point.problems else "pass", f"{point.seconds:.1f}",
                            *(str(point.figures.get(key, "")) for key in keys)]) for point in points]
        table.write_text("\n".join(rows) + "\n")
        report.figure("table", str(table))

        judge(report, points, arguments)
        judge_sums(report, sweeps, arguments)
        report.figure("elapsed_s", round(time.monotonic() - began))

    check_report.run("stream-phase", arguments.out, body)


if __name__ == "__main__":
    main()
