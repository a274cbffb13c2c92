# ==========================================================================
# netlist_files.py: modules, ports and cells of gate netlists
# ==========================================================================

import collections
import pathlib
import re
import subprocess

from check_report import CannotRun, need_file

MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule\b",
                    re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?"
                  r"([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
UNCONNECTED = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "assign", "module", "endmodule", "supply0",
            "supply1", "tri", "always", "initial", "parameter", "localparam", "specify", "function"}


class Module:
    def __init__(self, name, ports, body):
        self.name = name
        self.ports = ports
        self.instances = collections.Counter()
        self.names = {}
        for master, instance in INSTANCE.findall(body):
            if master not in KEYWORDS:
                self.instances[master] += 1
                self.names[instance.lstrip("\\")] = master
        unconnected = collections.Counter(master for master, _ in UNCONNECTED.findall(body))
        self.physical = {master for master, count in unconnected.items() if count == self.instances[master]}


def read_netlists(paths):
    """{name: Module} of every module in the files. Ports are {name: (direction, width)}."""
    modules = {}
    for path in paths:
        text = need_file(path, "netlist").read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in MODULE.finditer(text):
            name, _, body = match.groups()
            ports = {}
            for direction, high, low, names in PORT.findall(body):
                width = abs(int(high) - int(low)) + 1 if high else 1
                for port in names.split(","):
                    ports[port.strip()] = (direction, width)
            if name in modules:
                raise CannotRun(f"module {name} is defined twice among {' '.join(map(str, paths))}")
            modules[name] = Module(name, ports, body)
    if not modules:
        raise CannotRun(f"no module in {' '.join(map(str, paths))}")
    return modules


def flat_cells(modules, top):
    """Counter of leaf masters under top, each module expanded by its number of instances."""
    if top not in modules:
        raise CannotRun(f"no module {top} in the netlists")
    cells = collections.Counter()
    for master, count in modules[top].instances.items():
        if master in modules:
            for leaf, inner in flat_cells(modules, master).items():
                cells[leaf] += count * inner
        else:
            cells[master] += count
    return cells


# ==========================================================================
# Cell models
# ==========================================================================

CLOCK_GATE = re.compile(r"^ICG")

# The kit's clock gates latch ENA or SE while CLK is low. Yosys reads no
# function for them, so they get this model.
CLOCK_GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always @(*)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def cell_models(liberty, masters, physical, folder, yosys="yosys"):
    """Writes folder/cells.v, with a model of every master in masters, from Liberty by Yosys.
    Masters in physical, whose instances connect nothing (taps), get an empty module."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for path in liberty:
        need_file(path, "Liberty file")
    read = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty)
    script = f"{read}; write_verilog -noattr {folder / 'liberty_cells.v'}"
    done = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
    if done.returncode:
        raise CannotRun(f"Yosys could not read the Liberty files: {done.stderr.strip()[-400:]}")

    text = (folder / "liberty_cells.v").read_text()
    models = {}
    for match in re.finditer(r"^module\s+(\w+)\((.*?)\);(.*?)^endmodule\n", text, re.M | re.S):
        models[match.group(1)] = match

    kept = []
    for master in sorted(masters):
        if CLOCK_GATE.match(master):
            kept.append(CLOCK_GATE_MODEL.format(name=master))
            continue
        if master not in models and master in physical:
            kept.append(f"module {master};\nendmodule\n")
            continue
        if master not in models:
            raise CannotRun(f"no Liberty cell {master}")
        body = models[master].group(3)
        for output in re.findall(r"^\s*output\s+(\w+);", body, re.M):
            if not re.search(rf"^\s*assign\s+{output}\s*=", body, re.M):
                raise CannotRun(f"Liberty gives no function for {master} output {output}")
        kept.append(models[master].group(0))
    (folder / "cells.v").write_text("".join(kept))
    return folder / "cells.v"
