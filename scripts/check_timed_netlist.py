# ==========================================================================
# check_timed_netlist.py: the bench on both final netlists with SDF delays
# ==========================================================================

import argparse
import concurrent.futures
import copy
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
# measures the latency at row 0. Nor are the noc_clk cycles that the
# fabric_reset run's write after a cut data packet waits for its answer,
# which follow the crossings too; its status fields are compared.
TIMING_FIGURES = ("cycles", "stream_latency_from_output_cycles", "cut_write_cycles")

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


def corner_sdf(arguments, corner, liberty, block_spef, top_spef, threads, stages, folder, crossings=None):
    """Writes the corner's SDF of both levels flat, without the first stages' checks. With crossings, the
    flat names of the first stages, the same session writes their crossing figures."""
    raw = folder / f"{corner}_full.sdf"
    began = time.monotonic()
    settings = {"FLAT_SDF": str(raw)}
    if crossings:
        settings.update({"FLAT_CROSSINGS": str(folder / f"{corner}_crossings.txt"),
                         "FLAT_FIRST_STAGES": " ".join(crossings),
                         "FLAT_CROSSING_CLOCKS": f"{FABRIC_CLOCK} {NOC_CLOCK}",
                         "FLAT_DELAYS": CORNERS[corner]})
    session = flat_session.start(arguments, "flat_sdf.tcl", f"{corner}_sdf", liberty, block_spef, top_spef,
                                 arguments.sdc, threads, settings)
    figures = flat_session.finish(session)
    figures["sdf_s"] = round(time.monotonic() - began)
    figures.update(strip_first_stages(raw, folder / f"{corner}.sdf", stages, arguments.top, arguments.block,
                                      CORNERS[corner]))
    raw.unlink()
    return figures


# ==========================================================================
# Crossing reference
# ==========================================================================

# The reference runs the RTL with the layout's crossing times: the two
# clocks set apart by the difference of their trees' mean arrivals, and
# each synchronizer bit delayed by the rest (tb/sync_cell_timed.sv). The
# bench drives both reset ports a fixed time after its own noc_clk edge, so
# a reset port launches from that edge. SCOPE is the fabric's instance in
# the bench, as the model's %m names it.
FABRIC_CLOCK = "fabric_clk"
NOC_CLOCK    = "noc_clk"
SCOPE        = "fabric_tb.dut"

PHASE_DEFAULT = re.compile(r'^\s*"(\w+)":\s*begin\s+phase_ps\s*=\s*(\d+);', re.M)
MOVE_BIT      = re.compile(r"^(\S+)\[(\d+)\]:(-?\d+(?:\.\d+)?)$")
OWN_PLUSARGS  = ("noc_phase_ps", "noc_period_ps", "sync_table", "sync_margins", "fabric_clk_delay_ps")

# Candidates tried by --move-closest before it gives up
MOVE_TRIES = 60


def bench_phases(bench_files):
    """Each test's default noc_clk phase in ps, from the bench's settings."""
    phases = {}
    for path in bench_files:
        phases.update({test: int(phase) for test, phase in PHASE_DEFAULT.findall(path.read_text())})
    if not phases:
        raise CannotRun("the bench gives no test's noc_clk phase")
    return phases


