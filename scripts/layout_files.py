# ==========================================================================
# layout_files.py: cells and rows from DEF and LEF
# ==========================================================================

import gzip
import pathlib
import re

from check_report import CannotRun, need_file

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?)\s*;$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
SOURCE = re.compile(r"\+\s+SOURCE\s+(\w+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;$")


def open_text(path):
    path = need_file(path, "layout file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# ==========================================================================
# LEF
# ==========================================================================


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None

    @property
    def area(self):
        return self.width * self.height


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}


def read_lef(paths):
    """Library with the class and size of every macro and site."""
    library = Library()
    macros, sites = library.macros, library.sites
    for path in paths:
        current = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    current = macros[words[1]] = Macro(words[1])
                elif words[0] == "SITE" and len(words) == 2 and current is None:
                    current = sites[words[1]] = Macro(words[1])
                elif current and words[0] == "CLASS":
                    current.kind = " ".join(word for word in words[1:] if word != ";")
                elif current and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise CannotRun(f"{path}: unreadable line {line.strip()!r}")
                    current.width, current.height = float(words[1]), float(words[3])
                elif current and words[:2] == ["END", current.name]:
                    current = None

    for macro in macros.values():
        if macro.kind is None or macro.width is None:
            raise CannotRun(f"LEF macro {macro.name} has no CLASS or SIZE")
    return library


def cell_kind(macro):
    """'macro', 'fill', 'tap' or 'cell', by the LEF class."""
    if macro.kind.startswith("BLOCK"):
        return "macro"
    if macro.kind == "CORE SPACER":
        return "fill"
    if macro.kind == "CORE WELLTAP":
        return "tap"
    if macro.kind.startswith("CORE"):
        return "cell"
    raise CannotRun(f"LEF macro {macro.name} has class {macro.kind}, which no check expects")


# ==========================================================================
# DEF
# ==========================================================================


class Component:
    def __init__(self, name, master, source, status, x, y, orientation):
        self.name = name
        self.master = master
        self.source = source
        self.status = status
        self.x = x
        self.y = y
        self.orientation = orientation


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = []

    def microns(self, value):
        return value / self.units

    def core(self):
        """Bounding box of the rows, in database units."""
        if not self.rows:
            raise CannotRun("the DEF has no ROW")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def read_def(path, lef):
    """Design name, units, die, rows and components of a DEF. Every component line must parse."""
    layout = Layout()
    expected = None
    statement = ""
    in_components = False
    with open_text(path) as handle:
        for line in handle:
            text = line.strip()
            if not in_components:
                if text.startswith("DESIGN "):
                    layout.design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    layout.units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(numbers) != 4:
                        raise CannotRun(f"{path}: the die is not a rectangle: {text!r}")
                    layout.die = tuple(numbers)
                elif text.startswith("ROW "):
                    if layout.units is None:
                        raise CannotRun(f"{path}: a ROW comes before UNITS")
                    layout.rows.append(row_box(text, lef, layout.units, path))
                elif text.startswith("COMPONENTS "):
                    expected = int(text.split()[1])
                    in_components = True
                continue

            if text.startswith("END COMPONENTS"):
                in_components = False
                continue
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            layout.components.append(component(statement, path))
            statement = ""

    if layout.units is None or layout.die is None or expected is None:
        raise CannotRun(f"{path}: UNITS, DIEAREA or COMPONENTS is missing")
    if in_components or statement:
        raise CannotRun(f"{path}: the COMPONENTS section does not end")
    if len(layout.components) != expected:
        raise CannotRun(f"{path}: {len(layout.components)} components read, {expected} declared")
    return layout


def row_box(text, lef, units, path):
    match = ROW.match(text)
    if not match:
        raise CannotRun(f"{path}: unreadable row {text!r}")
    site = lef.sites.get(text.split()[2])
    if site is None or site.width is None:
        raise CannotRun(f"{path}: row site {text.split()[2]} has no SIZE in the LEF")
    x, y, across, up = (int(value) for value in match.group(1, 2, 3, 4))
    width = round(site.width * units)
    height = round(site.height * units)
    step_x = int(match.group(5) or width)
    step_y = int(match.group(6) or height)
    right = x + step_x * (across - 1) + width
    top = y + step_y * (up - 1) + height
    return (x, y, right, top)


def component(statement, path):
    match = COMPONENT.match(statement)
    if not match:
        raise CannotRun(f"{path}: unreadable component {statement[:100]!r}")
    name, master, rest = match.groups()
    source = SOURCE.search(rest)
    placement = PLACEMENT.search(rest)
    if placement:
        status, x, y, orientation = placement.groups()
        return Component(name, master, source and source.group(1), status, int(x), int(y), orientation)
    return Component(name, master, source and source.group(1), "UNPLACED", None, None, None)


def cells_of(layout, lef):
    """Components grouped as macro, fill, tap and cell, each a list of (component, Macro)."""
    groups = {"macro": [], "fill": [], "tap": [], "cell": []}
    for item in layout.components:
        macro = lef.macros.get(item.master)
        if macro is None:
            raise CannotRun(f"no LEF macro for master {item.master} of {item.name}")
        groups[cell_kind(macro)].append((item, macro))
    return groups


def lef_paths(words):
    """The LEF files of a list of paths and space-separated lists, in order."""
    return [pathlib.Path(part) for word in words for part in word.split()]
