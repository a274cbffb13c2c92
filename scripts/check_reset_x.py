# ==========================================================================
# check_reset_x.py: no unknown control output after reset
# ==========================================================================

import argparse
import json
import pathlib
import re
import shlex
import subprocess

import check_report
import netlist_files

KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(?:#\s*\(.*?\)\s*)?[\\\w]", re.M)
SUMMARY = re.compile(r"^RESETX checked (\d+) unknown (\d+) releases (\d+)\s*$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Runs the fabric's bench four-state with reset_x_monitor.sv, "
                                                 "which counts unknown control outputs after reset.")
    parser.add_argument("--design", required=True, help="design.json, whose files and bench are simulated")
    parser.add_argument("--netlist", nargs="+", help="gate netlists and cell models in place of the RTL")
    parser.add_argument("--monitor", required=True, help="reset_x_monitor.sv")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the kit cells used")
    parser.add_argument("--plusargs", default="+test=config_readback", help="the bench run")
    parser.add_argument("--cases", help="the bench's case folder, else the design's first data folder")
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command that takes a file list and two tops")
    parser.add_argument("--min-checked", type=int, default=1000, help="fewest edges to check")
    parser.add_argument("--work", required=True, help="folder for the file list and log")
    parser.add_argument("--out", required=True, help="figures as key value lines")
    parser.add_argument("--prefix", default="", help="for every key, and add to --out")
    arguments = parser.parse_args()

    def body(report):
        design_path = check_report.need_file(arguments.design, "design file")
        design = json.loads(design_path.read_text())
        bench = design.get("bench", {})
        if not design.get("files") or not bench.get("files") or bench.get("top") != "fabric_tb":
            raise check_report.CannotRun(f"{design_path} has no files, or no bench with top fabric_tb")

        cases = pathlib.Path(arguments.cases or (bench.get("data") or ["tests/cases"])[0]).resolve()
        if not cases.is_dir():
            raise check_report.CannotRun(f"no case folder {cases}")

        # The package stays ahead of the netlist, which the bench imports from.
        sources = design["files"]
        if arguments.netlist:
            sources = [name for name in sources if name.endswith("_pkg.sv")] + arguments.netlist
        files = [pathlib.Path(name) for name in [*sources, *bench["files"], arguments.monitor]]
        for path in files:
            check_report.need_file(path, "source")

        folder = pathlib.Path(arguments.work)
        folder.mkdir(parents=True, exist_ok=True)
        masters = {master for path in files for master in KIT_CELL.findall(path.read_text())}
        files.insert(0, netlist_files.cell_models(arguments.liberty, masters, set(), folder))
        (folder / "files.f").write_text("".join(f"{path.resolve()}\n" for path in files))
        command = [*shlex.split(arguments.simulator), "-f", str(folder / "files.f"),
                   *shlex.split(arguments.plusargs), f"+cases={cases}"]
        log = folder / "simulation.log"
        with open(log, "w") as handle:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        text = log.read_text(errors="replace")

        summary = SUMMARY.findall(text)
        if len(summary) != 1:
            raise check_report.CannotRun(f"the monitor gave no summary (exit {done.returncode}); see {log}")
        checked, unknown, releases = (int(value) for value in summary[0])
        passed = re.search(r"^BENCH PASS\s*$", text, re.M) is not None and "BENCH FAIL" not in text

        report.figure("run", arguments.plusargs.replace(" ", ","))
        report.figure("cases", cases)
        report.figure("edges_checked", checked)
        report.figure("edges_unknown", unknown)
        report.figure("reset_releases", releases)
        report.figure("bench", "pass" if passed else "fail")
        report.require(unknown == 0, f"a control output is unknown at {unknown} of {checked} noc_clk edges "
                                     f"after reset; see {log}")
        report.require(checked >= arguments.min_checked,
                       f"only {checked} edges were checked, fewer than {arguments.min_checked}")
        report.require(passed and done.returncode == 0,
                       f"the bench did not pass (exit {done.returncode}); see {log}")

    check_report.run("reset-x", arguments.out, body, arguments.prefix)


if __name__ == "__main__":
    main()
