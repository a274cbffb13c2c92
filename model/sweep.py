# ==========================================================================
# sweep.py: configurations that run every track registered and bypassed
# ==========================================================================

import random
from collections import deque

from bitmap import (CB_SELECT_WIDTH, CLUSTER_INPUTS, LUT_INPUTS, LUTS, SB_OUTPUTS, TRACKS, XBAR_WIDTH,
                    SiteConfig)
from fabric_model import (FabricModel, LAST_BIT, OUTPUT_EDGE, SITES, VALID_BIT, node_fields,
                          sb_source, site_number)
from operators import CB_READERS, READ_NODES, SB_READERS, site_frames

NODES       = SITES * SB_OUTPUTS
XBAR_ZERO   = (1 << XBAR_WIDTH) - 1
CB_ZERO     = (1 << CB_SELECT_WIDTH) - 1
OWN_OUTPUT  = CLUSTER_INPUTS
LUT_FANIN   = 4

# A unit whose head can read more is worth two targets while the tree grows.
FREE_WORTH  = 2

# Every site keeps one LUT with no input as a generator that any output may
# read, and the valid flag has a LUT of its own at site (0, 1).
GENERATOR   = LUTS - 1
VALID_LUT   = LUTS - 2
VALID_SITE  = site_number(0, 1)
VALID_NODE  = OUTPUT_EDGE[VALID_BIT]
ROOTS       = OUTPUT_EDGE[:VALID_BIT] + [OUTPUT_EDGE[LAST_BIT]]

# Builds tried for each plan, and rounds that move unplaced single outputs
# to the next plan
SEEDS       = 4
ROUNDS      = 8

# --------------------------------------------------------------------------
# Straight-on lines
# --------------------------------------------------------------------------


def _straight():
    return [sb_source(*node_fields(node), 0) for node in range(NODES)]


STRAIGHT = _straight()


def _successors():
    """The output whose straight-on wire is each output's track, or None."""
    successor = [None] * NODES
    for node, source in enumerate(STRAIGHT):
        if source[0] == "sb":
            successor[source[1]] = node
    return successor


SUCCESSOR = _successors()


def _positions():
    """Place of each output along its straight-on line, 0 at a tie or the stream."""
    position = [None] * NODES
    for start in range(NODES):
        chain = []
        node = start
        while position[node] is None and STRAIGHT[node][0] == "sb":
            chain.append(node)
            node = STRAIGHT[node][1]
        if position[node] is None:
            position[node] = 0
        value = position[node]
        for node in reversed(chain):
            value += 1
            position[node] = value
    return position


POSITION = _positions()


def live_straight(node):
    """True when the straight-on wire comes from another switch-box output."""
    return STRAIGHT[node][0] == "sb"

# --------------------------------------------------------------------------
# Plans
# --------------------------------------------------------------------------

# Three plans give each output every mode that a fault of its bypass cell
# needs. Along a line the first output has a tied straight-on wire, so the
# second needs the first registered when it is registered (plan
# "registered") and when it is bypassed (plan "alternate"), and the first
# is bypassed alone in plan "starts". A bound output reads its straight-on
# wire, so each line carries one signal from its first output to its end.
# An output with a tied straight-on wire and no successor stands alone. It
# is bypassed in one plan, first by the parity of its index, and moved to
# the next plan if that plan's tree cannot reach it.
PLANS = ("registered", "alternate", "starts")


def single(node):
    """True for an output on a tied wire whose track no successor carries on."""
    successor = SUCCESSOR[node]
    return (node in READ_NODES and POSITION[node] == 0
            and (successor is None or successor not in READ_NODES))


def initial_assignment():
    """Plan that bypasses each single output, by the parity of its index."""
    return {node: node % 2 for node in range(NODES) if single(node)}


def plan_modes(plan, assignment):
    """Enable and bound flag of every output under `plan`."""
    index = PLANS.index(plan)
    enable = [1] * NODES
    bound = [False] * NODES
    for node in range(NODES):
        position = POSITION[node]
        if single(node):
            enable[node] = int(assignment[node] != index)
        elif plan == "registered":
            enable[node] = int(position < 2 or position % 2 == 1)
            bound[node] = position >= 1
        elif plan == "alternate":
            enable[node] = int(position % 2 == 0)
            bound[node] = position >= 1
        else:
            enable[node] = int(position >= 1)
            bound[node] = position == 1
    enable[VALID_NODE] = 1
    bound[VALID_NODE] = False
    return enable, bound


