# ==========================================================================
# eco_function_patch.py: functional netlist patch from a resynthesis
# ==========================================================================

import argparse
import fnmatch
import gzip
import hashlib
import pathlib
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1

# ==========================================================================
# Liberty
# ==========================================================================

CELL = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
PIN = re.compile(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{')
DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)"?\s*;')
FUNCTION = re.compile(r'\bfunction\s*:\s*"([^"]*)"\s*;')
STATE = re.compile(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b')


class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in CELL.finditer(text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            chunk = text[match.end():end]
            master = Master(match.group(1))
            master.sequential = bool(STATE.search(chunk))
            pins = list(PIN.finditer(chunk))
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(chunk)
                region = chunk[pin.end():stop]
                direction = DIRECTION.search(region)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    master.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = FUNCTION.search(region)
                    master.outputs[pin.group(1)] = function.group(1) if function else None
            masters[master.name] = master
    return masters


TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w]*)|(!)|(')|([*&])|([+|])|(\^)|(\()|(\))|([01]))")


def parse_function(text):
    """The expression as nested tuples: ('pin', name), ('const', v), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"cannot read Liberty function '{text}'")
        position = match.end()
        kinds = ["name", "not", "post", "and", "or", "xor", "open", "close", "const"]
        for kind, value in zip(kinds, match.groups()):
            if value is not None:
                tokens.append((kind, value))
                break

    def expression(index):
        left, index = term(index)
        while index < len(tokens) and tokens[index][0] in ("or", "xor"):
            operator = tokens[index][0]
            right, index = term(index + 1)
            left = (operator, left, right)
        return left, index

    def term(index):
        left, index = factor(index)
        while index < len(tokens):
            if tokens[index][0] == "and":
                right, index = factor(index + 1)
            elif tokens[index][0] in ("name", "not", "open", "const"):
                right, index = factor(index)
            else:
                break
            left = ("and", left, right)
        return left, index

    def factor(index):
        kind, value = tokens[index]
        if kind == "not":
            inner, index = factor(index + 1)
            node = ("not", inner)
        elif kind == "open":
            node, index = expression(index + 1)
            if tokens[index][0] != "close":
                raise ValueError(f"unbalanced Liberty function '{text}'")
            index += 1
        elif kind == "name":
            node, index = ("pin", value), index + 1
        elif kind == "const":
            node, index = ("const", int(value)), index + 1
        else:
            raise ValueError(f"cannot read Liberty function '{text}'")
        while index < len(tokens) and tokens[index][0] == "post":
            node, index = ("not", node), index + 1
        return node, index

    tree, index = expression(0)
    if index != len(tokens):
        raise ValueError(f"cannot read Liberty function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values) ^ MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right

# ==========================================================================
# Netlists
# ==========================================================================

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(rf"\.({NAME})\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M | re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)
VECTOR = re.compile(r"^\s*wire\s+\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat gate netlist: cells with pin -> net, ports, and the nets' drivers and loads."""

    def __init__(self, path, masters):
        text = pathlib.Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.masters = masters
        self.inputs = []
        self.outputs = []
        vectors = {}
        for direction, high, low, names in PORT.findall(text):
            for name in names.split(","):
                name = clean(name)
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                if high:
                    vectors[name] = (int(high), int(low))
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        for high, low, names in VECTOR.findall(text):
            for name in names.split(","):
                vectors[clean(name)] = (int(high), int(low))
        self.vectors = vectors

        self.cells = {}
        self.assigns = []
        for master, instance, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                pins[clean(pin)] = self.bits(net)
            if pins:
                self.cells[clean(instance)] = (master, pins)
        for left, right in ASSIGN.findall(text):
            for target, source in zip(self.bits(left), self.bits(right)):
                self.assigns.append((target, source))

    def bits(self, text):
        """Net names of a connection, most significant first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            parts = re.findall(rf"{NAME}(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+", text[1:-1])
            return [bit for part in parts for bit in self.bits(part)]
        constant = re.fullmatch(r"(\d+)'b([01xz]+)", text)
        if constant:
            return [f"1'b{digit}" for digit in constant.group(2)]
        indexed = re.fullmatch(rf"({NAME})\s*\[(\d+)\]", text)
        if indexed:
            return [f"{clean(indexed.group(1))}[{indexed.group(2)}]"]
        name = clean(text)
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def is_macro(self, master):
        return master not in self.masters

    def graph(self, macro_outputs):
        """Drivers {net: (cell, pin)} and loads {net: [(cell, pin)]}."""
        drivers = {}
        loads = {}
        for name, (master, pins) in self.cells.items():
            library = self.masters.get(master)
            outputs = set(library.outputs) if library else macro_outputs.get(master, set())
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        drivers[net] = (name, pin)
                    else:
                        loads.setdefault(net, []).append((name, pin))
        return drivers, loads

# ==========================================================================
# Random simulation
# ==========================================================================


def random_word(key, seed):
    digest = hashlib.shake_256(f"{seed}:{key}".encode()).digest(WIDTH // 8)
    return int.from_bytes(digest, "little")


class Simulation:
    """Values of every net over WIDTH random patterns. Register outputs,
    input ports and macro outputs are free and keyed by name, so that two
    netlists with the same registers get the same patterns."""

    def __init__(self, netlist, macro_outputs, held, seed):
        self.netlist = netlist
        self.values = {"1'b0": 0, "1'b1": MASK, "1'bx": 0, "1'bz": 0}
        self.trees = {}
        for port in netlist.inputs:
            self.values[port] = held[port] if port in held else random_word(f"port:{port}", seed)
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            library = netlist.masters.get(master)
            if library is None:
                for pin, nets in pins.items():
                    if pin in macro_outputs.get(master, ()):
                        for position, net in enumerate(nets):
                            self.values[net] = random_word(f"macro:{name}/{pin}:{position}", seed)
                continue
            for pin, nets in pins.items():
                if pin in library.outputs and nets:
                    if library.sequential:
                        self.values[nets[0]] = random_word(f"register:{name}/{pin}", seed)
                    else:
                        self.driver[nets[0]] = (name, library, pin)
        self.aliases = dict(netlist.assigns)
        sys.setrecursionlimit(100000)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.aliases:
                source = self.aliases[current]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.driver:
                raise KeyError(f"net {current} has no driver")
            name, library, pin = self.driver[current]
            pins = self.netlist.cells[name][1]
            missing = [pins[input_pin][0] for input_pin in library.inputs
                       if input_pin in pins and pins[input_pin] and pins[input_pin][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            tree = self.trees.get((library.name, pin))
            if tree is None:
                tree = parse_function(library.outputs[pin])
                self.trees[(library.name, pin)] = tree
            inputs = {input_pin: self.values[pins[input_pin][0]] for input_pin in library.inputs
                      if input_pin in pins and pins[input_pin]}
            self.values[current] = evaluate(tree, inputs)
            stack.pop()
        return self.values[net]


def endpoints(netlist, data_pins):
    """{key: net} of every register data input, output port and macro input."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        library = netlist.masters.get(master)
        if library is None:
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    found[f"{name}/{pin}:{position}"] = net
            continue
        if library.sequential:
            for pin in data_pins:
                if pin in pins and pins[pin]:
                    found[f"{name}/{pin}"] = pins[pin][0]
    for port in netlist.outputs:
        found[port] = port
    return found

# ==========================================================================
# Patch
# ==========================================================================


def main():
    parser = argparse.ArgumentParser(description="Compares the released and the patched RTL's syntheses by "
                                                 "random simulation, requires the difference to lie in the "
                                                 "expected endpoints' cones, and writes the cells and nets "
                                                 "that change the routed netlist to the patched function.")
    parser.add_argument("--before", required=True, help="synthesis of the released RTL")
    parser.add_argument("--after", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--routed", required=True, help="the routed netlist that the patch changes")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the kit's cells")
    parser.add_argument("--macro-lib", nargs="+", default=[], help="Liberty files of the macros")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=0|1",
                        help="input port held constant, such as scan_en=0")
    parser.add_argument("--ignore", action="append", default=[], metavar="PATTERN",
                        help="endpoints that scan rewires in the routed netlist, such as scan_out*")
    parser.add_argument("--expect", action="append", required=True,
                        help="endpoint whose function may change, such as REGISTER/D")
    parser.add_argument("--prefix", default="eco12", help="prefix of new cell and net names")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="the patch, one change a line")
    arguments = parser.parse_args()

    masters = read_liberty(arguments.liberty)
    macro_outputs = {}
    for master in read_liberty(arguments.macro_lib).values():
        macro_outputs[master.name] = set(master.outputs)
        masters.pop(master.name, None)
    held = {}
    for entry in arguments.hold:
        port, _, value = entry.partition("=")
        held[port] = MASK if value == "1" else 0

    netlists = {}
    for role in ("before", "after", "routed"):
        netlists[role] = Netlist(getattr(arguments, role), masters)
        for name, (master, _) in netlists[role].cells.items():
            if master not in masters and master not in macro_outputs:
                sys.exit(f"FAIL: {role} netlist: cell {name} is a {master}, which no Liberty file gives")
    data_pins = ("D",)
    simulations = {role: Simulation(netlist, macro_outputs, held, arguments.seed)
                   for role, netlist in netlists.items()}

    # Functions of the two syntheses
    ends = {}
    for role in ("before", "after", "routed"):
        ends[role] = {key: net for key, net in endpoints(netlists[role], data_pins).items()
                      if not any(fnmatch.fnmatchcase(key, pattern) for pattern in arguments.ignore)}
    if set(ends["before"]) != set(ends["after"]):
        only = sorted(set(ends["before"]) ^ set(ends["after"]))
        sys.exit(f"FAIL: {len(only)} endpoints are in one synthesis only, such as {only[:5]}")
    changed = sorted(key for key in ends["before"]
                     if simulations["before"].value(ends["before"][key])
                     != simulations["after"].value(ends["after"][key]))
    print(f"endpoints compared        {len(ends['before'])}")
    print(f"patterns                  {WIDTH}")
    print(f"endpoints changed         {len(changed)}")
    for key in changed:
        print(f"  changed                 {key}")
    if set(changed) != set(arguments.expect):
        sys.exit(f"FAIL: the changed endpoints are not those expected ({' '.join(arguments.expect)})")

    # The routed netlist against the released synthesis, before the patch
    routed = netlists["routed"]
    missing = sorted(set(ends["before"]) - set(ends["routed"]))
    if missing:
        sys.exit(f"FAIL: {len(missing)} endpoints of the synthesis are not in the routed netlist, "
                 f"such as {missing[:5]}")
    differing = [key for key in ends["before"]
                 if simulations["before"].value(ends["before"][key])
                 != simulations["routed"].value(ends["routed"][key])]
    if differing:
        sys.exit(f"FAIL: {len(differing)} endpoints of the routed netlist differ from the released "
                 f"synthesis, such as {differing[:5]}")

    # Every routed net by its values, to reuse what exists
    drivers, loads = routed.graph(macro_outputs)
    by_value = {}
    for net in sorted(drivers):
        by_value.setdefault(simulations["routed"].value(net), net)
    for port in routed.inputs:
        by_value.setdefault(simulations["routed"].value(port), port)

    # New cells: the patched synthesis's cone, down to nets that the routed
    # netlist already has
    after = netlists["after"]
    after_simulation = simulations["after"]
    new_cells = []
    new_nets = {}
    copied = {}

    def routed_net(net):
        value = after_simulation.value(net)
        if value in by_value:
            return by_value[value]
        if net in new_nets:
            return new_nets[net]
        driver = after_simulation.driver.get(net)
        if driver is None:
            sys.exit(f"FAIL: net {net} of the patched synthesis has no driver and no routed twin")
        name, library, pin = driver
        if name in copied:
            output = f"{arguments.prefix}_net_{len(new_nets)}"
            new_nets[net] = output
            copied[name][2][pin] = output
            return output
        pins = after.cells[name][1]
        connections = {}
        for input_pin in library.inputs:
            if input_pin in pins and pins[input_pin]:
                connections[input_pin] = routed_net(pins[input_pin][0])
        cell = f"{arguments.prefix}_cell_{len(new_cells)}"
        output = f"{arguments.prefix}_net_{len(new_nets)}"
        new_nets[net] = output
        connections[pin] = output
        new_cells.append((cell, library.name, connections, name))
        copied[name] = new_cells[-1]
        return output

    patch = []
    for key in changed:
        instance, pin = key.rsplit("/", 1)
        old_net = ends["routed"][key]
        new_net = routed_net(ends["after"][key])
        patch.append(("connect", instance, pin, old_net, new_net))

    # Cells that nothing reads once the endpoints move
    removed = set()
    moved = {(instance, pin) for _, instance, pin, _, _ in patch}
    used = {net for _, _, connections, _ in new_cells for net in connections.values()}
    frontier = [old for _, _, _, old, _ in patch]
    while frontier:
        net = frontier.pop()
        if net in used or net in routed.outputs or net not in drivers:
            continue
        live = [load for load in loads.get(net, [])
                if (load[0], load[1]) not in moved and load[0] not in removed]
        if live:
            continue
        name = drivers[net][0]
        master, pins = routed.cells[name]
        library = masters.get(master)
        if library is None or library.sequential or name in removed:
            continue
        outputs = [pins[pin][0] for pin in library.outputs if pin in pins and pins[pin]]
        if any(other != net and [load for load in loads.get(other, []) if load[0] not in removed]
               for other in outputs):
            continue
        removed.add(name)
        for input_pin in library.inputs:
            if input_pin in pins and pins[input_pin]:
                frontier.append(pins[input_pin][0])

    # Nets whose pins change: new nets, and routed nets that gain or lose a pin
    touched = set(new_nets.values())
    for _, instance, pin, old_net, new_net in patch:
        touched.update((old_net, new_net))
    for _, _, connections, _ in new_cells:
        touched.update(connections.values())
    for name in removed:
        touched.update(net for nets in routed.cells[name][1].values() for net in nets)
    dead_nets = {net for net in touched
                 if net not in new_nets.values() and net in drivers and drivers[net][0] in removed}
    touched -= dead_nets

    # The patched routed netlist against the patched synthesis
    check = {}
    for name, (master, pins) in routed.cells.items():
        if name not in removed:
            check[name] = (master, {pin: list(nets) for pin, nets in pins.items()})
    for _, instance, pin, _, new_net in patch:
        check[instance][1][pin] = [new_net]
    for cell, master, connections, _ in new_cells:
        check[cell] = (master, {pin: [net] for pin, net in connections.items()})
    patched = Netlist.__new__(Netlist)
    patched.__dict__.update(routed.__dict__)
    patched.cells = check
    # Fresh patterns, since the patch was built on the first ones
    patched_simulation = Simulation(patched, macro_outputs, held, arguments.seed + 1)
    fresh_simulation = Simulation(after, macro_outputs, held, arguments.seed + 1)
    patched_ends = {key: net for key, net in endpoints(patched, data_pins).items() if key in ends["routed"]}
    if set(patched_ends) != set(ends["after"]):
        sys.exit("FAIL: the patched routed netlist has other endpoints than the patched synthesis")
    differing = [key for key in ends["after"]
                 if fresh_simulation.value(ends["after"][key]) != patched_simulation.value(patched_ends[key])]
    if differing:
        sys.exit(f"FAIL: the patched routed netlist differs from the patched synthesis at {differing[:5]}")

    print(f"cells added               {len(new_cells)}")
    for cell, master, connections, source in new_cells:
        print(f"  added                   {cell} {master} (as {source})")
    print(f"cells removed             {len(removed)}")
    for name in sorted(removed):
        print(f"  removed                 {name} {routed.cells[name][0]}")
    print(f"nets added                {len(new_nets)}")
    print(f"nets removed              {len(dead_nets)}")
    print(f"nets with changed pins    {len(touched)}")
    print("patched routed netlist equals the patched synthesis at every endpoint")

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/eco_function_patch.py\n")
        for net in sorted(new_nets.values()):
            handle.write(f"net\t{net}\n")
        for cell, master, connections, _ in new_cells:
            handle.write(f"cell\t{cell}\t{master}\n")
            for pin, net in sorted(connections.items()):
                handle.write(f"pin\t{cell}\t{pin}\t{net}\n")
        for _, instance, pin, old_net, new_net in patch:
            handle.write(f"move\t{instance}\t{pin}\t{old_net}\t{new_net}\n")
        for name in sorted(removed):
            handle.write(f"remove\t{name}\n")
        for net in sorted(dead_nets):
            handle.write(f"drop\t{net}\n")
        for net in sorted(touched):
            handle.write(f"route\t{net}\n")


if __name__ == "__main__":
    main()
