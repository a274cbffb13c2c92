# ==========================================================================
# timed_messages.py: poppy's SDF and timing-check summaries
# ==========================================================================

import re

# poppy writes both summaries on its error stream, beside its notes. The
# check fails a run on any other line that starts like them.
OWN_LINE = re.compile(r"^\[(sdf|tchk)\]")

SDF_LINE = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<delays>Min|Max), scope (?P<scope>\S+)\): "
    r"cells (?P<cells_matched>\d+)/(?P<cells>\d+) matched \((?P<cells_not_found>\d+) not found, "
    r"(?P<celltype_mismatches>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopaths>\d+) \((?P<iopaths_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, (?P<wires_unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty_values>\d+); negative delays clamped (?P<clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<parse_errors>\d+)"
    r"(?:; NTC \(31\.9\) (?P<shifted_nets>\d+) delayed nets shifted on (?P<shifted_cells>\d+) instances "
    r"\(max (?P<shift_max_ticks>\d+) ticks\), (?P<check_offsets>\d+) check offsets \((?P<looser_checks>\d+) "
    r"looser than their own limit from sharing\), (?P<infeasible_checks>\d+) infeasible)?$")

TCHK_LINE = re.compile(r"^\[tchk\] timing checks \(notifier x-injection (?P<notifiers>ON|OFF), unit 1ps\): "
                       r"(?P<violations>\d+) violation\(s\) on (?P<instances>\d+) instance\(s\)$")

# Columns of the -tchk_report file, after one title row
REPORT_COLUMNS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]

# Counts that must equal each other, and counts that must be zero
ALL_APPLIED = [("cells_matched", "cells"), ("iopaths_applied", "iopaths"), ("wires_applied", "wires"),
               ("checks_applied", "checks")]
NONE = ["cells_not_found", "celltype_mismatches", "wires_unresolved", "clamped", "skipped", "parse_errors"]


def read_summaries(text):
    """Reads a run's error stream. Returns (annotation, timing checks, problems): the counts of the
    one SDF summary as {name: int} with 'delays' as min or max, and the timing-check summary as
    {'notifiers': bool, 'violations': int}, or None for either where the problems say why."""
    lines = [line.strip() for line in text.splitlines() if OWN_LINE.match(line)]
    annotation = [match for line in lines if (match := SDF_LINE.match(line))]
    checks = [match for line in lines if (match := TCHK_LINE.match(line))]
    unknown = [line for line in lines if not SDF_LINE.match(line) and not TCHK_LINE.match(line)]
    problems = []
    if unknown:
        problems.append(f"{len(unknown)} unknown annotation or timing messages, the first: {unknown[0][:200]}")
    if len(annotation) != 1 or len(checks) != 1:
        problems.append(f"{len(annotation)} annotation and {len(checks)} timing-check summaries, not one each")
        return None, None, problems

    counts = {key: int(value) for key, value in annotation[0].groupdict().items() if value and value.isdigit()}
    counts["delays"] = annotation[0]["delays"].lower()
    for applied, total in ALL_APPLIED:
        if counts[applied] != counts[total]:
            problems.append(f"SDF: {counts[applied]} of {counts[total]} {total} applied")
    for key in NONE:
        if counts[key]:
            problems.append(f"SDF: {counts[key]} {key.replace('_', ' ')}")
    timing = {"notifiers": checks[0]["notifiers"] == "ON", "violations": int(checks[0]["violations"])}
    return counts, timing, problems


def read_report(path):
    """Reads the violation report. Returns a list of {column: text}, or None if a row or the title
    does not have the report's columns."""
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != REPORT_COLUMNS:
        return None
    rows = [line.split("\t") for line in lines[1:] if line.strip()]
    if not all(len(row) == len(REPORT_COLUMNS) and row[0].isdigit() for row in rows):
        return None
    return [dict(zip(REPORT_COLUMNS, row)) for row in rows]