def plan_targets(plan, assignment):
    """Outputs whose bypass cell the plan tests; each must reach the results."""
    index = PLANS.index(plan)
    if plan == "starts":
        nodes = [node for node in range(NODES) if POSITION[node] == 0 and
                 (not single(node) or assignment[node] == index)]
    else:
        nodes = list(range(NODES))
    return {node for node in nodes if node in READ_NODES and node != VALID_NODE}

# --------------------------------------------------------------------------
# Builder
# --------------------------------------------------------------------------


class Unit:
    """Outputs that carry one signal: a head and the outputs that pass or
    read its track in turn, up to the tail, whose track leaves the unit."""

    def __init__(self, members, free, value):
        self.members = members
        self.head = members[0]
        self.tail = members[-1]
        self.free = free
        self.value = value
        self.read = None
        self.consumer = None
        self.observed = False


class SweepConfiguration:
    """Grows a tree of reads back from the results so that every target
    output's track reaches them along one path.

    A unit whose head is free reads one source: the tail of another unit,
    through a turn or a pass, or a LUT of its own site whose cluster inputs
    read up to four tails. Each LUT is a parity of its inputs and its own
    output, so a change at any input reaches its output, and no track or LUT
    is read twice in the tree, so no change can cancel on its way to the
    results. Tails left unread are placed by augmenting paths, which move
    other tails to consumers that are free.
    """

    def __init__(self, plan, seed, assignment):
        self.plan = plan
        self.rng = random.Random(seed)
        self.enable, self.bound = plan_modes(plan, assignment)
        self.targets = plan_targets(plan, assignment)
        self.sites = [SiteConfig() for _ in range(SITES)]
        self.units = []
        self.unit_of = {}
        self.by_tail = {}
        self.lut_inputs = {}
        self.lut_head = {}
        self.cb_owner = {}
        self.site_units = {}
        self._units()

    # Units

    def free(self, node):
        return bool(self.enable[node]) and not self.bound[node] and node != VALID_NODE

    def _units(self):
        for node in sorted(READ_NODES):
            if node == VALID_NODE:
                continue
            if self.free(node) or not live_straight(node) or STRAIGHT[node][1] not in READ_NODES:
                members = [node]
                while True:
                    successor = SUCCESSOR[members[-1]]
                    if (successor is None or successor not in READ_NODES or self.free(successor)
                            or successor == VALID_NODE):
                        break
                    members.append(successor)
                value = sum(1 for member in members if member in self.targets)
                unit = Unit(members, self.free(node), value)
                self.units.append(unit)
                for member in members:
                    self.unit_of[member] = unit
                self.by_tail[unit.tail] = unit
                self.site_units.setdefault(self.site_of(node), []).append(unit)

    def open_unit(self, node):
        """The unobserved unit whose tail is `node`, or None."""
        unit = self.by_tail.get(node)
        if unit is None or unit.observed:
            return None
        return unit

    def constant(self, unit):
        """True when the unit carries a constant: a bypassed start on a tied
        wire, or a turn from such a unit."""
        while unit.free:
            if unit.read is None or unit.read[0] != "turn":
                return False
            unit = unit.read[2]
        return True

    def readable(self, reader, unit):
        """A unit with targets must carry a signal that toggles."""
        return reader.value == 0 or not self.constant(unit)

    def worth(self, unit):
        return unit.value + (FREE_WORTH if unit.free else 0)

    # Reads

    def site_of(self, node):
        x, y, _, _ = node_fields(node)
        return site_number(x, y)

    def turns(self, head):
        x, y, heading, k = node_fields(head)
        found = []
        for select in range(6):
            source = sb_source(x, y, heading, k, select)
            if source[0] == "sb":
                found.append((select, source[1]))
        return found

    def cb_reads(self, site, node):
        return CB_READERS[site].get(("sb", node), [])

    def spare_lut(self, site):
        for n in range(LUTS):
            if n == GENERATOR or (site == VALID_SITE and n == VALID_LUT):
                continue
            if (site, n) not in self.lut_head:
                return n
        return None

    def cb_open(self, site):
        """(worth, unit, input, select) for each open tail that a free cluster input of `site` reads."""
        found = []
        for source, readers in CB_READERS[site].items():
            if source[0] != "sb":
                continue
            unit = self.open_unit(source[1])
            if unit is None or unit.value + unit.free == 0:
                continue
            for i, select in readers:
                if (site, i) not in self.cb_owner:
                    found.append((self.worth(unit), unit, i, select))
        return found

    def fanin(self, site, n):
        """An even output reads output 0, which takes a sixth input in mode 0."""
        head = self.lut_head[(site, n)].head
        return LUT_FANIN + (1 - node_fields(head)[3] % 2)

    def take(self, unit, consumer, pending):
        unit.consumer = consumer
        unit.observed = True
        pending.append(unit)

    def connect_cb(self, site, n, unit, i, select, pending):
        self.cb_owner[(site, i)] = unit
        self.lut_inputs[(site, n)][i] = unit
        self.sites[site].cb_select[i] = select
        self.take(unit, ("cb", site, i, n), pending)

    def fill(self, site, n, pending):
        chosen = set()
        candidates = self.cb_open(site)
        self.rng.shuffle(candidates)
        candidates.sort(key=lambda item: -item[0])
        for _, unit, i, select in candidates:
            if len(self.lut_inputs[(site, n)]) >= self.fanin(site, n):
                break
            if unit.observed or (site, i) in self.cb_owner or id(unit) in chosen:
                continue
            chosen.add(id(unit))
            self.connect_cb(site, n, unit, i, select, pending)

    def choose_read(self, unit, pending):
        head = unit.head
        site = self.site_of(head)
        turns = []
        for select, node in self.turns(head):
            other = self.open_unit(node)
            if other is not None and other.value + other.free > 0 and self.readable(unit, other):
                turns.append((self.worth(other), self.rng.random(), select, other))
        n = self.spare_lut(site)
        lut_worth = 0
        if n is not None:
            best = {}
            for worth, other, _, _ in self.cb_open(site):
                best[id(other)] = worth
            fanin = LUT_FANIN + (1 - node_fields(head)[3] % 2)
            lut_worth = sum(sorted(best.values(), reverse=True)[:fanin])
        turn = max(turns) if turns else None
        if n is not None and lut_worth > 0 and (turn is None or lut_worth > turn[0]):
            unit.read = ("lut", n)
            self.lut_head[(site, n)] = unit
            self.lut_inputs[(site, n)] = {}
            self.fill(site, n, pending)
        elif turn is not None:
            unit.read = ("turn", turn[2], turn[3])
            self.take(turn[3], ("head", unit, turn[2]), pending)
        else:
            unit.read = ("generator",)

    def grow(self, pending):
        while pending:
            unit = pending.popleft()
            if unit.free and unit.read is None:
                self.choose_read(unit, pending)

    # Augmenting paths

    def parent(self, unit):
        consumer = unit.consumer
        if consumer is None or consumer[0] == "root":
            return None
        if consumer[0] == "head":
            return consumer[1]
        return self.lut_head[(consumer[1], consumer[3])]

    def below(self, unit, ancestor):
        """True when `unit` hangs under `ancestor` in the tree."""
        seen = 0
        while unit is not None and seen < len(self.units):
            if unit is ancestor:
                return True
            unit = self.parent(unit)
            seen += 1
        return False

    def homes(self, unit):
        """Consumers that could read the tail of `unit`: (kind, ..., displaced unit or None)."""
        tail = unit.tail
        found = []
        for reader, select in SB_READERS.get(("sb", tail), []):
            owner = self.unit_of.get(reader)
            if owner is None or owner.head != reader or not owner.free:
                continue
            if not self.readable(owner, unit):
                continue
            if not owner.observed:
                if owner.read is None:
                    found.append((("head", owner, select), owner))
            elif owner.read is None or owner.read[0] == "generator":
                found.append((("head", owner, select), None))
            elif owner.read[0] == "turn" and owner.read[2] is not unit:
                found.append((("head", owner, select), owner.read[2]))
            elif owner.read[0] == "lut":
                found += self.swaps(owner, select)
        for site in range(SITES):
            readers = self.cb_reads(site, tail)
            if not readers:
                continue
            luts = [n for (s, n), head in self.lut_head.items() if s == site and head.observed]
            for i, select in readers:
                holder = self.cb_owner.get((site, i))
                if holder is not None:
                    n = holder.consumer[3]
                    found.append((("cb", site, i, n, select), holder))
                    continue
                for n in luts:
                    if len(self.lut_inputs[(site, n)]) < self.fanin(site, n):
                        found.append((("cb", site, i, n, select), None))
                        break
                else:
                    n = self.spare_lut(site)
                    if n is None:
                        continue
                    for other in self.units:
                        if (other.observed and other.free and self.site_of(other.head) == site
                                and other.read is not None and other.read[0] == "generator"):
                            found.append((("newlut", site, i, n, select, other), None))
                            break
        return found

    def swaps(self, owner, select):
        """`owner` reads the tail and another free output of its site takes over its LUT."""
        site = self.site_of(owner.head)
        n = owner.read[1]
        size = len(self.lut_inputs[(site, n)])
        found = []
        for other in self.site_units.get(site, []):
            if other is owner or not other.free:
                continue
            if LUT_FANIN + (1 - node_fields(other.head)[3] % 2) < size:
                continue
            if other.observed and other.read is not None and other.read[0] == "generator":
                found.append((("swap", owner, select, n, other), None))
            elif not other.observed and other.read is None:
                found.append((("swap", owner, select, n, other), other))
        return found

    def host(self, consumer):
        if consumer[0] == "head":
            return consumer[1]
        if consumer[0] == "newlut":
            return consumer[5]
        if consumer[0] == "swap":
            return consumer[1]
        return self.lut_head[(consumer[1], consumer[3])]

    def augment(self, start, limit=6000):
        """Give `start` a consumer, moving other tails along one path."""
        parents = {id(start): None}
        queue = deque([start])
        steps = 0
        while queue and steps < limit:
            unit = queue.popleft()
            path = self.path_units(parents, unit)
            for consumer, displaced in self.homes(unit):
                steps += 1
                host = self.host(consumer)
                if any(host is other or self.below(host, other) for other in path):
                    continue
                if displaced is not None and id(displaced) in parents:
                    continue
                if displaced is None:
                    saved = self.snapshot()
                    self.apply_path(parents, unit, consumer)
                    if self.connected():
                        return True
                    self.restore(saved)
                    continue
                parents[id(displaced)] = (unit, consumer)
                queue.append(displaced)
        return False

    def snapshot(self):
        units = [(unit.read, unit.consumer, unit.observed) for unit in self.units]
        inputs = {key: dict(value) for key, value in self.lut_inputs.items()}
        selects = [list(site.cb_select) for site in self.sites]
        return units, inputs, dict(self.lut_head), dict(self.cb_owner), selects

    def restore(self, saved):
        units, inputs, heads, owners, selects = saved
        for unit, (read, consumer, observed) in zip(self.units, units):
            unit.read, unit.consumer, unit.observed = read, consumer, observed
        self.lut_inputs, self.lut_head, self.cb_owner = inputs, heads, owners
        for site, values in zip(self.sites, selects):
            site.cb_select = values

    def connected(self):
        """True when every observed unit hangs under a result, once."""
        try:
            reached = self.post_order()
        except RuntimeError:
            return False
        return len(reached) == sum(1 for unit in self.units if unit.observed)

    def path_units(self, parents, unit):
        path = [unit]
        step = parents[id(unit)]
        while step is not None:
            path.append(step[0])
            step = parents[id(step[0])]
        return path

    def apply_path(self, parents, unit, consumer):
        chain = [(unit, consumer)]
        step = parents[id(unit)]
        while step is not None:
            chain.append(step)
            step = parents[id(step[0])]
        pending = deque()
        for moved, target in chain:
            self.place(moved, target, pending)
        self.grow(pending)

    def place(self, unit, consumer, pending):
        """Consumer `consumer` drops what it read and reads the tail of `unit`."""
        if consumer[0] == "head":
            host, select = consumer[1], consumer[2]
            host.read = ("turn", select, unit)
            self.take(unit, ("head", host, select), pending)
        elif consumer[0] == "swap":
            _, host, select, n, other = consumer
            site = self.site_of(host.head)
            other.read = ("lut", n)
            self.lut_head[(site, n)] = other
            host.read = ("turn", select, unit)
            self.take(unit, ("head", host, select), pending)
        elif consumer[0] == "newlut":
            _, site, i, n, select, host = consumer
            host.read = ("lut", n)
            self.lut_head[(site, n)] = host
            self.lut_inputs[(site, n)] = {}
            self.connect_cb(site, n, unit, i, select, pending)
        else:
            _, site, i, n, select = consumer
            self.lut_inputs[(site, n)].pop(i, None)
            self.connect_cb(site, n, unit, i, select, pending)

    def children(self, unit):
        if unit.read is None or unit.read[0] == "generator":
            return []
        if unit.read[0] == "turn":
            return [unit.read[2]]
        site = self.site_of(unit.head)
        return list(self.lut_inputs[(site, unit.read[1])].values())

    def prune(self):
        """Drop every subtree that holds no target, so that its readers are free again."""
        carried = {}
        for unit in self.post_order():
            carried[id(unit)] = unit.value + sum(carried[id(child)] for child in self.children(unit))
        for unit in self.units:
            if unit.observed and unit.consumer[0] != "root" and carried.get(id(unit), 0) == 0:
                self.drop(unit)

    def post_order(self):
        """Observed units, each after every unit that it reads."""
        order = []
        placed = set()
        for root in self.units:
            if not root.observed or root.consumer[0] != "root":
                continue
            stack = [(root, False)]
            while stack:
                unit, expanded = stack.pop()
                if expanded:
                    order.append(unit)
                    continue
                if id(unit) in placed:
                    raise RuntimeError("a unit is read twice in the tree")
                placed.add(id(unit))
                stack.append((unit, True))
                stack += [(child, False) for child in self.children(unit)]
        return order

    def drop(self, unit):
        if not unit.observed:
            return
        stack = [unit]
        order = []
        while stack:
            current = stack.pop()
            order.append(current)
            stack += self.children(current)
        for current in reversed(order):
            self.release(current)

    def release(self, unit):
        site = self.site_of(unit.head)
        if unit.read is not None and unit.read[0] == "lut":
            del self.lut_head[(site, unit.read[1])]
            del self.lut_inputs[(site, unit.read[1])]
        unit.read = None
        consumer = unit.consumer
        if consumer[0] == "head" and consumer[1].read is not None and consumer[1].read[0] == "turn":
            if consumer[1].read[2] is unit:
                consumer[1].read = ("generator",)
        elif consumer[0] == "cb":
            _, cb_site, i, n = consumer
            self.cb_owner.pop((cb_site, i), None)
            if (cb_site, n) in self.lut_inputs:
                self.lut_inputs[(cb_site, n)].pop(i, None)
        unit.consumer = None
        unit.observed = False

    def missing_units(self):
        return [unit for unit in self.units if not unit.observed and unit.value > 0]

    def missing(self):
        return sorted(node for node in self.targets if not self.unit_of[node].observed)

    # Configuration

    def finish(self):
        selected = {}
        for unit in self.units:
            for member in unit.members[1:]:
                selected[member] = 0
            if unit.read is None or unit.read[0] == "generator":
                selected[unit.head] = 6 + GENERATOR
            elif unit.read[0] == "lut":
                selected[unit.head] = 6 + unit.read[1]
            else:
                selected[unit.head] = unit.read[1]
            if not unit.free:
                selected[unit.head] = 0 if live_straight(unit.head) else 6 + GENERATOR
        selected[VALID_NODE] = 6 + VALID_LUT

        for node in range(NODES):
            x, y, heading, k = node_fields(node)
            config = self.sites[site_number(x, y)]
            output = TRACKS * heading + k
            if node not in selected:
                tied = self.bound[node] or not self.enable[node]
                selected[node] = 0 if tied and live_straight(node) else 6 + GENERATOR
            config.sb_select[output] = selected[node]
            config.sb_enable[output] = self.enable[node]

        for site in range(SITES):
            config = self.sites[site]
            for i in range(CLUSTER_INPUTS):
                if (site, i) not in self.cb_owner:
                    config.cb_select[i] = CB_ZERO
            for n in range(LUTS):
                inputs = sorted(self.lut_inputs.get((site, n), {}))
                config.xbar[n] = ([OWN_OUTPUT + 2 * n] + inputs
                                  + [XBAR_ZERO] * (LUT_INPUTS - 1 - len(inputs)))
                head = self.lut_head.get((site, n))
                six = head is not None and node_fields(head.head)[3] % 2 == 0
                config.lut_mode[n] = 0 if six else 1
                config.lut_table[n] = accumulator_table(1)
        valid = self.sites[VALID_SITE]
        valid.xbar[VALID_LUT] = [XBAR_ZERO] * LUT_INPUTS
        valid.lut_table[VALID_LUT] = 0xFFFF_FFFF

    def settle_inversions(self, cycles=96, rounds=8):
        """Flip the inversion of every LUT whose output holds, until none does.

        A LUT computes x' = x ^ p ^ c for the parity p of its inputs, so with
        p constant it toggles only for c = ~p.
        """
        for _ in range(rounds):
            held = self.held_luts(cycles)
            if not held:
                return []
            for site, n in held:
                self.sites[site].lut_table[n] ^= (1 << 64) - 1
        return self.held_luts(cycles)

    def held_luts(self, cycles):
        model = FabricModel(self.frames())
        seen = {}
        for cycle in range(cycles):
            model.step()
            if cycle < cycles // 2:
                continue
            for site in range(SITES):
                for n in range(LUTS):
                    if site == VALID_SITE and n == VALID_LUT:
                        continue
                    seen.setdefault((site, n), set()).add(model.register("cluster", site, 2 * n))
        return [key for key, values in seen.items() if len(values) < 2]

    def frames(self):
        return site_frames(self.sites)

    def build(self):
        pending = deque()
        for unit in self.units:
            if unit.tail in ROOTS:
                self.take(unit, ("root",), pending)
        self.grow(pending)
        self.prune()
        progress = True
        while progress:
            progress = False
            for unit in self.missing_units():
                if not unit.observed and self.augment(unit):
                    progress = True
                    self.prune()
        self.finish()
        held = self.settle_inversions()
        return self.missing(), held