def read_crossings(path):
    """The crossing figures that the SDF session wrote: {'delays', 'clocks': {name: (registers, mean)},
    'stages': [{...}]}."""
    found = {"delays": None, "clocks": {}, "stages": []}
    for number, line in enumerate(check_report.need_file(path, "crossing table").read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[:2] == ["#", "delays"]:
            found["delays"] = words[2]
        elif len(words) == 4 and words[0] == "clock":
            found["clocks"][words[1]] = (int(words[2]), float(words[3]))
        elif len(words) == 9 and words[0] == "stage" and words[4] in ("register", "port"):
            found["stages"].append({"name": words[1], "capture_clock": words[2], "capture": float(words[3]),
                                    "kind": words[4], "launch": words[5], "launch_clock": words[6],
                                    "rise": float(words[7]), "fall": float(words[8])})
        else:
            raise CannotRun(f"{path} line {number} is not understood: {line[:120]}")
    if found["delays"] not in ("min", "max") or set(found["clocks"]) != {FABRIC_CLOCK, NOC_CLOCK}:
        raise CannotRun(f"{path} gives no delay side or not the clocks {FABRIC_CLOCK} and {NOC_CLOCK}")
    return found


def crossing_times(crossings, scope, register):
    """The noc_clk shift in whole ps and one row a synchronizer bit, (RTL path, bit, rise ps, fall ps,
    netlist name). Each bit's time is its launch less its clock's mean arrival, less its capture less its
    clock's mean arrival. The shift's rounding is given back to the bits that noc_clk launches or takes."""
    means = {clock: mean for clock, (_, mean) in crossings["clocks"].items()}
    exact = means[NOC_CLOCK] - means[FABRIC_CLOCK]
    shift = round(exact)
    rest = exact - shift
    name = re.compile(rf"^(.+)\.{re.escape(register)}(?:\[(\d+)\])?(?:\$.*)?$")

    rows, seen = [], set()
    for stage in crossings["stages"]:
        match = name.match(stage["name"])
        if not match or "/" in stage["name"]:
            raise CannotRun(f"first stage {stage['name']} has no RTL path in the top")
        key = (f"{scope}.{match.group(1)}", int(match.group(2) or 0))
        if key in seen:
            raise CannotRun(f"two first stages are bit {key[1]} of {key[0]}")
        seen.add(key)

        launch_clock = NOC_CLOCK if stage["kind"] == "port" else stage["launch_clock"]
        if launch_clock not in means or stage["capture_clock"] not in means:
            raise CannotRun(f"first stage {stage['name']} crosses from {launch_clock} to {stage['capture_clock']}")
        capture = stage["capture"] - means[stage["capture_clock"]]
        launch = -means[launch_clock] + (rest if launch_clock == NOC_CLOCK else 0.0)
        capture += rest if stage["capture_clock"] == NOC_CLOCK else 0.0
        rows.append((*key, stage["rise"] + launch - capture, stage["fall"] + launch - capture, stage["name"]))
    return shift, sorted(rows)


def write_table(path, rows):
    lines = ["# path bit rise_ps fall_ps"]
    lines += [f"{rtl_path} {bit} {rise:.3f} {fall:.3f}" for rtl_path, bit, rise, fall, *_ in rows]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def moved(rows, key, shift):
    """The rows with one bit's times moved by shift ps, else CannotRun."""
    if key not in {(row[0], row[1]) for row in rows}:
        raise CannotRun(f"no synchronizer bit {key[0]}[{key[1]}] in the crossing table")
    return [(row[0], row[1], row[2] + shift, row[3] + shift, *row[4:]) if (row[0], row[1]) == key else row
            for row in rows]


def read_margins(folder, armed_ns):
    """Every bit's least margins from its run's model, after the bench armed: (margin ps, path, bit, move ps,
    ns), where move is the shift that takes the change across the sample next to it."""
    margins = []
    for path in sorted(pathlib.Path(folder).glob("*.tsv")):
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) != 6:
                raise CannotRun(f"{path}: unreadable margin line {line!r}")
            before, before_at, after, after_at = (float(word) for word in words[2:])
            if before >= 0 and before_at >= armed_ns:
                margins.append((before, words[0], int(words[1]), before + 1.0, before_at))
            if after >= 0 and after_at >= armed_ns:
                margins.append((after, words[0], int(words[1]), -(after + 1.0), after_at))
    return sorted(margins)


def armed_ns(run_folder):
    """Time at which the monitor armed, in ns, else None."""
    match = ARMED_LINE.search((run_folder / "stdout.log").read_text(errors="replace"))
    return float(match.group(1)) if match else None


