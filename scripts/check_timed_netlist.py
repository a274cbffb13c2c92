# ==========================================================================
# check_timed_netlist.py: the bench on both final netlists with SDF delays
# ==========================================================================

import argparse
import concurrent.futures
import importlib.util
import pathlib
import re
import shlex
import shutil
import time

import check_final_netlist
import check_report
import flat_session
import netlist_files
from check_final_netlist import Run
from check_report import CannotRun

# The SDF value that each corner's runs take
CORNERS = {"slow": "max", "fast": "min"}

# The length of a test in fabric cycles follows every crossing between the
# clocks, and each crossing takes longer in the netlist, by the clock trees'
# insertion and the launching register's delay. It is not compared. Nor is
# the release 1.2 bench's latency estimate from the output's timing, which
# gains a cycle once the output crossing is delayed; the stream check
# measures the latency at row 0.
TIMING_FIGURES = ("cycles", "stream_latency_from_output_cycles")

ARMED_LINE = re.compile(r"^NETLIST armed ([\d.]+)$", re.M)

# ==========================================================================
# Cell models
# ==========================================================================

KIT_MODEL     = re.compile(r"^`celldefine\s*\n(module\s+(\w+)\b.*?^endmodule\b[^\n]*)\n`endcelldefine", re.M | re.S)
KIT_PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.M | re.S)
KIT_MASTER    = re.compile(r"(\w+_ASAP7_75t)_(R|L|SL)")


def kit_models(kit, masters, physical, folder):
    """Writes folder/kit_cells.v with the kit's timed model of every master, and returns it with
    the number of empty modules. The kit has RVT models alone, so an LVT or SLVT master gets a
    renamed copy of its RVT model. A master with no model whose instances connect nothing gets an
    empty module."""
    files = sorted(pathlib.Path(kit).glob("*_RVT_*.v"))
    if not files:
        raise CannotRun(f"no RVT cell models in {kit}")
    models, primitives = {}, {}
    for path in files:
        text = path.read_text(errors="replace")
        for match in KIT_MODEL.finditer(text):
            models[match.group(2)] = match.group(1)
        for match in KIT_PRIMITIVE.finditer(text):
            if primitives.setdefault(match.group(1), match.group(0)) != match.group(0):
                raise CannotRun(f"the kit's files define primitive {match.group(1)} in two ways")

    # The kit's models count in 10 ps steps, which would round the SDF's delays.
    kept = ["`timescale 1ns/1ps\n\n", *(f"{text}\n\n" for text in primitives.values())]
    empty, missing = 0, []
    for master in sorted(masters):
        match = KIT_MASTER.fullmatch(master)
        model = models.get(f"{match.group(1)}_R") if match else None
        if model:
            model = re.sub(r"^module\s+\w+", f"module {master}", model, count=1)
            kept.append(f"`celldefine\n{model}\n`endcelldefine\n\n")
        elif master in physical:
            kept.append(f"module {master};\nendmodule\n\n")
            empty += 1
        else:
            missing.append(master)
    if missing:
        raise CannotRun(f"{len(missing)} cells have no kit model, the first: {' '.join(missing[:5])}")

    path = pathlib.Path(folder) / "kit_cells.v"
    path.write_text("".join(kept))
    return path, empty


# ==========================================================================
# Synchronizer first stages
# ==========================================================================

# The first stage samples its D input across a clock domain or from a reset
# port, at any time, so its setup and hold checks are taken out of the SDF.
FIRST_STAGE_PIN = "D"


