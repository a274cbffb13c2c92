# ==========================================================================
# flat_session.py: one timer session on both levels linked flat
# ==========================================================================

import os
import pathlib
import shlex
import subprocess

from check_report import CannotRun, need_file

SCRIPTS = pathlib.Path(__file__).resolve().parent


def add_level_arguments(parser):
    """The netlists and parasitics of both levels, and the timer."""
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script of OpenSTA commands")
    parser.add_argument("--top", default="fabric")
    parser.add_argument("--block", default="tile", help="the hardened block's module")
    parser.add_argument("--block-netlist", required=True, help="the block's final netlist")
    parser.add_argument("--top-netlist", required=True, help="the top's final netlist")
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    parser.add_argument("--work", required=True, help="folder for the logs and reports")
    parser.add_argument("--out", required=True, help="figures as key value lines")


def start(arguments, script, name, liberty, block_spef, top_spef, sdc, threads, extra=None):
    """Starts a session of script; returns (process, figures path, log path)."""
    folder = pathlib.Path(arguments.work)
    folder.mkdir(parents=True, exist_ok=True)
    for path in [*liberty, arguments.block_netlist, arguments.top_netlist, block_spef, top_spef, sdc]:
        need_file(path, "input")

    figures = folder / f"{name}.txt"
    reports = folder / f"{name}.rpt"
    log = folder / f"{name}.log"
    for path in (figures, reports, log):
        path.unlink(missing_ok=True)

    # SCAN_EN_FREE is the layout flow's, and sign-off holds scan_en by mode.
    environment = {key: value for key, value in os.environ.items() if key != "SCAN_EN_FREE"}
    environment.update({
        "FLAT_LIBERTY":    " ".join(str(pathlib.Path(path).resolve()) for path in liberty),
        "FLAT_NETLISTS":   f"{pathlib.Path(arguments.block_netlist).resolve()} "
                           f"{pathlib.Path(arguments.top_netlist).resolve()}",
        "FLAT_TOP":        arguments.top,
        "FLAT_TOP_SPEF":   str(pathlib.Path(top_spef).resolve()),
        "FLAT_BLOCK":      arguments.block,
        "FLAT_BLOCK_SPEF": str(pathlib.Path(block_spef).resolve()),
        "FLAT_SDC":        str(pathlib.Path(sdc).resolve()),
        "FLAT_THREADS":    str(threads),
        "FLAT_FIGURES":    str(figures.resolve()),
        "FLAT_REPORTS":    str(reports.resolve()),
        **(extra or {}),
    })
    command = [*shlex.split(arguments.timer), str(SCRIPTS / script)]
    handle = open(log, "w")
    process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    handle.close()
    return process, figures, log


def finish(session, minutes=60):
    """Waits for a session and returns its figures as {key: text}."""
    process, figures, log = session
    try:
        code = process.wait(timeout=minutes * 60)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise CannotRun(f"the session of {log} took over {minutes} minutes")
    text = log.read_text(errors="replace")
    if code or "FLAT DONE" not in text:
        tail = " | ".join(line for line in text.splitlines()[-3:])
        raise CannotRun(f"the session of {log} failed (exit {code}): {tail[-300:]}")

    found = {}
    for line in need_file(figures, "figures").read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise CannotRun(f"{figures}: unreadable line {line!r}")
        found[words[0]] = words[1]
    return found


def number(figures, key, where):
    """A figure as a float, else CannotRun."""
    if key not in figures:
        raise CannotRun(f"{where} gives no {key}")
    try:
        return float(figures[key])
    except ValueError:
        raise CannotRun(f"{where} gives {key} as {figures[key]!r}")
