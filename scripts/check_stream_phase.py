# ==========================================================================
# check_stream_phase.py: stream throughput across clock phases and delays
# ==========================================================================

import argparse
import concurrent.futures
import pathlib
import re
import time

import check_final_netlist
import check_report
import netlist_files
from check_final_netlist import Run
from check_report import CannotRun

BEATS_LINE = re.compile(r"(input|output): (\d+) beats in window \d+ of (\d+) fabric_clk cycles")


def phases(text):
    """Phases in ps from FIRST:END:STEP, END excluded."""
    match = re.fullmatch(r"(\d+):(\d+):(\d+)", text)
    if not match or int(match.group(3)) == 0:
        raise CannotRun(f"--phases {text} is not FIRST:END:STEP")
    return list(range(int(match.group(1)), int(match.group(2)), int(match.group(3))))


def main():
    parser = argparse.ArgumentParser(description="Runs the bench's workload on the RTL at many noc_clk phases, "
                                                 "with the synchronizers' inputs delayed as in the layout, and "
                                                 "requires the stream throughput and latency at each.")
    parser.add_argument("--design", required=True, help="design.json, with the RTL and the bench")
    parser.add_argument("--cases", help="the bench's case folder, else the design's first data folder")
    parser.add_argument("--monitor", required=True, help="final_netlist_monitor.sv, the second top")
    parser.add_argument("--synchronizer", required=True, help="the RTL's synchronizer file")
    parser.add_argument("--model", required=True, help="the bench's synchronizer model that replaces it")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the kit cells that the RTL uses")
    parser.add_argument("--simulator", required=True, help="four-state command with tops fabric_tb and the monitor")
    parser.add_argument("--random-start", required=True, help="options of a random start, with {seed}")
    parser.add_argument("--phases", default="12:800:25", help="noc_clk phases in ps, FIRST:END:STEP")
    parser.add_argument("--delay-ps", type=int, action="append", required=True,
                        help="crossing delay of the synchronizers' inputs; repeat for several")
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
        design, bench, _, cases = check_final_netlist.read_bench(arguments.design, arguments.cases, ["workload"])

        # The model takes the synchronizer's place
        replaced = pathlib.Path(arguments.synchronizer).name
        sources = [check_report.need_file(name, "source").resolve() for name in design["files"]]
        kept = [path for path in sources if path.name != replaced]
        if len(kept) != len(sources) - 1:
            raise CannotRun(f"the design lists {replaced} {len(sources) - len(kept)} times, not once")
        model = check_report.need_file(arguments.model, "synchronizer model").resolve()
        bench_files = [check_report.need_file(name, "bench source").resolve()
                       for name in [*bench["files"], arguments.monitor]]
        masters = {master for path in kept for master in check_final_netlist.KIT_CELL.findall(path.read_text())}
        models = netlist_files.cell_models(arguments.liberty, masters, set(), folder)
        files = folder / "rtl.f"
        files.write_text("".join(f"{path}\n" for path in [models, *kept, model, *bench_files]))

        points = [(delay, phase) for delay in arguments.delay_ps for phase in phases(arguments.phases)]
        report.figure("cases", str(cases))
        report.figure("delays_ps", ",".join(map(str, arguments.delay_ps)))
        report.figure("phases_ps", arguments.phases)

        def one(point):
            delay, phase = point
            run = Run("rtl", "workload", "random", 1)
            simulator = f"{arguments.simulator} +noc_phase_ps={phase} +crossing_delay_ps={delay}"
            check_final_netlist.simulate(run, simulator, arguments.random_start, files, cases,
                                         folder / f"delay{delay}_phase{phase}", arguments.timeout)
            return point, run

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            results = list(pool.map(one, points))

        # A throughput miss stops the bench, whose line then gives the count.
        worst = {}
        for (delay, phase), run in results:
            name = f"delay{delay}_phase{phase}"
            permille = {side: run.figures.get(f"stream_{side}_permille") for side in ("in", "out")}
            for problem in run.problems:
                if match := BEATS_LINE.search(problem):
                    side = "in" if match.group(1) == "input" else "out"
                    permille[side] = int(match.group(2)) * 1000 // int(match.group(3))
            latency = run.figures.get("stream_latency_cycles")
            report.figure(name, "fail" if run.problems else "pass")
            report.figure(f"{name}_in_permille", "none" if permille["in"] is None else permille["in"])
            report.figure(f"{name}_latency_cycles", "none" if latency is None else latency)
            for problem in run.problems:
                report.require(False, f"{name}: {problem}")
            for side, value in permille.items():
                if value is not None:
                    report.require(value >= arguments.min_permille,
                                   f"{name}: {value} {side}put beats a 1,000 cycles, below {arguments.min_permille}")
                    worst[f"{side}_permille_{delay}"] = min(worst.get(f"{side}_permille_{delay}", value), value)
            if latency is not None:
                report.require(latency <= arguments.latency_limit,
                               f"{name}: latency {latency} cycles, above {arguments.latency_limit}")
                worst[f"latency_cycles_{delay}"] = max(worst.get(f"latency_cycles_{delay}", latency), latency)

        report.figure("runs", len(results))
        report.figure("runs_failed", sum(bool(run.problems) for _, run in results))
        for delay in arguments.delay_ps:
            for key in ("in_permille", "out_permille", "latency_cycles"):
                report.figure(f"worst_{key}_{delay}", worst.get(f"{key}_{delay}", "none"))
        report.figure("elapsed_s", round(time.monotonic() - began))

    check_report.run("stream-phase", arguments.out, body)


if __name__ == "__main__":
    main()
