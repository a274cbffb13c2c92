# ==========================================================================
# check_scan.py: shift simulation through every scan chain
# ==========================================================================

import argparse
import pathlib
import random
import re
import shlex
import subprocess

import check_report
import netlist_files

SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")
OUT_LINE = re.compile(r"^SCAN (\d+) ([01xzXZ]+)\s*$")


# ==========================================================================
# Bench
# ==========================================================================


def write_bench(folder, top, ports, chains, clocks, holds, cycles, pattern):
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    for name in ["scan_en", "scan_in", *clocks]:
        if name not in inputs:
            raise check_report.CannotRun(f"{top} has no input {name}")
    if "scan_out" not in ports or ports["scan_out"][1] != chains or ports["scan_in"][1] != chains:
        raise check_report.CannotRun(f"{top}'s scan_in and scan_out are not {chains} bits wide")
    for name in holds:
        if name not in inputs:
            raise check_report.CannotRun(f"--hold names {name}, which is no input of {top}")

    (folder / "pattern.txt").write_text("".join(f"{word}\n" for word in pattern))

    connections = []
    for name, (direction, width) in ports.items():
        if name in clocks:
            value = "clock"
        elif name in ("scan_en", "scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = f"{width}'d{holds.get(name, 0)}"
        else:
            value = ""
        connections.append(f"    .{name} ({value})")

    lines = [
        "`timescale 1ns/1ps",
        "module scan_bench;",
        "",
        "  logic clock = 1'b0;",
        "  logic scan_en = 1'b1;",
        f"  logic [{chains - 1}:0] scan_in = '0;",
        f"  wire [{chains - 1}:0] scan_out;",
        f"  logic [{chains - 1}:0] pattern [{cycles}];",
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Each bit goes in while the clock is low, and scan_out is read",
        "  // before the rising edge that takes it.",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        "      #4;",
        '      $display("SCAN %0d %b", cycle, scan_out);',
        "      #1 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "    end",
        '    $display("SCAN DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    (folder / "scan_bench.sv").write_text("\n".join(lines))


# ==========================================================================
# Analysis
# ==========================================================================


# A chain's length is the delay after which scan_out repeats the pattern
# whole. SDFH flip-flops have QN alone, so a chain may give it inverted.
def chain_length(sent, seen, longest, margin):
    """(length, inverted) at which seen repeats sent, the shortest, else None."""
    for length in range(1, longest + 1):
        window = range(length, len(seen))
        if len(window) < margin:
            return None
        for inverted in (False, True):
            if all(seen[t] == (sent[t - length] ^ inverted) for t in window):
                return length, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Shifts a random pattern through every scan chain of a netlist "
                                                 "and finds it again at scan_out.")
    parser.add_argument("--netlist", nargs="+", required=True, help="the final netlist, and those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clock", action="append", required=True, help="a clock input, all driven alike")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE", help="an input held, else 0")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell used")
    parser.add_argument("--simulator", required=True,
                        help="command that simulates a file list with top scan_bench, four-state")
    parser.add_argument("--margin", type=int, default=96, help="bits compared beyond a chain's length")
    parser.add_argument("--work", required=True, help="folder for the bench, models and log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="figures as key value lines")
    parser.add_argument("--prefix", default="", help="for every key, and add to --out")
    arguments = parser.parse_args()

    def body(report):
        folder = pathlib.Path(arguments.work)
        folder.mkdir(parents=True, exist_ok=True)
        modules = netlist_files.read_netlists(arguments.netlist)
        cells = netlist_files.flat_cells(modules, arguments.top)
        scan_flops = sum(count for master, count in cells.items() if SCAN_FLOP.match(master))
        other_flops = sum(count for master, count in cells.items()
                          if FLOP.match(master) and not SCAN_FLOP.match(master))
        report.figure("scan_flops", scan_flops)
        report.figure("other_flops", other_flops)
        if scan_flops == 0:
            report.require(False, f"{arguments.top} has no scan flip-flop")
            return

        leaves = {master for module in modules.values() for master in module.instances if master not in modules}
        connected = {master for module in modules.values() for master in module.instances
                     if master not in module.physical}
        physical = leaves - connected
        models = netlist_files.cell_models(arguments.liberty, leaves, physical, folder)

        # A chain may hold at most all the flops, but balanced chains are far shorter.
        holds = {}
        for entry in arguments.hold:
            name, separator, value = entry.partition("=")
            if not separator or not value.isdigit():
                raise check_report.CannotRun(f"--hold {entry} is not PORT=VALUE")
            holds[name] = int(value)
        longest = min(scan_flops, 2 * scan_flops // arguments.chains + arguments.margin)
        cycles = 2 * longest + arguments.margin
        chooser = random.Random(arguments.seed)
        sent = [[chooser.randrange(2) for _ in range(cycles)] for _ in range(arguments.chains)]
        pattern = ["".join(str(sent[chain][t]) for chain in reversed(range(arguments.chains)))
                   for t in range(cycles)]
        write_bench(folder, arguments.top, modules[arguments.top].ports, arguments.chains,
                    arguments.clock, holds, cycles, pattern)

        files = [models, *map(pathlib.Path, arguments.netlist), folder / "scan_bench.sv"]
        files = [str(path.resolve()) for path in files]
        (folder / "files.f").write_text("\n".join(files) + "\n")
        command = [*shlex.split(arguments.simulator), "-f", "files.f"]
        log = folder / "simulation.log"
        with open(log, "w") as handle:
            done = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
        text = log.read_text(errors="replace")
        if done.returncode or "SCAN DONE" not in text:
            raise check_report.CannotRun(f"the simulation did not finish (exit {done.returncode}); see {log}")

        seen = {}
        for line in text.splitlines():
            match = OUT_LINE.match(line)
            if match:
                seen[int(match.group(1))] = match.group(2)
        if sorted(seen) != list(range(cycles)) or any(len(word) != arguments.chains for word in seen.values()):
            raise check_report.CannotRun(f"{log} does not give scan_out for each of the {cycles} cycles")

        total = 0
        for chain in range(arguments.chains):
            column = [seen[t][arguments.chains - 1 - chain] for t in range(cycles)]
            bits = [int(value) if value in "01" else None for value in column]
            found = chain_length(sent[chain], bits, longest, arguments.margin)
            if found is None:
                tail = bits[-arguments.margin:]
                if None in tail:
                    state = f"unknown in {tail.count(None)} of the last {len(tail)} cycles"
                elif len(set(tail)) == 1:
                    state = f"constant {tail[0]} for the last {len(tail)} cycles"
                else:
                    state = "other bits"
                report.figure(f"chain{chain}_length", "none")
                report.require(False, f"chain {chain}: the pattern never comes out of scan_out[{chain}] ({state})")
                continue
            length, inverted = found
            total += length
            report.figure(f"chain{chain}_length", length)
            report.figure(f"chain{chain}_inverted", int(inverted))

        # Every scan flip-flop must lie on a chain.
        report.figure("chain_flops", total)
        if not report.failures:
            report.require(total == scan_flops, f"the chains hold {total} flops, the netlist {scan_flops} scan flops")

    check_report.run("scan", arguments.out, body, arguments.prefix)


if __name__ == "__main__":
    main()