def first_stages(sources, modules, synchronizer):
    """{module: names of first-stage registers}, found by the synchronizer's instance names in the RTL."""
    module, _, register = synchronizer.partition(".")
    if not module or not register:
        raise CannotRun(f"--synchronizer {synchronizer} is not MODULE.REGISTER")
    instantiation = re.compile(rf"^\s*{re.escape(module)}\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.M)
    instances = {name for path in sources for name in instantiation.findall(path.read_text())}
    if not instances:
        raise CannotRun(f"the RTL has no instance of {module}")

    name = re.compile(rf"(?:^|\.)({'|'.join(sorted(map(re.escape, instances)))})\.{re.escape(register)}"
                      rf"(?:\[\d+\])?(?:\$|$)")
    found = {level: {instance for instance in item.names if name.search(instance)}
             for level, item in modules.items()}
    seen = {name.search(instance).group(1) for names in found.values() for instance in names}
    if instances - seen:
        raise CannotRun(f"no register {register} of {module} {' '.join(sorted(instances - seen))} in the netlists")
    return found


# ==========================================================================
# SDF
# ==========================================================================

SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\s*\)\s*$")
SDF_CHECK    = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|SKEW|NOCHANGE)\s")
SDF_EVENT    = re.compile(r"\((?:posedge|negedge)\s+([^()\s]+)\)")
SDF_VALUE    = re.compile(r"\((-?[\d.]*)(?::(-?[\d.]*):(-?[\d.]*))?\)")
SDF_DIVIDER  = re.compile(r"(?<!\\)/")


def strip_first_stages(raw, out, stages, top, block, delays):
    """Copies raw to out without the checks on the first stages' data pin, and counts the cells, the
    first-stage cells, the checks taken out and the values whose chosen part is empty."""
    counts = {"cells": 0, "first_stage_cells": 0, "first_stage_checks_removed": 0, "empty_values": 0}
    removed = []
    cell = None

    def close(cell):
        if cell and not cell[1]:
            raise CannotRun(f"{raw}: no check on {FIRST_STAGE_PIN} of first stage {cell[0]}")

    with open(raw) as source, open(out, "w") as target:
        for line in source:
            if line.strip() == "(CELL":
                close(cell)
                counts["cells"] += 1
                cell = None
            elif match := SDF_INSTANCE.match(line):
                path = SDF_DIVIDER.split(match.group(1))
                leaf = re.sub(r"\\(.)", r"\1", path[-1])
                if leaf in stages.get({1: top, 2: block}.get(len(path)), ()):
                    cell = [match.group(1), 0]
                    counts["first_stage_cells"] += 1
            elif cell and SDF_CHECK.match(line):
                if line.count("(") != line.count(")"):
                    raise CannotRun(f"{raw}: a check of {cell[0]} spans lines")
                events = SDF_EVENT.findall(line)
                if events and events[0] == FIRST_STAGE_PIN:
                    cell[1] += 1
                    counts["first_stage_checks_removed"] += 1
                    removed.append(f"{cell[0]} {line.strip()}")
                    continue

            # A triple gives min and max, a single value both.
            if "()" in line or "::)" in line or "(::" in line:
                for value in SDF_VALUE.finditer(line):
                    chosen = value.group(1) if value.group(2) is None or delays == "min" else value.group(3)
                    counts["empty_values"] += chosen == ""
            target.write(line)
    close(cell)
    pathlib.Path(out).with_suffix(".removed").write_text("".join(f"{line}\n" for line in removed))
    return counts


def corner_sdf(arguments, corner, liberty, block_spef, top_spef, threads, stages, folder):
    """Writes the corner's SDF of both levels flat, without the first stages' checks."""
    raw = folder / f"{corner}_full.sdf"
    began = time.monotonic()
    session = flat_session.start(arguments, "flat_sdf.tcl", f"{corner}_sdf", liberty, block_spef, top_spef,
                                 arguments.sdc, threads, {"FLAT_SDF": str(raw)})
    figures = flat_session.finish(session)
    figures["sdf_s"] = round(time.monotonic() - began)
    figures.update(strip_first_stages(raw, folder / f"{corner}.sdf", stages, arguments.top, arguments.block,
                                      CORNERS[corner]))
    raw.unlink()
    return figures


# ==========================================================================
# Simulator messages
# ==========================================================================

# The simulator's own summaries of the annotation and the timing checks, and
# its violation report, are read by a module that make names (--messages).
# Every cell, path, wire and check of the SDF must have been applied, with
# nothing clamped, skipped or unreadable. The inputs delayed for negative
# limits, the checks loosened by sharing such an input and the limit pairs
# set to zero are recorded.
def load_messages(path):
    """Imports the module that reads the simulator's summaries."""
    location = check_report.need_file(path, "message reader")
    spec = importlib.util.spec_from_file_location("simulator_messages", location)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    for name in ("OWN_LINE", "read_summaries", "read_report"):
        if not hasattr(module, name):
            raise CannotRun(f"{path} defines no {name}")
    return module