def matches(run, reference, label):
    """The problems of comparing run with reference, without touching run, or None where either run failed."""
    if run.problems or reference.problems:
        return None
    probe = copy.copy(run)
    probe.problems = []
    check_final_netlist.compare_with_rtl(probe, reference, TIMING_FIGURES, label)
    return probe.problems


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
                                                 "and compares each run with the same run on the RTL, or on the RTL "
                                                 "with the layout's crossing times.")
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
    parser.add_argument("--crossing-reference", metavar="MODEL",
                        help="synchronizer model that reads per-bit crossing times; each netlist run is then judged "
                             "against the RTL with that model, the corner's times and the clocks set apart as in "
                             "the layout")
    parser.add_argument("--move-bit", metavar="PATH[BIT]:PS",
                        help="moves one synchronizer bit's reference time by PS at every corner")
    parser.add_argument("--move-closest", action="store_true",
                        help="moves the bit whose input changes closest to a sample, at each corner, across that "
                             "sample, so that a reference beat changes")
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
        crossing = arguments.crossing_reference is not None
        if (arguments.move_bit or arguments.move_closest) and not crossing:
            raise CannotRun("--move-bit and --move-closest move a bit of the crossing reference, which is not asked for")
        if arguments.move_bit and arguments.move_closest:
            raise CannotRun("give --move-bit or --move-closest, not both")
        move = MOVE_BIT.match(arguments.move_bit or "")
        if arguments.move_bit and not move:
            raise CannotRun(f"--move-bit {arguments.move_bit} is not PATH[BIT]:PS")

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

        # The crossing reference's RTL, with the model in the synchronizer's place
        crossing_names = None
        if crossing:
            plusargs = shlex.split(arguments.plusargs)
            own = [plusarg for plusarg in plusargs if plusarg.lstrip("+").partition("=")[0] in OWN_PLUSARGS]
            if own:
                raise CannotRun(f"--plusargs sets {' '.join(own)}, which the crossing reference sets itself")
            phases = bench_phases(bench_files)
            if set(tests) - set(phases):
                raise CannotRun(f"the bench gives no noc_clk phase of {' '.join(sorted(set(tests) - set(phases)))}")
            module = arguments.synchronizer.partition(".")[0]
            definition = re.compile(rf"^\s*module\s+{re.escape(module)}\b", re.M)
            defining = [path for path in sources if definition.search(path.read_text())]
            if len(defining) != 1:
                raise CannotRun(f"{len(defining)} sources define {module}, not one")
            model = check_report.need_file(arguments.crossing_reference, "synchronizer model").resolve()
            kept = [path for path in sources if path != defining[0]]
            (folder / "rtl_crossing.f").write_text("".join(f"{path}\n" for path in [models, *kept, model,
                                                                                      *bench_files]))
            if stages[arguments.block]:
                raise CannotRun(f"{arguments.block} holds first stages, which have no RTL path in the top")
            crossing_names = sorted(stages[arguments.top])
            report.figure("crossing_model", str(model))

        # SDF of each corner
        liberty = {"slow": arguments.slow_liberty, "fast": arguments.fast_liberty}
        spef = {"slow": (arguments.slow_block_spef, arguments.slow_top_spef),
                "fast": (arguments.fast_block_spef, arguments.fast_top_spef)}
        threads = max(1, arguments.threads // len(corners))
        with concurrent.futures.ThreadPoolExecutor(len(corners)) as pool:
            sdf = dict(zip(corners, pool.map(
                lambda corner: corner_sdf(arguments, corner, liberty[corner], *spef[corner], threads, stages,
                                          folder, crossing_names), corners)))
        for corner, figures in sdf.items():
            for key in ("unannotated_drivers", "sdf_s", "cells", "first_stage_cells",
                        "first_stage_checks_removed", "empty_values"):
                report.figure(f"{corner}_{key}", figures[key])
            unannotated = flat_session.number(figures, "unannotated_drivers", f"the {corner} SDF session")
            report.require(unannotated == 0, f"{corner} corner: {unannotated:.0f} drivers lack parasitics")
            if figures["first_stage_cells"] != expected_stages:
                raise CannotRun(f"the {corner} SDF holds {figures['first_stage_cells']} first-stage cells, "
                                f"the netlists {expected_stages}")

        # Crossing times of each corner
        shifts, rows, tables = {}, {}, {}
        for corner in corners if crossing else []:
            found = read_crossings(folder / f"{corner}_crossings.txt")
            if found["delays"] != CORNERS[corner] or len(found["stages"]) != expected_stages:
                raise CannotRun(f"the {corner} crossing table gives {len(found['stages'])} first stages of "
                                f"{found['delays']} delays, not {expected_stages} of {CORNERS[corner]}")
            register = arguments.synchronizer.partition(".")[2]
            shifts[corner], rows[corner] = crossing_times(found, SCOPE, register)
            if move:
                rows[corner] = moved(rows[corner], (move.group(1), int(move.group(2))), float(move.group(3)))
            tables[corner] = folder / f"{corner}_sync_table.tsv"
            write_table(tables[corner], rows[corner])
            times = [time for row in rows[corner] for time in row[2:4]]
            for clock, (registers, mean) in found["clocks"].items():
                report.figure(f"{corner}_{clock}_registers", registers)
                report.figure(f"{corner}_{clock}_mean_ps", f"{mean:.1f}")
            report.figure(f"{corner}_noc_phase_shift_ps", shifts[corner])
            report.figure(f"{corner}_fabric_clk_delay_ps", max(0, -shifts[corner]))
            report.figure(f"{corner}_crossing_bits", len(rows[corner]))
            report.figure(f"{corner}_crossing_min_ps", f"{min(times):.1f}")
            report.figure(f"{corner}_crossing_max_ps", f"{max(times):.1f}")
            report.figure(f"{corner}_crossing_negative_bits", sum(min(row[2:4]) < 0 for row in rows[corner]))
            report.figure(f"{corner}_crossing_table", str(tables[corner]))
        if move:
            report.figure("moved_bit", f"{move.group(1)}[{move.group(2)}]")
            report.figure("moved_by_ps", move.group(3))

        # Runs, the netlist's from unknown register contents
        runs = []
        for test in tests:
            for corner in corners:
                if (corner, test) not in left_out:
                    runs.append(Run(corner, test, "unknown"))
                    runs[-1].kind = "timed"
            runs.append(Run("rtl", test, "random", 1))
            runs[-1].kind = "rtl"

        # The reference sets noc_clk later by the shift, or fabric_clk later
        # where the shift is negative, since a negative phase would have to
        # be wrapped into the period and start the bench's test a noc_clk
        # cycle late. The bench of a reference run must then arm where the
        # netlist run's did, moved by the phase alone.
        def reference_run(corner, test, suffix, table):
            run = Run(f"{corner}_crossing{suffix}", test, "random", 1)
            run.kind = "reference"
            run.plusargs = [f"+sync_table={table}"]
            if shifts[corner] < 0:
                run.phase = phases[test]
                run.plusargs.append(f"+fabric_clk_delay_ps={-shifts[corner]}")
            else:
                run.phase = phases[test] + shifts[corner]
                run.plusargs.append(f"+noc_phase_ps={run.phase}")
            return run

        references = {}
        for corner in corners if crossing else []:
            for test in tests:
                if (corner, test) not in left_out:
                    references[corner, test] = reference_run(corner, test, "", tables[corner])
        runs += references.values()

        def one(run):
            run_folder = folder / run.name
            run_folder.mkdir(parents=True, exist_ok=True)
            for stale in ("usage.txt", "violations.tsv"):
                (run_folder / stale).unlink(missing_ok=True)
            measure = shlex.join([stopwatch, "-f", "%e %M", "-o", str(run_folder / "usage.txt")])
            plusargs = []
            if run.kind == "rtl":
                command, files = arguments.rtl_simulator, folder / "rtl.f"
            elif run.kind == "reference":
                command, files = arguments.rtl_simulator, folder / "rtl_crossing.f"
                shutil.rmtree(run_folder / "margins", ignore_errors=True)
                (run_folder / "margins").mkdir()
                plusargs = [*run.plusargs, f"+sync_margins={run_folder / 'margins'}"]
            else:
                run.delays = CORNERS[run.design]
                command = arguments.simulator.format(delays=run.delays, sdf=folder / f"{run.design}.sdf",
                                                     violations=run_folder / "violations.tsv")
                files = folder / "netlist.f"
            check_final_netlist.simulate(run, f"{measure} {command} {arguments.plusargs}", arguments.random_start,
                                         files, cases, run_folder, arguments.timeout, messages.OWN_LINE, plusargs)
            if run.kind == "timed":
                judge_timing(run, run_folder, sdf[run.design], messages)
            run.memory_mb = usage(run_folder)
            return run

        # The RTL runs go first, and their times order the netlist runs.
        reference = {run.test: run for run in runs if run.kind == "rtl"}
        timed = [run for run in runs if run.kind == "timed"]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            list(pool.map(one, [run for run in runs if run.kind != "timed"]))

        # A bit moved across a sample, so that one reference beat changes.
        # Most single steps of a pointer a cycle apart change no beat, so
        # the tests whose reference logs other beats than the zero-delay RTL
        # come first, since their beats follow the crossings. Within them
        # each bit's change closest to a sample after the bench armed is
        # tried, in each direction, until a reference logs other beats.
        for corner in corners if arguments.move_closest else []:
            closest = {}
            for (place, test), run in references.items():
                armed = armed_ns(folder / run.name)
                if place != corner or run.problems or armed is None:
                    continue
                follows = bool(matches(reference[test], run, "the reference"))
                for margin, rtl_path, bit, step, at in read_margins(folder / run.name / "margins", armed):
                    key = (rtl_path, bit, step > 0, test)
                    if key not in closest:
                        closest[key] = (not follows, margin, rtl_path, bit, step, at, test)
            candidates = sorted(closest.values())[:MOVE_TRIES]

            def attempt(numbered):
                tries, (_, margin, rtl_path, bit, step, at, test) = numbered
                table = folder / f"{corner}_sync_table_try{tries}.tsv"
                write_table(table, moved(rows[corner], (rtl_path, bit), step))
                trial = reference_run(corner, test, f"_try{tries}", table)
                one(trial)
                if not trial.problems and matches(trial, references[corner, test], "the reference"):
                    return margin, rtl_path, bit, step, at, test, tries, table
                return None

            chosen = None
            numbered = list(enumerate(candidates, 1))
            with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                for first in range(0, len(numbered), arguments.jobs):
                    chosen = next((found for found in pool.map(attempt, numbered[first:first + arguments.jobs])
                                   if found), None)
                    if chosen:
                        break
            if not chosen:
                raise CannotRun(f"none of the {len(candidates)} closest bits at the {corner} corner changes a "
                                "reference beat when moved across its sample")
            margin, rtl_path, bit, step, at, test, tries, table = chosen
            for key, value in (("bit", f"{rtl_path}[{bit}]"), ("by_ps", f"{step:.1f}"), ("margin_ps", margin),
                               ("test", test), ("at_ns", at), ("tries", tries), ("table", table)):
                report.figure(f"{corner}_moved_{key}", value)
            side = "before the sample that took it" if step > 0 else "after the sample before it"
            print(f"{corner}: {rtl_path}[{bit}] moved by {step:.1f} ps in every reference run; in {test} its input "
                  f"changed {margin:g} ps {side}, at {at} ns")
            moved_runs = []
            for test in tests:
                if (corner, test) not in left_out:
                    references[corner, test] = reference_run(corner, test, "_moved", table)
                    moved_runs.append(references[corner, test])
            with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
                list(pool.map(one, moved_runs))
            runs += moved_runs

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            list(pool.map(one, sorted(timed, key=lambda run: -reference[run.test].seconds)))

        # Every netlist run against the RTL run of its test, and against the
        # crossing reference where there is one, which then gives the verdict
        for run in timed:
            run.matches_rtl = matches(run, reference[run.test], "the RTL's")
            if not crossing:
                check_final_netlist.compare_with_rtl(run, reference[run.test], TIMING_FIGURES)
                continue
            crossing_run = references[run.design, run.test]
            run.matches_crossing = matches(run, crossing_run, "the crossing reference's")
            for problem in run.matches_rtl or []:
                print(f"{run.name}: {problem}; the crossing reference judges the run")
            check_final_netlist.compare_with_rtl(run, crossing_run, TIMING_FIGURES, "the crossing reference's")

            # The reference's bench must arm where the netlist run's did,
            # moved by the phase alone. Where the two runs differ, the
            # reference's closest changes are given, since a rounding or the
            # order of events at one instant may have taken one the other way.
            armed, armed_reference = armed_ns(folder / run.name), armed_ns(folder / crossing_run.name)
            if armed is None or armed_reference is None:
                continue
            offset = round((armed_reference - armed) * 1000) - (crossing_run.phase - phases[run.test])
            report.figure(f"{crossing_run.name}_start_offset_ps", offset)
            if offset:
                crossing_run.problems.append(f"the bench armed {offset} ps off the netlist run's")
            closest = read_margins(folder / crossing_run.name / "margins", armed_reference)
            report.figure(f"{crossing_run.name}_least_margin_ps", closest[0][0] if closest else "none")
            for margin, rtl_path, bit, _, at in closest[:3] if run.matches_crossing else []:
                print(f"{run.name}: the reference's {rtl_path}[{bit}] changed {margin:g} ps from a sample at {at} ns")

        for run in runs:
            report.figure(run.name, "fail" if run.problems else "pass")
            report.figure(f"{run.name}_s", round(run.seconds))
            report.figure(f"{run.name}_mb", run.memory_mb)
            for name in TIMING_FIGURES:
                report.figure(f"{run.name}_{name}", run.figures.get(name, "none"))
            if run.kind == "reference":
                report.figure(f"{run.name}_noc_phase_ps", run.phase)
            for problem in run.problems:
                report.require(False, f"{run.name}: {problem}")
        counted = [run.violations for run in timed if run.violations is not None]
        report.figure("runs", len(runs))
        report.figure("runs_failed", sum(bool(run.problems) for run in runs))
        report.figure("timed_runs", len(timed))
        report.figure("runs_matching_rtl", sum(run.matches_rtl == [] for run in timed))
        if crossing:
            report.figure("runs_matching_crossing_reference", sum(run.matches_crossing == [] for run in timed))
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
