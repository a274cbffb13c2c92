#!/usr/bin/env python3
# ==========================================================================
# eco_patch.py: multiplexer rewiring of the routed tile
# ==========================================================================

import argparse
import collections
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


class EcoError(Exception):
    pass


def bare(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------


class Netlist:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(");") + 2:]
        if re.search(r"^\s*assign\b", body, re.M):
            raise EcoError(f"{path}: assign statements are not read")

        self.inputs = set()
        self.outputs = set()
        for direction, high, low, names in PORT.findall(body):
            for name in names.split(","):
                name = name.strip()
                bits = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)

        self.master = {}
        self.pins = {}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            name = bare(name)
            self.master[name] = master
            self.pins[name] = {}
            for pin, net in PIN.findall(connections + ","):
                if not net:
                    continue
                net = bare(net)
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))
        if not self.master:
            raise EcoError(f"{path}: no cells read")

    def sequential(self, name):
        return "QN" in self.pins[name] or "Q" in self.pins[name] or "GCLK" in self.pins[name]

    def repeater(self, name):
        return re.match(r"(BUF|INV|HB)", self.master[name]) is not None

    def source_of(self, net):
        """The stop point that drives a net: a port, a register or a bypass cell, or None."""
        if net in self.inputs:
            return net
        if net not in self.driver:
            return "constant:" + net
        name, _ = self.driver[net]
        if self.sequential(name) or name.endswith("u_bypass.u_cell"):
            return name
        return None

    def cone(self, name, pins):
        """Cells and leaves behind the given input pins of a cell, up to stop points."""
        return self.net_cone([self.pins[name][pin] for pin in pins if pin in self.pins[name]])

    def net_cone(self, queue):
        cells = set()
        leaves = set()
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.source_of(net)
            if source is not None:
                leaves.add(source)
                continue
            cell, _ = self.driver[net]
            cells.add(cell)
            queue += [n for p, n in self.pins[cell].items() if p not in OUTPUT_PINS]
        return cells, leaves

    def root_net(self, source):
        """The net that a source drives, after a port's input buffer."""
        if source in self.inputs:
            sinks = self.sinks.get(source, [])
            if len(sinks) == 1 and self.repeater(sinks[0][0]) and not self.master[sinks[0][0]].startswith("INV"):
                return self.pins[sinks[0][0]]["Y"]
            return source
        for pin, net in self.pins[source].items():
            if pin in OUTPUT_PINS:
                return net
        raise EcoError(f"{source} drives no net")

# --------------------------------------------------------------------------
# Change of the RTL
# --------------------------------------------------------------------------


def endpoints(netlist):
    """Every register's data input, every bypass cell and every output port."""
    points = {}
    for name in netlist.master:
        if netlist.sequential(name) and "D" in netlist.pins[name]:
            points[name] = netlist.cone(name, ["D"])[1]
        elif name.endswith("u_bypass.u_cell"):
            points[name] = netlist.cone(name, [p for p in netlist.pins[name] if p not in OUTPUT_PINS])[1]
    for port in netlist.outputs:
        points["port:" + port] = netlist.net_cone([port])[1]
    return points


def rtl_changes(before, after):
    """(register, old source, new source) of each multiplexer whose inputs changed."""
    first = endpoints(before)
    second = endpoints(after)
    if set(first) != set(second):
        missing = sorted(set(first) ^ set(second))[:5]
        raise EcoError(f"the two syntheses have different registers or cells, such as {missing}")
    changes = []
    for point in sorted(first):
        if first[point] == second[point]:
            continue
        removed = first[point] - second[point]
        added = second[point] - first[point]
        if ".u_driver.registered" not in point or len(removed) != 1 or len(added) != 1:
            raise EcoError(f"{point}: inputs changed beyond one multiplexer source "
                           f"(removed {sorted(removed)}, added {sorted(added)})")
        changes.append((point, removed.pop(), added.pop()))
    return changes

# --------------------------------------------------------------------------
# Pins of the routed netlist
# --------------------------------------------------------------------------


def repeater_tree(netlist, root):
    """Nets reached from root through buffers and inverters."""
    nets = [root]
    for net in nets:
        for cell, _ in netlist.sinks.get(net, []):
            if netlist.repeater(cell):
                nets.append(netlist.pins[cell]["Y"])
    return nets


def leaf_pin(netlist, register, source):
    """The input that brings source into the register's multiplexer, with any
    repeaters that serve that input alone."""
    cells, leaves = netlist.cone(register, ["D"])
    if source not in leaves:
        raise EcoError(f"{register}: {source} is not among its inputs in the routed netlist")
    found = []
    for net in repeater_tree(netlist, netlist.root_net(source) if source not in netlist.inputs else source):
        for cell, pin in netlist.sinks.get(net, []):
            if cell in cells and not netlist.repeater(cell):
                found.append((cell, pin, net))
    if len(found) != 1:
        raise EcoError(f"{register}: {len(found)} multiplexer inputs read {source}")
    cell, pin, net = found[0]

    # Repeaters in front of this input alone go with it.
    root = netlist.root_net(source) if source not in netlist.inputs else source
    while net != root and net in netlist.driver:
        driver, _ = netlist.driver[net]
        if not netlist.repeater(driver) or len(netlist.sinks[net]) != 1:
            break
        input_pin = "A"
        cell, pin, net = driver, input_pin, netlist.pins[driver][input_pin]
    return cell, pin, net

# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="synthesis of the released RTL")
    parser.add_argument("--after", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--routed", required=True, help="final netlist of the released layout")
    parser.add_argument("--expect", type=int, required=True, help="changed inputs that the pattern predicts")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        before = Netlist(arguments.before)
        after = Netlist(arguments.after)
        routed = Netlist(arguments.routed)
        changes = rtl_changes(before, after)
        if len(changes) != arguments.expect:
            raise EcoError(f"{len(changes)} multiplexer inputs changed, the pattern predicts {arguments.expect}")

        rows = []
        for register, old, new in changes:
            cell, pin, old_net = leaf_pin(routed, register, old)
            new_net = routed.root_net(new)
            if new_net == old_net:
                raise EcoError(f"{register}: {new} already drives {old_net}")
            rows.append((cell, pin, old_net, new_net, register, old, new))
    except (EcoError, OSError, KeyError, ValueError) as error:
        print(f"eco_patch: FAIL: {error}")
        return 1

    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as handle:
        handle.write("# instance\tpin\told net\tnew net\tregister\told source\tnew source\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    nets = {row[2] for row in rows} | {row[3] for row in rows}
    moved = sum(1 for row in rows if routed.repeater(row[0]))
    print(f"eco_patch: {len(rows)} inputs reconnected ({moved} with their own repeaters), "
          f"{len(nets)} nets to route, as the pattern predicts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
