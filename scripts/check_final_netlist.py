# ==========================================================================
# check_final_netlist.py: the bench on both levels' final netlists
# ==========================================================================

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import shutil
import signal
import subprocess
import time
import zlib

import check_report
import netlist_files

KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(?:#\s*\(.*?\)\s*)?[\\\w]", re.M)

# ==========================================================================
# Log lines
# ==========================================================================

TEST_LINE    = re.compile(r"^test (\w+), fabric_clk [\d.]+ ns, noc_clk [\d.]+ ns from [\d.]+ ns, seed \d+$")
FIGURE_LINE  = re.compile(r"^FIGURE (\w+) (-?\d+)$")
SUMMARY_LINE = re.compile(r"^\d+ packets, \d+ status beats, \d+ readback rows, \d+ aborted beats, "
                          r"\d+ data beats, \d+ results$")
CONFIGS_LINE = re.compile(r"^\d+ (random|sweep) configurations, \d+ results$")
PROBE_LINE   = re.compile(r"^release probe: input bit \d+ on result bit \d+, release \d+\.\d+$")
# The fabric_reset run's write of frame 0 after fabric_rst_n cut an open
# data packet: the noc_clk cycles to its status beat follow the crossings,
# and the beat's fields are the function
CUT_WRITE_LINE = re.compile(r"^write after the cut data packet answered in (\d+) noc_clk cycles: "
                            r"(op \d+ code \d+ frame \d+ tag [0-9a-f]{4} valid [0-9a-f]{2} running [01] "
                            r"dropped \d+ crc [0-9a-f]{8} discarded \d+)$")
PASS_LINE    = re.compile(r"^BENCH PASS$")
FAIL_LINE    = re.compile(r"^BENCH FAIL (.*)$")
ARMED_LINE   = re.compile(r"^NETLIST armed [\d.]+$")
BEAT_LINE    = re.compile(r"^NETLIST (in [01]|row|status) ([0-9a-f]{32})$")
RESULTS_LINE = re.compile(r"^NETLIST results (\d+)$")

# The simulator may add notes on its own stream, and nothing else.
NOTE_LINE = re.compile(r"^[\w./-]+(:\d+)?: note: ")

# Figures that the bench prints beside FIGURE cycles, by test. The release
# 1.2 bench renames its latency estimate from the output's timing, since
# its monitor measures the latency at row 0.
BENCH_FIGURES = {
    "workload": ["stream_in_permille", "stream_out_permille", "config_beats",
                 "stream_total_latency_cycles", "stream_latency_cycles|stream_latency_from_output_cycles"],
}


def bench_figure(run, name):
    """The first of the figure's names that the run printed, else None."""
    return next((choice for choice in name.split("|") if choice in run.figures), None)

OP_WRITE = 1
OP_READ  = 2
OP_START = 3


# ==========================================================================
# Runs
# ==========================================================================


class Run:
    """One simulation: the RTL or the netlists, on one bench test, from
    random (seeded) or unknown register contents."""

    def __init__(self, design, test, start, seed=None):
        self.design = design
        self.test = test
        self.start = start
        self.seed = seed
        self.name = f"{design}_{start}{seed if seed is not None else ''}_{test}"
        self.problems = []
        self.lines = []
        self.figures = {}
        self.transcript = []
        self.seconds = 0.0

    # Longest first: netlist runs from random contents, and random_configs
    def cost(self):
        order = ["netlist_random", "netlist_unknown"].index(f"{self.design}_{self.start}") \
            if self.design == "netlist" else 2
        return (order, self.test != "random_configs")


def run_logged(command, folder, timeout):
    """Runs command in folder with its output in stdout.log and stderr.log.
    Returns its exit code, None after a time-out, and the seconds taken."""
    (folder / "command.txt").write_text(shlex.join(command) + "\n")
    began = time.monotonic()
    with open(folder / "stdout.log", "w") as out, open(folder / "stderr.log", "w") as err:
        process = subprocess.Popen(command, cwd=folder, stdout=out, stderr=err, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.monotonic() - began


def simulate(run, simulator, random_start, files, cases, folder, timeout, known=None, plusargs=()):
    folder.mkdir(parents=True, exist_ok=True)
    command = shlex.split(simulator)
    if run.start == "random":
        command += shlex.split(random_start.format(seed=run.seed))
    command += ["-f", str(files), f"+test={run.test}", f"+cases={cases}", *plusargs]
    code, run.seconds = run_logged(command, folder, timeout)
    if code is None:
        run.problems.append(f"timed out after {timeout} s")
    elif read_log(run, folder, known) and code != 0:
        run.problems.append(f"the simulator exited {code}")
    return run


def bench_lines(problems, folder, known=None):
    """The non-empty lines of a run's stdout.log. Each simulator message in its stderr.log but the
    notes and those that match known adds a problem."""
    messages = [line.strip() for line in (folder / "stderr.log").read_text(errors="replace").splitlines()
                if line.strip() and not NOTE_LINE.match(line) and not (known and known.match(line))]
    if messages:
        problems.append(f"{len(messages)} simulator messages, the first: {messages[0][:200]}")
    return [line.rstrip() for line in (folder / "stdout.log").read_text(errors="replace").splitlines()
            if line.strip()]


def read_log(run, folder, known=None):
    """Judges the run's log, and returns False if the bench stopped on a failure. Simulator
    messages that match known are left to the caller."""
    passes = 0
    armed = False
    unparsed = []
    for line in bench_lines(run.problems, folder, known):
        if match := TEST_LINE.match(line):
            if match.group(1) != run.test:
                run.problems.append(f"the bench ran test {match.group(1)}")
            continue
        if match := FIGURE_LINE.match(line):
            if match.group(1) in run.figures:
                run.problems.append(f"FIGURE {match.group(1)} printed twice")
            run.figures[match.group(1)] = int(match.group(2))
            continue
        if SUMMARY_LINE.match(line) or CONFIGS_LINE.match(line) or PROBE_LINE.match(line):
            run.lines.append(line)
            continue
        if match := CUT_WRITE_LINE.match(line):
            if "cut_write_cycles" in run.figures:
                run.problems.append("the write after the cut data packet logged twice")
            run.figures["cut_write_cycles"] = int(match.group(1))
            run.lines.append(f"write after the cut data packet answered: {match.group(2)}")
            continue
        if PASS_LINE.match(line):
            passes += 1
            continue
        # What follows is the simulator's own report of the stop.
        if match := FAIL_LINE.match(line):
            run.problems.append(f"BENCH FAIL {match.group(1)}")
            return False
        if ARMED_LINE.match(line):
            armed = True
            continue
        if BEAT_LINE.match(line) or RESULTS_LINE.match(line):
            if not armed and not run.transcript:
                run.problems.append("a beat logged before the bench saw the fabric out of reset")
            run.transcript.append(line)
            continue
        unparsed.append(line)

    if passes != 1:
        run.problems.append(f"BENCH PASS printed {passes} times")
    if unparsed:
        run.problems.append(f"{len(unparsed)} log lines not understood, the first: {unparsed[0][:200]}")
    for name in ["cycles", *BENCH_FIGURES.get(run.test, [])]:
        if bench_figure(run, name) is None:
            run.problems.append(f"no FIGURE {name.replace('|', ' or ')}")
    if run.test == "fabric_reset" and "cut_write_cycles" not in run.figures:
        run.problems.append("no line of the write after the cut data packet")
    if not any(RESULTS_LINE.match(line) for line in run.transcript):
        run.problems.append("the monitor gave no closing line")
    return True


def compare_with_rtl(run, rtl, ignore=(), label="the RTL's"):
    """Adds a problem where a run that passed logs other figures, lines or beats than the RTL's.
    Figures named in ignore are not compared, and label names the reference in the problems."""
    if rtl.problems or run.problems:
        return
    differing = sorted(name for name in set(run.figures) | set(rtl.figures)
                       if name not in ignore and run.figures.get(name) != rtl.figures.get(name))
    if differing or run.lines != rtl.lines:
        run.problems.append(f"figures {','.join(differing) or 'none'} or summary lines differ from {label}")
    if run.transcript != rtl.transcript:
        index = next((i for i, (a, b) in enumerate(zip(run.transcript, rtl.transcript)) if a != b),
                     min(len(run.transcript), len(rtl.transcript)))
        run.problems.append(f"beat {index} of {len(run.transcript)} logged differs from {label} "
                            f"{len(rtl.transcript)}")


# ==========================================================================
# Configuration and readback
# ==========================================================================


def read_frames(path, tiles):
    rows = []
    for number, line in enumerate(check_report.need_file(path, "frame file").read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if not re.fullmatch(r"[0-9a-fA-F]{32}", text):
            raise check_report.CannotRun(f"{path} line {number} is not a 128-bit row")
        rows.append(int(text, 16))
    if not rows or len(rows) % tiles:
        raise check_report.CannotRun(f"{path} holds {len(rows)} rows, not a whole number of {tiles} frames")
    return rows


def packets_and_responses(transcript):
    """Input packets as (op, frame, beats) and responses as (status, rows)."""
    packets, responses = [], []
    beats, rows = [], []
    for line in transcript:
        words = line.split()
        if words[1] == "in":
            beats.append(int(words[3], 16))
            if words[2] == "1":
                packets.append((beats[0] & 0xF, (beats[0] >> 8) & 0xF, beats))
                beats = []
        elif words[1] == "row":
            rows.append(int(words[2], 16))
        elif words[1] == "status":
            responses.append((int(words[2], 16), rows))
            rows = []
    return packets, responses


def rows_crc(rows):
    words = b"".join(((row >> shift) & (2**64 - 1)).to_bytes(8, "little") for row in rows for shift in (0, 64))
    return zlib.crc32(words)


def judge_readback(report, run, frames, tiles):
    """Figures of the first load of all frames and of every readback that follows it."""
    length = len(frames) // tiles
    packets, responses = packets_and_responses(run.transcript)
    load = tiles + 1
    if len(packets) < load or len(responses) < load:
        report.require(False, f"{run.name}: fewer than {load} configuration packets or status beats")
        return

    # Load of every frame and the start
    written = {}
    beats = 0
    for op, frame, packet in packets[:tiles]:
        beats += len(packet)
        if op != OP_WRITE or len(packet) != length + 2:
            report.require(False, f"{run.name}: packet {len(written)} is op {op} with {len(packet)} beats, "
                                  f"not a write of {length + 2}")
        written[frame] = packet[1:length + 1]
    op, _, packet = packets[tiles]
    beats += len(packet)
    report.require(op == OP_START and len(packet) == 2, f"{run.name}: the load does not end with a start packet")
    report.require(sorted(written) == list(range(tiles)), f"{run.name}: the load writes frames {sorted(written)}")

    codes = [(status >> 4) & 0xF for status, _ in responses[:load]]
    start = responses[load - 1][0]
    valid, running = (start >> 32) & 0xFF, (start >> 40) & 1
    report.require(not any(codes), f"{run.name}: status codes of the load {codes}")
    report.require(valid == 2**tiles - 1 and running == 1,
                   f"{run.name}: after the start, valid {valid:02x} and running {running}")

    # The frames written must be the case file's, and each readback the frame written.
    written_wrong = sum(written[frame][row] != frames[frame * length + row]
                        for frame in written for row in range(len(written[frame])))
    reads, rows, differing, crc_wrong, read = 0, 0, [], 0, set()
    for status, data in responses[load:]:
        op, code, frame = status & 0xF, (status >> 4) & 0xF, (status >> 8) & 0xF
        if op != OP_READ or code != 0:
            continue
        reads += 1
        read.add(frame)
        rows += len(data)
        if len(data) != length or frame not in written:
            report.require(False, f"{run.name}: read of frame {frame} sent {len(data)} rows")
            continue
        for row in range(length):
            if data[row] != written[frame][row]:
                differing.append(f"frame {frame} row {row}: {data[row]:032x}, written {written[frame][row]:032x}")
        crc_wrong += ((status >> 64) & 0xFFFFFFFF) != rows_crc(data)

    report.figure("config_beats", beats)
    report.figure("config_beats_expected", tiles * (length + 2) + 2)
    report.figure("written_rows_differing", written_wrong)
    report.figure("reads", reads)
    report.figure("frames_read", len(read))
    report.figure("readback_rows", rows)
    report.figure("readback_rows_differing", len(differing))
    report.figure("readback_crc_wrong", crc_wrong)
    report.require(beats == tiles * (length + 2) + 2,
                   f"{run.name}: the load took {beats} beats, not {tiles * (length + 2) + 2}")
    report.require(written_wrong == 0, f"{run.name}: {written_wrong} rows written differ from the frame file")
    report.require(read == set(range(tiles)), f"{run.name}: frames {sorted(read)} read back, not all {tiles}")
    for line in differing[:5]:
        report.require(False, f"{run.name}: readback {line}")
    report.require(len(differing) <= 5, f"{run.name}: {len(differing)} readback rows differ in all")
    report.require(crc_wrong == 0, f"{run.name}: {crc_wrong} readback CRCs do not match their rows")


# ==========================================================================
# Check
# ==========================================================================


def read_bench(path, cases, needed):
    """The design, its bench, the bench's tests and its case folder. Every test in needed must exist."""
    design = json.loads(check_report.need_file(path, "design file").read_text())
    bench = design.get("bench", {})
    if not design.get("files") or bench.get("top") != "fabric_tb" or not bench.get("files"):
        raise check_report.CannotRun(f"{path} has no files, or no bench with top fabric_tb")
    tests = []
    for plusarg in bench.get("plusargs", []):
        match = re.fullmatch(r"\+test=(\w+)", plusarg)
        if not match:
            raise check_report.CannotRun(f"bench plusarg {plusarg} is not +test=NAME")
        tests.append(match.group(1))
    for name in needed:
        if name not in tests:
            raise check_report.CannotRun(f"the bench has no test {name}")
    folder = pathlib.Path(cases or (bench.get("data") or ["tests/cases"])[0]).resolve()
    if not folder.is_dir():
        raise check_report.CannotRun(f"no case folder {folder}")
    return design, bench, tests, folder


def main():
    parser = argparse.ArgumentParser(description="Runs the fabric's bench on the top's final netlist with eight "
                                                 "copies of the tile's, from random and unknown register contents, "
                                                 "and compares each run with the same run on the RTL.")
    parser.add_argument("--design", required=True, help="design.json, with the RTL and the bench")
    parser.add_argument("--netlist", required=True, help="the top's final netlist")
    parser.add_argument("--tile-netlist", required=True, help="the tile's final netlist, of the same build")
    parser.add_argument("--monitor", required=True, help="final_netlist_monitor.sv, the second top")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every kit cell used")
    parser.add_argument("--simulator", required=True, help="four-state command that takes a file list and "
                                                           "plusargs, with tops fabric_tb and the monitor")
    parser.add_argument("--random-start", required=True,
                        help="options added for random register contents, with {seed}")
    parser.add_argument("--frames", required=True, help="frames that the configuration tests write")
    parser.add_argument("--cases", help="the bench's case folder, else the design's first data folder")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--seeds", default="1", help="random starts of every test, as 1,2")
    parser.add_argument("--repeat", action="append", default=[], metavar="TEST=SEEDS",
                        help="more random starts of one test")
    parser.add_argument("--leave-out", action="append", default=[], metavar="TEST", help="a bench test not run")
    parser.add_argument("--plusargs", default="", help="more plusargs of every run, such as +period_ns=0.908")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation")
    parser.add_argument("--work", required=True, help="folder for the models, file lists and logs")
    parser.add_argument("--out", required=True, help="figures as key value lines")
    arguments = parser.parse_args()

    def body(report):
        began = time.monotonic()
        folder = pathlib.Path(arguments.work).resolve()
        folder.mkdir(parents=True, exist_ok=True)

        # Design, bench and tests
        design, bench, tests, cases = read_bench(arguments.design, arguments.cases,
                                                 ["config_readback", "workload", *arguments.leave_out])
        for name in ["config_readback", "workload"]:
            if name in arguments.leave_out:
                raise check_report.CannotRun(f"test {name} may not be left out")
        frames = read_frames(arguments.frames, arguments.tiles)
        if not shutil.which(shlex.split(arguments.simulator)[0]):
            raise check_report.CannotRun(f"no simulator {shlex.split(arguments.simulator)[0]} on the path")

        # Netlists
        netlists = [check_report.need_file(path, "netlist").resolve()
                    for path in (arguments.netlist, arguments.tile_netlist)]
        modules = netlist_files.read_netlists(netlists)
        if "fabric" not in modules or "tile" not in modules or modules["fabric"].instances["tile"] != arguments.tiles:
            raise check_report.CannotRun(f"the top netlist does not hold {arguments.tiles} tiles of the tile netlist")
        report.figure("cases", str(cases))
        report.figure("netlist", str(netlists[0]))
        report.figure("tile_netlist", str(netlists[1]))
        report.figure("netlist_cells", sum(netlist_files.flat_cells(modules, "fabric").values()))
        plusargs = shlex.split(arguments.plusargs)
        if any(not plusarg.startswith("+") for plusarg in plusargs):
            raise check_report.CannotRun(f"--plusargs {arguments.plusargs} holds more than plusargs")
        if plusargs:
            report.figure("plusargs", ",".join(plusargs))

        # Cell models and file lists
        sources = [check_report.need_file(name, "source").resolve() for name in design["files"]]
        bench_files = [check_report.need_file(name, "bench source").resolve()
                       for name in [*bench["files"], arguments.monitor]]
        masters = {master for module in modules.values() for master in module.instances if master not in modules}
        masters |= {master for path in sources for master in KIT_CELL.findall(path.read_text())}
        models = netlist_files.cell_models(arguments.liberty, masters, set(), folder)
        packages = [path for path in sources if path.name.endswith("_pkg.sv")]
        lists = {"rtl": [models, *sources, *bench_files],
                 "netlist": [models, *packages, *netlists, *bench_files]}
        for name, files in lists.items():
            (folder / f"{name}.f").write_text("".join(f"{path}\n" for path in files))

        # Runs
        seeds = {test: [int(seed) for seed in arguments.seeds.split(",")] for test in tests}
        for entry in arguments.repeat:
            test, _, more = entry.partition("=")
            if test not in seeds or not re.fullmatch(r"\d+(,\d+)*", more):
                raise check_report.CannotRun(f"--repeat {entry} is not TEST=SEEDS of a bench test")
            seeds[test] += [int(seed) for seed in more.split(",") if int(seed) not in seeds[test]]
        runs, left_out = [], []
        for test in tests:
            planned = [Run("rtl", test, "random", seeds[test][0]), Run("netlist", test, "unknown")]
            planned += [Run("netlist", test, "random", seed) for seed in seeds[test]]
            (left_out if test in arguments.leave_out else runs).extend(planned)

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(simulate, run, arguments.simulator, arguments.random_start,
                                   folder / f"{run.design}.f", cases, folder / run.name, arguments.timeout,
                                   plusargs=plusargs)
                       for run in sorted(runs, key=Run.cost)]
            for future in futures:
                future.result()

        # Every netlist run against the RTL run of its test
        reference = {run.test: run for run in runs if run.design == "rtl"}
        for run in runs:
            if run.design != "rtl":
                compare_with_rtl(run, reference[run.test])

        for run in sorted(runs, key=lambda run: run.name):
            report.figure(run.name, "fail" if run.problems else "pass")
            for problem in run.problems:
                report.require(False, f"{run.name}: {problem}")
        failed = sum(bool(run.problems) for run in runs)
        report.figure("runs", len(runs))
        report.figure("runs_failed", failed)
        report.figure("runs_left_out", len(left_out))
        report.figure("tests_left_out", ",".join(arguments.leave_out) or "none")

        # Load, readback and workload of the first random start
        first = [run for run in runs if run.design == "netlist" and run.start == "random"
                 and run.seed == seeds[run.test][0]]
        for run in first:
            if run.test == "config_readback" and not run.problems:
                judge_readback(report, run, frames, arguments.tiles)
            elif run.test == "config_readback":
                report.figure("readback", "not_judged")
        for run in first:
            if run.test == "workload":
                for name in BENCH_FIGURES["workload"]:
                    chosen = bench_figure(run, name) or name.split("|")[0]
                    report.figure(f"workload_{chosen}", run.figures.get(chosen, "none"))
                    report.figure(f"rtl_workload_{chosen}", reference["workload"].figures.get(chosen, "none"))
        report.figure("slowest_run_s", round(max(run.seconds for run in runs)))
        report.figure("elapsed_s", round(time.monotonic() - began))

    check_report.run("final-netlist", arguments.out, body)


if __name__ == "__main__":
    main()