def judge_timing(run, folder, sdf_counts, messages):
    """Judges the annotation and timing-check summaries of a netlist run, and its violation report."""
    run.sdf, run.violations, run.startup_violations = {}, None, 0
    counts, timing, problems = messages.read_summaries((folder / "stderr.log").read_text(errors="replace"))
    run.problems += problems
    if counts is None or timing is None:
        return

    run.sdf = counts
    if counts["delays"] != run.delays:
        run.problems.append(f"the SDF was read for {counts['delays']} delays, not {run.delays}")
    if counts["cells"] != sdf_counts["cells"]:
        run.problems.append(f"SDF: {counts['cells']} cells read of {sdf_counts['cells']} written")
    if counts["empty_values"] != sdf_counts["empty_values"]:
        run.problems.append(f"SDF: {counts['empty_values']} empty values read, {sdf_counts['empty_values']} written")

    if not timing["notifiers"]:
        run.problems.append("timing checks do not drive their notifiers")
    run.violations = timing["violations"]
    report = folder / "violations.tsv"
    if not report.is_file():
        run.problems.append("no timing-check report")
        return
    rows = messages.read_report(report)
    if rows is None or len(rows) != run.violations:
        run.problems.append(f"{'no readable' if rows is None else len(rows)} timing-check violations reported, "
                            f"{run.violations} counted")
        return

    # Every register starts unknown, and so does every net until the first
    # values have passed through the clock trees. Violations before the
    # bench sees the fabric out of its first reset are counted apart, since
    # a violation only makes its register unknown.
    armed = ARMED_LINE.search((folder / "stdout.log").read_text(errors="replace"))
    start = float(armed.group(1)) * 1000 if armed else 0
    late = [row for row in rows if int(row["t"]) >= start]
    run.violations = len(late)
    run.startup_violations = len(rows) - len(late)
    if late:
        first = late[0]
        when = "after the first reset" if armed else "in a run that never left its first reset"
        run.problems.append(f"{len(late)} timing-check violations {when}, the first: "
                            f"{first['check']} of {first['instance']} at {first['t']} ps, "
                            f"short by {first['short_by']} ps")


def usage(folder):
    """Peak resident memory of a run in MB, as the time command wrote it."""
    path = folder / "usage.txt"
    words = path.read_text().split()[-2:] if path.is_file() else []
    if len(words) != 2 or not all(re.fullmatch(r"[\d.]+", word) for word in words):
        return "none"
    return round(int(words[1]) / 1024)


# ==========================================================================
# Check
# ==========================================================================


