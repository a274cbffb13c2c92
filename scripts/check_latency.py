# ==========================================================================
# check_latency.py: stream latency from the workload run's log
# ==========================================================================

import argparse
import math
import pathlib
import re

import check_report

PERIOD = re.compile(r"^test workload, fabric_clk ([\d.]+) ns,", re.M)


def figure(text, log, name, pattern):
    """The one value of FIGURE name in the log, which must match pattern."""
    lines = re.findall(rf"^FIGURE {re.escape(name)}\b.*$", text, re.M)
    if not lines:
        raise check_report.CannotRun(f"{log} prints no FIGURE {name}")
    if len(lines) > 1:
        raise check_report.CannotRun(f"{log} prints FIGURE {name} {len(lines)} times")
    value = re.fullmatch(rf"FIGURE {re.escape(name)}\s+({pattern})\s*", lines[0])
    if not value:
        raise check_report.CannotRun(f"{log}: unreadable line {lines[0]!r}")
    return value.group(1)


def main():
    parser = argparse.ArgumentParser(description="Stream latency from the workload run's log, which must pass.")
    parser.add_argument("--log", nargs="+", required=True, help="logs of the workload run, in order of preference")
    parser.add_argument("--limit", type=int, default=8, help="most fabric cycles")
    parser.add_argument("--figure", default="stream_latency_cycles", help="the latency in whole fabric cycles")
    parser.add_argument("--ns-figure", help="the same latency in ns, which the cycles must round up")
    parser.add_argument("--period", type=float, help="fabric_clk period in ns that every log must give")
    parser.add_argument("--every-log", action="store_true",
                        help="read every log given, not the first that exists, and judge the worst")
    parser.add_argument("--out", required=True, help="figures as key value lines")
    arguments = parser.parse_args()

    def measure(log):
        """Latency in cycles and, where the bench gives it, in ns, of a passing run."""
        text = log.read_text(errors="replace")
        cycles = int(figure(text, log, arguments.figure, r"\d+"))
        if not re.search(r"^BENCH PASS\s*$", text, re.M) or re.search(r"BENCH FAIL", text):
            raise check_report.CannotRun(f"{log}: the run did not pass, so its figure does not stand")
        latency = None
        period = PERIOD.search(text)
        if arguments.period is not None and (not period or abs(float(period.group(1)) - arguments.period) > 5e-4):
            raise check_report.CannotRun(f"{log} runs the workload at fabric_clk "
                                         f"{period.group(1) + ' ns' if period else 'of no given period'}, "
                                         f"not {arguments.period:g} ns")

        # A bench that measures the time itself gives it in ns too
        if arguments.ns_figure:
            latency = float(figure(text, log, arguments.ns_figure, r"\d+(?:\.\d+)?"))
            if not period or float(period.group(1)) <= 0:
                raise check_report.CannotRun(f"{log} gives no fabric_clk period for the workload")
            rounded = math.ceil(latency / float(period.group(1)) - 0.001)
            if rounded != cycles:
                raise check_report.CannotRun(f"{log}: {arguments.ns_figure} {latency} ns makes {rounded} "
                                             f"cycles, but {arguments.figure} is {cycles}")
        return cycles, latency

    def body(report):
        found = [pathlib.Path(path) for path in arguments.log if pathlib.Path(path).is_file()]
        if not found:
            raise check_report.CannotRun(f"none of these logs exists: {' '.join(arguments.log)}")
        logs = found if arguments.every_log else found[:1]
        measured = [(*measure(log), log) for log in logs]
        cycles, latency, log = max(measured, key=lambda entry: (entry[0], entry[1] or 0.0))

        report.figure("logs_read", len(logs))
        report.figure("log", str(log).replace(" ", "_"))
        report.figure("figure", arguments.figure)
        report.figure("stream_latency_cycles", cycles)
        if latency is not None:
            report.figure("stream_latency_ns", f"{latency:.2f}")
        report.figure("limit_cycles", arguments.limit)
        if arguments.period is not None:
            report.figure("fabric_clk_ns", f"{arguments.period:g}")
        report.require(cycles <= arguments.limit,
                       f"a stream beat takes {cycles} fabric cycles to row 0, over {arguments.limit}")

    check_report.run("latency", arguments.out, body)


if __name__ == "__main__":
    main()