def accumulator_table(invert):
    """Parity of all six inputs, inverted when `invert` is 1.

    In mode 0 output 0 is the six-input parity; in mode 1 both outputs are
    the parity of inputs 0 to 4, and output 1 is that in mode 0 too, but
    inverted once more by the address bit of input 5.
    """
    table = 0
    for address in range(64):
        if (bin(address).count("1") + invert) % 2:
            table |= 1 << address
    return table


# --------------------------------------------------------------------------
# Sweep
# --------------------------------------------------------------------------


def build_sweep():
    """One configuration a plan, each with every target in its tree.

    Returns the configurations and the targets that none could reach.
    """
    assignment = initial_assignment()
    for _ in range(ROUNDS):
        built = []
        moved = False
        for index, plan in enumerate(PLANS):
            best = None
            for seed in range(1, SEEDS + 1):
                configuration = SweepConfiguration(plan, seed, assignment)
                missing, held = configuration.build()
                if best is None or (len(missing), len(held)) < (len(best[1]), len(best[2])):
                    best = (configuration, missing, held)
                if not missing and not held:
                    break
            built.append(best)
            for node in best[1]:
                if single(node) and assignment[node] == index:
                    assignment[node] = (index + 1) % len(PLANS)
                    moved = True
        if not moved:
            break
    missing = sorted({node for _, nodes, _ in built for node in nodes})
    return [configuration for configuration, _, _ in built], missing


def bypass_faults(enable):
    """Faults of the bypass cells that the modes `enable` can show.

    A registered output shows its register's enable stuck at 0 and, if its
    straight-on wire is live, the inverted enable stuck at 1; a bypassed
    output the opposite two.
    """
    faults = []
    for node in sorted(READ_NODES - {VALID_NODE}):
        change = "1" if enable[node] else "0"
        faults.append(("sb_registered", node, "10"[enable[node]]))
        if live_straight(node):
            faults.append(("sb_bypass", node, change))
    return faults


def required_faults():
    """Every bypass-cell fault that some free-running configuration can show."""
    return set(bypass_faults([1] * NODES)) | set(bypass_faults([0] * NODES))