def main():
    parser = argparse.ArgumentParser(description="Runs the fabric's bench on the top's final netlist with eight "
                                                 "copies of the tile's, with the kit's timed cell models and the "
                                                 "SDF of both levels at the slow (max) and the fast (min) corner, "
                                                 "and compares each run with the same run on the RTL.")
    flat_session.add_level_arguments(parser)
    parser.add_argument("--slow-liberty", nargs="+", required=True)
    parser.add_argument("--fast-liberty", nargs="+", required=True)
    parser.add_argument("--slow-block-spef", required=True)
    parser.add_argument("--fast-block-spef", required=True)
    parser.add_argument("--slow-top-spef", required=True)
    parser.add_argument("--fast-top-spef", required=True)
    parser.add_argument("--sdc", required=True, help="the top's function-mode constraints")
    parser.add_argument("--design", required=True, help="design.json, with the RTL and the bench")
    parser.add_argument("--cases", help="the bench's case folder, else the design's first data folder")
    parser.add_argument("--monitor", required=True, help="final_netlist_monitor.sv, the second top")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's RVT Verilog cell models")
    parser.add_argument("--synchronizer", required=True, metavar="MODULE.REGISTER",
                        help="the synchronizer's first stage, whose data checks are taken out")
    parser.add_argument("--simulator", required=True,
                        help="four-state command with tops fabric_tb and the monitor, and {delays}, {sdf} "
                             "and {violations} in its SDF and timing-check options")
    parser.add_argument("--messages", required=True, help="Python module that reads the simulator's summaries")
    parser.add_argument("--rtl-simulator", required=True, help="the same command without SDF, for the RTL")
    parser.add_argument("--random-start", required=True, help="options of the RTL run's random start, with {seed}")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--tests", help="bench tests, as a,b; default all")
    parser.add_argument("--leave-out", action="append", default=[], metavar="CORNER:TEST",
                        help="a bench test not run at one corner")
    parser.add_argument("--plusargs", default="", help="more plusargs of every run, such as +period_ns=0.8")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a simulation")
    arguments = parser.parse_args()

    def body(report):
        began = time.monotonic()
        folder = pathlib.Path(arguments.work).resolve()
        folder.mkdir(parents=True, exist_ok=True)
        corners = arguments.corners.split(",")
        if not corners or set(corners) - set(CORNERS):
            raise CannotRun(f"--corners {arguments.corners} names no corner or one other than {' '.join(CORNERS)}")
        messages = load_messages(arguments.messages)
        stopwatch = shutil.which("time") or "/usr/bin/time"
        for command in (arguments.simulator, arguments.rtl_simulator, stopwatch):
            if not shutil.which(shlex.split(command)[0]):
                raise CannotRun(f"no program {shlex.split(command)[0]} on the path")

        # Design, bench and tests
        wanted = arguments.tests.split(",") if arguments.tests else []
        design, bench, bench_tests, cases = check_final_netlist.read_bench(arguments.design, arguments.cases, wanted)
        tests = wanted or bench_tests
        sources = [check_report.need_file(name, "source").resolve() for name in design["files"]]
        bench_files = [check_report.need_file(name, "bench source").resolve()
                       for name in [*bench["files"], arguments.monitor]]
        report.figure("cases", str(cases))
        report.figure("tests", ",".join(tests))
        report.figure("plusargs", arguments.plusargs.replace(" ", ",") or "none")
        left_out = set()
        for entry in arguments.leave_out:
            corner, _, test = entry.partition(":")
            if corner not in CORNERS or test not in bench_tests:
                raise CannotRun(f"--leave-out {entry} is not CORNER:TEST of a corner and a bench test")
            left_out.add((corner, test))
        report.figure("left_out", ",".join(sorted(arguments.leave_out)) or "none")

        # Netlists and synchronizers
        netlists = [check_report.need_file(path, "netlist").resolve()
                    for path in (arguments.top_netlist, arguments.block_netlist)]
        modules = netlist_files.read_netlists(netlists)
        if arguments.top not in modules or arguments.block not in modules:
            raise CannotRun(f"the netlists hold no {arguments.top} or {arguments.block}")
        blocks = modules[arguments.top].instances[arguments.block]
        stages = first_stages(sources, modules, arguments.synchronizer)
        expected_stages = len(stages[arguments.top]) + blocks * len(stages[arguments.block])
        report.figure("netlist", str(netlists[0]))
        report.figure("block_netlist", str(netlists[1]))
        report.figure("blocks", blocks)
        report.figure("netlist_cells", sum(netlist_files.flat_cells(modules, arguments.top).values()))
        report.figure("first_stage_registers", expected_stages)

        # Cell models and file lists
        masters = {master for item in modules.values() for master in item.instances if master not in modules}
        masters |= {master for path in sources for master in check_final_netlist.KIT_CELL.findall(path.read_text())}
        physical = {master for item in modules.values() for master in item.physical}
        models, empty = kit_models(arguments.kit_models, masters, physical, folder)
        report.figure("cell_models", len(masters))
        report.figure("empty_cell_models", empty)
        packages = [path for path in sources if path.name.endswith("_pkg.sv")]
        (folder / "rtl.f").write_text("".join(f"{path}\n" for path in [models, *sources, *bench_files]))
        (folder / "netlist.f").write_text("".join(f"{path}\n" for path in [models, *packages, *netlists,
                                                                             *bench_files]))

        # SDF of each corner
        liberty = {"slow": arguments.slow_liberty, "fast": arguments.fast_liberty}
        spef = {"slow": (arguments.slow_block_spef, arguments.slow_top_spef),
                "fast": (arguments.fast_block_spef, arguments.fast_top_spef)}
        threads = max(1, arguments.threads // len(corners))
        with concurrent.futures.ThreadPoolExecutor(len(corners)) as pool:
            sdf = dict(zip(corners, pool.map(
                lambda corner: corner_sdf(arguments, corner, liberty[corner], *spef[corner], threads, stages,
                                          folder), corners)))
        for corner, figures in sdf.items():
            for key in ("unannotated_drivers", "sdf_s", "cells", "first_stage_cells",
                        "first_stage_checks_removed", "empty_values"):
                report.figure(f"{corner}_{key}", figures[key])
            unannotated = flat_session.number(figures, "unannotated_drivers", f"the {corner} SDF session")
            report.require(unannotated == 0, f"{corner} corner: {unannotated:.0f} drivers lack parasitics")
            if figures["first_stage_cells"] != expected_stages:
                raise CannotRun(f"the {corner} SDF holds {figures['first_stage_cells']} first-stage cells, "
                                f"the netlists {expected_stages}")

        # Runs, the netlist's from unknown register contents
        runs = []
        for test in tests:
            runs += [Run(corner, test, "unknown") for corner in corners if (corner, test) not in left_out]
            runs.append(Run("rtl", test, "random", 1))

        def one(run):
            run_folder = folder / run.name
            run_folder.mkdir(parents=True, exist_ok=True)
            for stale in ("usage.txt", "violations.tsv"):
                (run_folder / stale).unlink(missing_ok=True)
            measure = shlex.join([stopwatch, "-f", "%e %M", "-o", str(run_folder / "usage.txt")])
            if run.design == "rtl":
                command, files = arguments.rtl_simulator, folder / "rtl.f"
            else:
                run.delays = CORNERS[run.design]
                command = arguments.simulator.format(delays=run.delays, sdf=folder / f"{run.design}.sdf",
                                                     violations=run_folder / "violations.tsv")
                files = folder / "netlist.f"
            check_final_netlist.simulate(run, f"{measure} {command} {arguments.plusargs}", arguments.random_start,
                                         files, cases, run_folder, arguments.timeout, messages.OWN_LINE)
            if run.design != "rtl":
                judge_timing(run, run_folder, sdf[run.design], messages)
            run.memory_mb = usage(run_folder)
            return run

        # The RTL runs go first, and their times order the netlist runs.
        reference = {run.test: run for run in runs if run.design == "rtl"}
        timed = [run for run in runs if run.design != "rtl"]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            list(pool.map(one, reference.values()))
            list(pool.map(one, sorted(timed, key=lambda run: -reference[run.test].seconds)))

        # Every netlist run against the RTL run of its test
        for run in timed:
            check_final_netlist.compare_with_rtl(run, reference[run.test], TIMING_FIGURES)

        for run in runs:
            report.figure(run.name, "fail" if run.problems else "pass")
            report.figure(f"{run.name}_s", round(run.seconds))
            report.figure(f"{run.name}_mb", run.memory_mb)
            for name in TIMING_FIGURES:
                report.figure(f"{run.name}_{name}", run.figures.get(name, "none"))
            for problem in run.problems:
                report.require(False, f"{run.name}: {problem}")
        counted = [run.violations for run in timed if run.violations is not None]
        report.figure("runs", len(runs))
        report.figure("runs_failed", sum(bool(run.problems) for run in runs))
        report.figure("timing_violations", sum(counted) if len(counted) == len(timed) else "unknown")
        report.figure("startup_violations", sum(run.startup_violations for run in timed))

        # Negative limits shift the inputs of a cell, and checks that share
        # a shifted input may end up looser than their own limits.
        for corner in corners:
            first = next((run.sdf for run in timed if run.design == corner and run.sdf), {})
            for key in ("checks", "shifted_nets", "check_offsets", "looser_checks", "infeasible_checks"):
                report.figure(f"{corner}_sdf_{key}", first.get(key, "none"))
        report.figure("slowest_run_s", round(max(run.seconds for run in runs)))
        report.figure("largest_run_mb", max((run.memory_mb for run in runs if run.memory_mb != "none"),
                                            default="none"))
        report.figure("elapsed_s", round(time.monotonic() - began))

    check_report.run("timed-netlist", arguments.out, body)


if __name__ == "__main__":
    main()
