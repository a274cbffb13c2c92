# ==========================================================================
# check_latency.py: stream latency from the workload run's log
# ==========================================================================

import argparse
import pathlib
import re

import check_report

FIGURE = re.compile(r"^FIGURE stream_latency_cycles\s+(\S+)\s*$", re.M)
LINE = re.compile(r"^FIGURE stream_latency_cycles\b.*$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Stream latency from the workload run's log, which must pass.")
    parser.add_argument("--log", nargs="+", required=True, help="logs of the workload run, in order of preference")
    parser.add_argument("--limit", type=int, default=8, help="most fabric cycles")
    parser.add_argument("--out", required=True, help="figures as key value lines")
    arguments = parser.parse_args()

    def body(report):
        found = [pathlib.Path(path) for path in arguments.log if pathlib.Path(path).is_file()]
        if not found:
            raise check_report.CannotRun(f"none of these logs exists: {' '.join(arguments.log)}")
        log = found[0]
        text = log.read_text(errors="replace")

        lines = LINE.findall(text)
        if not lines:
            raise check_report.CannotRun(f"{log} prints no FIGURE stream_latency_cycles")
        if len(lines) > 1:
            raise check_report.CannotRun(f"{log} prints FIGURE stream_latency_cycles {len(lines)} times")
        value = FIGURE.match(lines[0])
        if not value or not value.group(1).isdigit():
            raise check_report.CannotRun(f"{log}: unreadable line {lines[0]!r}")
        if not re.search(r"^BENCH PASS\s*$", text, re.M) or re.search(r"BENCH FAIL", text):
            raise check_report.CannotRun(f"{log}: the run did not pass, so its figure does not stand")

        cycles = int(value.group(1))
        report.figure("log", str(log).replace(" ", "_"))
        report.figure("stream_latency_cycles", cycles)
        report.figure("limit_cycles", arguments.limit)
        report.require(cycles <= arguments.limit,
                       f"a stream beat takes {cycles} fabric cycles to row 0, over {arguments.limit}")

    check_report.run("latency", arguments.out, body)


if __name__ == "__main__":
    main()
