# ==========================================================================
# check_report.py: verdict and figures of the project's own checks
# ==========================================================================

import pathlib
import sys
import traceback


class CannotRun(Exception):
    """An input is missing or unreadable, so the check has no verdict."""


def need_file(path, what):
    """The path of an existing, non-empty file, else CannotRun."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} does not exist")
    if path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is empty")
    return path


class Report:
    """Figures as 'key value' lines, and the reasons for a failure. With a
    prefix, every key gets it and the lines are added to the file, so that
    one check may judge several designs in turn."""

    def __init__(self, check, out, prefix=""):
        self.check = check
        self.out = pathlib.Path(out)
        self.prefix = f"{prefix}_" if prefix else ""
        self.figures = {}
        self.failures = []

        # A stale result must not outlive a run that stops early.
        self.out.parent.mkdir(parents=True, exist_ok=True)
        if not self.prefix:
            self.out.unlink(missing_ok=True)

    def figure(self, key, value):
        if " " in key or " " in str(value):
            raise ValueError(f"figure {key!r} or its value {value!r} holds a space")
        self.figures[key] = value

    def require(self, condition, reason):
        if not condition:
            self.failures.append(reason)

    def require_in_notes(self, notes, tables, figure, table_path):
        """The tables must stand in the notes as written."""
        text = need_file(notes, "notes").read_text()
        same = all(table.strip() in text for table in tables)
        self.figure(figure, "same" if same else "differ")
        self.require(same, f"the tables in {notes} are not this run's, see {table_path}")

    def write(self, status):
        lines = [f"{self.prefix}status {status}"]
        lines += [f"{self.prefix}{key} {value}" for key, value in self.figures.items()]
        if not self.out.exists():
            lines.insert(0, f"check {self.check}")
        with open(self.out, "a") as handle:
            handle.write("\n".join(lines) + "\n")
        for line in lines:
            print(f"  {line}")


def run(check, out, body, prefix=""):
    """Runs body(report), writes the figures and exits 0 (pass), 1 (fail) or 2 (cannot run)."""
    report = Report(check, out, prefix)
    try:
        body(report)
    except CannotRun as error:
        report.figures["reason"] = str(error).replace("\n", " ")
        report.write("error")
        print(f"{check}: cannot run: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        report.write("error")
        print(f"{check}: cannot run: the script stopped")
        sys.exit(2)

    if report.failures:
        report.write("fail")
        for reason in report.failures:
            print(f"{check}: FAIL: {reason}")
        sys.exit(1)
    report.write("pass")
    print(f"{check}: PASS")
