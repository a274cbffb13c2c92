# ==========================================================================
# operators.py: operator configurations and a small router
# ==========================================================================

import random
import sys
from collections import deque
from dataclasses import dataclass, field

from bitmap import (CB_CHOICES, CB_SELECT_WIDTH, CLUSTER_INPUTS, CLUSTER_OUTPUTS, FRAMES,
                    LUT_INPUTS, LUTS, SB_OUTPUTS, SB_SELECT_WIDTH, SITES_PER_TILE, TRACKS,
                    XBAR_WIDTH, SiteConfig, tile_site_position)
from fabric_model import (LAST_BIT, NORTH, OUTPUT_EDGE, SITE_COLUMNS, SITES, STREAM_BITS,
                          VALID_BIT, cb_source, node_fields, node_number, sb_source, site_number)

SB_SELECTS = 1 << SB_SELECT_WIDTH
CB_SELECTS = 1 << CB_SELECT_WIDTH
XBAR_ZERO  = (1 << XBAR_WIDTH) - 1
NODES      = SITES * SB_OUTPUTS

# --------------------------------------------------------------------------
# Routing graph
# --------------------------------------------------------------------------


def _routing_graph():
    sb_readers = {}
    predecessors = [[] for _ in range(NODES)]
    for node in range(NODES):
        x, y, heading, k = node_fields(node)
        for select in range(SB_SELECTS):
            source = sb_source(x, y, heading, k, select)
            if source[0] == "zero":
                continue
            sb_readers.setdefault(source, []).append((node, select))
            if source[0] == "sb":
                predecessors[node].append(source[1])

    cb_readers = [dict() for _ in range(SITES)]
    for site in range(SITES):
        y, x = divmod(site, SITE_COLUMNS)
        for i in range(CLUSTER_INPUTS):
            for select in range(CB_SELECTS):
                source = cb_source(x, y, i, select)
                if source[0] != "zero":
                    cb_readers[site].setdefault(source, []).append((i, select))
    return sb_readers, predecessors, cb_readers


SB_READERS, PREDECESSORS, CB_READERS = _routing_graph()


def _read_nodes():
    """Outputs whose track some multiplexer reads, or the results."""
    nodes = set(OUTPUT_EDGE)
    for source in SB_READERS:
        if source[0] == "sb":
            nodes.add(source[1])
    for readers in CB_READERS:
        for source in readers:
            if source[0] == "sb":
                nodes.add(source[1])
    return nodes


# The rest leave the array at its north, east or west edge.
READ_NODES = _read_nodes()


def site_frames(sites):
    """Each frame's four site configurations, from a list by site number."""
    frames = []
    for frame in range(FRAMES):
        tile = []
        for s in range(SITES_PER_TILE):
            x, y = tile_site_position(frame, s)
            tile.append(sites[site_number(x, y)])
        frames.append(tile)
    return frames


def plane(node):
    """Every turn and tap keeps the track index modulo 4."""
    return node_fields(node)[3] % 4


class RouteError(Exception):
    pass

# --------------------------------------------------------------------------
# Layout under construction
# --------------------------------------------------------------------------


@dataclass
class Layout:
    rng: random.Random
    sites: dict = field(default_factory=dict)
    owner: dict = field(default_factory=dict)
    cb_used: set = field(default_factory=set)
    lut_used: set = field(default_factory=set)

    def __post_init__(self):
        for site in range(SITES):
            y, x = divmod(site, SITE_COLUMNS)
            self.sites[(x, y)] = SiteConfig()

    def site_config(self, site):
        y, x = divmod(site, SITE_COLUMNS)
        return self.sites[(x, y)]

    def free(self, node):
        return node not in self.owner

    def claim(self, path, name):
        for node, select in path:
            if node in self.owner:
                raise RouteError(f"output {node_fields(node)} claimed twice")
            self.owner[node] = name
            x, y, heading, k = node_fields(node)
            config = self.sites[(x, y)]
            config.sb_select[TRACKS * heading + k] = select
            config.sb_enable[TRACKS * heading + k] = 1

    def frames(self):
        frames = []
        for frame in range(FRAMES):
            frames.append([self.sites[tile_site_position(frame, s)] for s in range(SITES_PER_TILE)])
        return frames

# --------------------------------------------------------------------------
# Path enumeration
# --------------------------------------------------------------------------


@dataclass
class Option:
    """One way to route a net: the resources it takes and what it sets."""
    resources: frozenset
    path: list
    sink: int = None
    cb_input: tuple = None


@dataclass
class Net:
    name: str
    options: list
    chosen: Option = None


class PathFinder:
    """Simple paths through an exact number of free switch-box registers."""

    def __init__(self, layout):
        self.layout = layout
        self.distance_cache = {}

    def distances(self, target, limit):
        key = (target, limit)
        if key not in self.distance_cache:
            distance = {target: 0}
            queue = deque([target])
            while queue:
                node = queue.popleft()
                if distance[node] >= limit:
                    continue
                for previous in PREDECESSORS[node]:
                    if previous not in distance and self.layout.free(previous):
                        distance[previous] = distance[node] + 1
                        queue.append(previous)
            self.distance_cache[key] = distance
        return self.distance_cache[key]

    def paths(self, source, target, hops):
        """Every path [(node, select), ...] of `hops` registers from `source` to `target`."""
        if hops < 1 or not self.layout.free(target):
            return []
        distance = self.distances(target, hops - 1)
        found = []

        def extend(wire, level, path, seen):
            for node, select in SB_READERS.get(wire, []):
                if node in seen or distance.get(node, hops) > hops - level:
                    continue
                if level == hops:
                    if node == target:
                        found.append(path + [(node, select)])
                    continue
                seen.add(node)
                extend(("sb", node), level + 1, path + [(node, select)], seen)
                seen.discard(node)

        extend(source, 1, [], set())
        return found

    def sink_options(self, sources, sinks, hops):
        options = []
        for source in sources:
            for sink in sinks:
                for path in self.paths(source, sink, hops):
                    options.append(Option(frozenset(node for node, _ in path), path, sink=sink))
        return options

    def cb_options(self, source, site, hops):
        """Ways for `source` to reach a cluster input of `site` through `hops` registers."""
        options = []
        if hops == 0:
            for i, select in CB_READERS[site].get(source, []):
                if (site, i) not in self.layout.cb_used:
                    options.append(Option(frozenset([("cb", site, i)]), [], cb_input=(i, select)))
            return options
        for wire, readers in CB_READERS[site].items():
            if wire[0] != "sb":
                continue
            for path in self.paths(source, wire[1], hops):
                nodes = frozenset(node for node, _ in path)
                for i, select in readers:
                    if (site, i) not in self.layout.cb_used:
                        resources = nodes | {("cb", site, i)}
                        options.append(Option(resources, path, cb_input=(i, select)))
        return options

# --------------------------------------------------------------------------
# Exact search
# --------------------------------------------------------------------------


def choose_options(nets, rng, required=(), step_limit=2000):
    """Pick one option a net so that no resource is taken twice.

    Every resource in `required` must be taken by some net. The search
    branches on the net or required resource with the fewest options left,
    as in an exact cover. Returns False when the step limit is reached or no
    choice exists.
    """
    users = {}
    for n, net in enumerate(nets):
        for o, option in enumerate(net.options):
            for resource in option.resources:
                users.setdefault(resource, []).append((n, o))
    required = list(required)
    if any(resource not in users for resource in required):
        return False
    alive = [set(range(len(net.options))) for net in nets]
    chosen = {}
    covered = set()
    steps = 0

    def conflicts(n, o):
        hit = []
        for resource in nets[n].options[o].resources:
            for other, p in users[resource]:
                if other != n and other not in chosen and p in alive[other]:
                    hit.append((other, p))
        return hit

    def candidates():
        """The branch with the fewest (net, option) pairs."""
        best = None
        for n in range(len(nets)):
            if n not in chosen:
                pairs = [(n, o) for o in alive[n]]
                if best is None or len(pairs) < len(best):
                    best = pairs
        for resource in required:
            if resource not in covered:
                pairs = [(n, o) for n, o in users[resource] if n not in chosen and o in alive[n]]
                if best is None or len(pairs) < len(best):
                    best = pairs
        return best

    def search():
        nonlocal steps
        if len(chosen) == len(nets):
            return all(resource in covered for resource in required)
        steps += 1
        if steps > step_limit:
            return False
        pairs = candidates()
        rng.shuffle(pairs)
        pairs.sort(key=lambda pair: len(conflicts(*pair)))
        for n, o in pairs:
            removed = conflicts(n, o)
            for other, p in removed:
                alive[other].discard(p)
            if all(alive[other] for other, _ in removed):
                chosen[n] = o
                kept = alive[n]
                alive[n] = {o}
                newly = nets[n].options[o].resources - covered
                covered.update(newly)
                if search():
                    return True
                covered.difference_update(newly)
                alive[n] = kept
                del chosen[n]
            for other, p in removed:
                alive[other].add(p)
            if steps > step_limit:
                return False
        return False

    limit = sys.getrecursionlimit()
    sys.setrecursionlimit(max(limit, 4 * len(nets) + 100))
    try:
        found = search()
    finally:
        sys.setrecursionlimit(limit)
    if found:
        for n, o in chosen.items():
            nets[n].chosen = nets[n].options[o]
    return found


def components(nets):
    """Groups of nets whose options can share a resource."""
    parent = list(range(len(nets)))

    def root(n):
        while parent[n] != n:
            parent[n] = parent[parent[n]]
            n = parent[n]
        return n

    holder = {}
    for n, net in enumerate(nets):
        for option in net.options:
            for resource in option.resources:
                if resource in holder:
                    parent[root(n)] = root(holder[resource])
                else:
                    holder[resource] = n
    # Groups come in order of their first net, whatever roots the merges picked
    groups = {}
    for n, net in enumerate(nets):
        groups.setdefault(root(n), []).append(net)
    return list(groups.values())


def route(layout, nets, required=(), attempts=12):
    """Choose and claim a route for every net, or raise RouteError."""
    empty = [net.name for net in nets if not net.options]
    if empty:
        raise RouteError(f"no path for {', '.join(empty[:6])}")
    for group in components(nets):
        resources = {resource for net in group for option in net.options
                     for resource in option.resources}
        group_required = [resource for resource in required if resource in resources]
        if not any(choose_options(group, layout.rng, group_required) for _ in range(attempts)):
            names = ", ".join(net.name for net in group[:4])
            raise RouteError(f"no disjoint choice for {len(group)} nets ({names}, ...)")
    for net in nets:
        layout.claim(net.chosen.path, net.name)


# --------------------------------------------------------------------------
# LUTs
# --------------------------------------------------------------------------


@dataclass
class LutJob:
    """One LUT in mode 1: its input sources, the functions of its two outputs and their sinks.

    An input is a source key, or ("own", m) for the LUT's own output register m.
    sinks[m] lists the outputs that may take output m, or is None. With
    `interchangeable` both outputs compute the same function.
    """
    name: str
    inputs: list
    functions: tuple
    sinks: tuple
    interchangeable: bool = False
    sites: list = None
    site: int = None
    lut: int = None
    nets: list = None


def lut_table(functions, input_count):
    """Output 0 in T[31:0] and output 1 in T[63:32], each of the low input bits."""
    table = 0
    for address in range(32):
        bits = [(address >> j) & 1 for j in range(input_count)]
        for m in range(2):
            if functions[m] is not None and functions[m](bits):
                table |= 1 << (32 * m + address)
    return table


def place_lut(layout, finder, job, depth):
    """Pick a site, a LUT and the register split so that every net has a path.

    Returns the nets of the job's routed inputs and outputs.
    """
    routed = [source for source in job.inputs if source[0] != "own"]
    sites = job.sites if job.sites is not None else list(range(SITES))
    for site in sites:
        free_luts = [n for n in range(LUTS) if (site, n) not in layout.lut_used]
        if not free_luts:
            continue
        n = free_luts[0]
        for hops_in in range(depth - 3):
            hops_out = depth - 3 - hops_in
            nets = []
            for source in routed:
                options = finder.cb_options(source, site, hops_in)
                nets.append(Net(f"{job.name} input {source}", options))
            for m, sinks in enumerate(job.sinks):
                if sinks is None:
                    continue
                outputs = [0, 1] if job.interchangeable else [m]
                clusters = [("cluster", site, 2 * n + output) for output in outputs]
                nets.append(Net(job.name, finder.sink_options(clusters, sinks, hops_out)))
            if all(net.options for net in nets):
                job.site = site
                job.lut = n
                job.nets = nets
                layout.lut_used.add((site, n))
                return nets
    raise RouteError(f"no place for {job.name}")


def commit_lut(layout, job):
    """Set cluster inputs, crossbar and table once the job's nets are routed."""
    config = layout.site_config(job.site)
    n = job.lut
    routed = [source for source in job.inputs if source[0] != "own"]
    cb_for_source = {}
    for source, net in zip(routed, job.nets):
        i, select = net.chosen.cb_input
        config.cb_select[i] = select
        layout.cb_used.add((job.site, i))
        cb_for_source[source] = i
    for j, source in enumerate(job.inputs):
        if source[0] == "own":
            config.xbar[n][j] = CLUSTER_INPUTS + 2 * n + source[1]
        else:
            config.xbar[n][j] = cb_for_source[source]

    # Crossbar selects past the used inputs are random, since the table ignores them
    for j in range(len(job.inputs), LUT_INPUTS):
        config.xbar[n][j] = layout.rng.randrange(1 << XBAR_WIDTH)
    config.lut_table[n] = lut_table(job.functions, len(job.inputs))
    config.lut_mode[n] = 1

# --------------------------------------------------------------------------
# Unused resources
# --------------------------------------------------------------------------


def fill_unused(layout, cluster_fill):
    """Give every unused part a legal value, with every switch-box output registered.

    With `cluster_fill` the unused switch-box outputs select cluster outputs,
    otherwise any input.
    """
    rng = layout.rng
    for site in range(SITES):
        y, x = divmod(site, SITE_COLUMNS)
        config = layout.sites[(x, y)]
        for output in range(SB_OUTPUTS):
            heading, k = divmod(output, TRACKS)
            if layout.free(node_number(x, y, heading, k)):
                if cluster_fill:
                    config.sb_select[output] = 6 + rng.randrange(LUTS)
                else:
                    config.sb_select[output] = rng.randrange(SB_SELECTS)
                config.sb_enable[output] = 1
        for i in range(CLUSTER_INPUTS):
            if (site, i) not in layout.cb_used:
                config.cb_select[i] = rng.randrange(CB_SELECTS)
        for n in range(LUTS):
            if (site, n) not in layout.lut_used:
                config.xbar[n] = [rng.randrange(1 << XBAR_WIDTH) for _ in range(LUT_INPUTS)]
                config.lut_table[n] = rng.getrandbits(64)
                config.lut_mode[n] = rng.getrandbits(1)


def fill_toggling(layout):
    """Every LUT an inverted XOR fed by its own output register, so both outputs toggle."""
    inverted_xor = 0
    for address in range(64):
        if bin(address).count("1") % 2 == 0:
            inverted_xor |= 1 << address
    for site in range(SITES):
        config = layout.site_config(site)
        for n in range(LUTS):
            config.xbar[n] = [CLUSTER_INPUTS + 2 * n] + [XBAR_ZERO] * (LUT_INPUTS - 1)
            config.lut_table[n] = inverted_xor
            config.lut_mode[n] = 0
            layout.lut_used.add((site, n))
        for i in range(CLUSTER_INPUTS):
            config.cb_select[i] = layout.rng.randrange(CB_CHOICES)
            layout.cb_used.add((site, i))

# --------------------------------------------------------------------------
# Operators
# --------------------------------------------------------------------------


@dataclass
class Operator:
    """A configured fabric and the beat function that it computes.

    terms[bit] = (input bits, function) gives each result bit; result bits
    without a term are 0.
    """
    name: str
    depth: int
    frames: list
    terms: dict
    merge_last: bool = False

    def reference(self, beats):
        results = []
        odd = 0
        for last, data in beats:
            out = 0
            for bit, (inputs, function) in self.terms.items():
                if function([(data >> i) & 1 for i in inputs]):
                    out |= 1 << bit
            if self.merge_last:
                results.append((last & odd, out))
                odd ^= last
            else:
                results.append((last, out))
        return results


def _copy(bits):
    return bits[0]


def _invert(bits):
    return 1 - bits[0]


def _xor2(bits):
    return bits[0] ^ bits[1]


def _parity_next(bits):
    valid, last, odd = bits[:3]
    return odd ^ (valid & last)


def _merged_last(bits):
    valid, last, odd = bits[:3]
    return valid & last & odd


DATA_SINKS = OUTPUT_EDGE[:STREAM_BITS]


def _plane_sinks(bit):
    return [sink for sink in DATA_SINKS if plane(sink) == bit % 4]


def _input_site(bit):
    """Row-0 site where stream bit `bit` enters, then every other site."""
    first = site_number(bit // 16, 0)
    return [first] + [site for site in range(SITES) if site != first]


def _design(layout, depth, wire_bits, jobs, flag_wires):
    """Route stream bits, LUT jobs and flags; returns the result terms.

    A stream bit in `wire_bits` goes through switch boxes only, to any result
    bit of its plane, and a job's output to any result bit that it lists. The
    router picks the positions because every bit enters and leaves at row 0,
    and the fixed placements tried there found no disjoint routes of one depth.
    """
    finder = PathFinder(layout)
    nets = []
    for job in jobs:
        nets += place_lut(layout, finder, job, depth)
    wire_nets = []
    for bit in wire_bits:
        net = Net(f"bit {bit}", finder.sink_options([("in", bit)], _plane_sinks(bit), depth - 1))
        wire_nets.append((bit, net))
    for bit in flag_wires:
        options = finder.sink_options([("in", bit)], [OUTPUT_EDGE[bit]], depth - 1)
        wire_nets.append((bit, Net(f"flag {bit}", options)))
    all_nets = nets + [net for _, net in wire_nets]
    routed_outputs = sum(1 for job in jobs for sinks in job.sinks
                         if sinks is not None and set(sinks) <= set(DATA_SINKS))
    required = DATA_SINKS if len(wire_bits) + routed_outputs == STREAM_BITS else ()
    route(layout, all_nets, required)
    for job in jobs:
        commit_lut(layout, job)

    terms = {}
    for bit, net in wire_nets:
        if bit < STREAM_BITS:
            terms[OUTPUT_EDGE.index(net.chosen.sink)] = ([bit], _copy)
    for job in jobs:
        inputs = [source[1] for source in job.inputs if source[0] == "in"]
        for net in job.nets:
            if net.chosen.sink is not None and net.chosen.sink in DATA_SINKS:
                terms[OUTPUT_EDGE.index(net.chosen.sink)] = (inputs, job.functions[0])
    return terms


def _build(name, seed, plan, attempts=8):
    """Run `plan` on a fresh layout, with a new seed after a routing failure."""
    errors = []
    for attempt in range(attempts):
        layout = Layout(random.Random(seed * 7919 + attempt))
        try:
            terms = plan(layout)
            return layout, terms
        except RouteError as error:
            errors.append(str(error))
    raise RouteError(f"{name}: {errors[-1]} after {attempts} attempts")


# Valid and last need five registers to come back down column 0, so no
# operator is shorter than six cycles from edge to edge.
OPERATOR_DEPTH = 6

# Identity

IDENTITY_INVERTED = (5, 10)


def _identity_data():
    """Bits 5 and 10 of each column inverted through a LUT, the others routed."""
    jobs = []
    for bit in range(STREAM_BITS):
        if bit % 16 in IDENTITY_INVERTED:
            jobs.append(LutJob(f"bit {bit}", [("in", bit)], (_invert, _invert),
                               (_plane_sinks(bit), None), interchangeable=True,
                               sites=_input_site(bit)))
    wires = [bit for bit in range(STREAM_BITS) if bit % 16 not in IDENTITY_INVERTED]
    return wires, jobs


def build_identity(seed=1):
    """Every bit to a result bit of its plane, 16 of them inverted."""

    def plan(layout):
        wires, jobs = _identity_data()
        terms = _design(layout, OPERATOR_DEPTH, wires, jobs, [VALID_BIT, LAST_BIT])
        fill_unused(layout, cluster_fill=False)
        return terms

    layout, terms = _build("identity", seed, plan)
    return Operator("identity", OPERATOR_DEPTH, layout.frames(), terms)

# Second

SECOND_XOR = (2, 7, 13)


def build_second(seed=2):
    """Bits 2, 7 and 13 of each column XORed with their neighbour, the others routed."""

    def plan(layout):
        jobs = []
        for bit in range(STREAM_BITS):
            if bit % 16 in SECOND_XOR:
                jobs.append(LutJob(f"bit {bit}", [("in", bit), ("in", bit ^ 1)], (_xor2, _xor2),
                                   (_plane_sinks(bit), None), interchangeable=True,
                                   sites=_input_site(bit)))
        wires = [bit for bit in range(STREAM_BITS) if bit % 16 not in SECOND_XOR]
        terms = _design(layout, OPERATOR_DEPTH, wires, jobs, [VALID_BIT, LAST_BIT])
        fill_unused(layout, cluster_fill=False)
        return terms

    layout, terms = _build("second", seed, plan)
    return Operator("second", OPERATOR_DEPTH, layout.frames(), terms)

# Merge


def build_merge(seed=3):
    """Identity data, and a parity LUT that passes only every second last."""

    def plan(layout):
        wires, jobs = _identity_data()
        parity = LutJob("last", [("in", VALID_BIT), ("in", LAST_BIT), ("own", 0)],
                        (_parity_next, _merged_last), (None, [OUTPUT_EDGE[LAST_BIT]]))
        terms = _design(layout, OPERATOR_DEPTH, wires, [parity] + jobs, [VALID_BIT])
        fill_unused(layout, cluster_fill=False)
        return terms

    layout, terms = _build("merge", seed, plan)
    return Operator("merge", OPERATOR_DEPTH, layout.frames(), terms, merge_last=True)

# Workload


def build_workload(seed=4):
    """Every bit routed, every output registered and every LUT toggling."""

    def plan(layout):
        terms = _design(layout, OPERATOR_DEPTH, range(STREAM_BITS), [], [VALID_BIT, LAST_BIT])
        fill_toggling(layout)
        fill_unused(layout, cluster_fill=True)
        return terms

    layout, terms = _build("workload", seed, plan)
    return Operator("workload", OPERATOR_DEPTH, layout.frames(), terms)


# Entry

# Each stream bit enters row 0 through the north-heading output whose
# straight-on wire it is, and the flags through outputs 8 and 9 heading
# north at site (0, 1). One operator bypasses all of these outputs and one
# registers them, so that beats pass each of them in both modes. From site
# (0, 1) valid and last need six more registers to come back down, so these
# operators are eight cycles deep.
ENTRY_FLAGS = {VALID_BIT: 8, LAST_BIT: 9}
ENTRY_DEPTH = 8


def entry_node(bit):
    """The output that takes bit `bit` of the input edge register straight on."""
    if bit in ENTRY_FLAGS:
        return node_number(0, 1, NORTH, ENTRY_FLAGS[bit])
    column, t = divmod(bit, 16)
    return node_number(column, 0, NORTH, t)


def build_entry(name, bypassed, seed, depth):
    """Every bit to a result bit of its plane, through its entry output."""

    def plan(layout):
        for bit in range(STREAM_BITS + 2):
            node = entry_node(bit)
            layout.claim([(node, 0)], "entry")
            x, y, heading, k = node_fields(node)
            layout.sites[(x, y)].sb_enable[TRACKS * heading + k] = int(not bypassed)
        hops = depth - 1 - int(not bypassed)
        finder = PathFinder(layout)
        nets = []
        for bit in range(STREAM_BITS + 2):
            sinks = _plane_sinks(bit) if bit < STREAM_BITS else [OUTPUT_EDGE[bit]]
            options = finder.sink_options([("sb", entry_node(bit))], sinks, hops)
            nets.append((bit, Net(f"bit {bit}", options)))
        route(layout, [net for _, net in nets], DATA_SINKS)
        fill_unused(layout, cluster_fill=False)
        return {OUTPUT_EDGE.index(net.chosen.sink): ([bit], _copy)
                for bit, net in nets if bit < STREAM_BITS}

    layout, terms = _build(name, seed, plan)
    return Operator(name, depth, layout.frames(), terms)


def build_entry_bypassed(seed=5):
    return build_entry("entry_bypassed", True, seed, ENTRY_DEPTH)


def build_entry_registered(seed=6):
    return build_entry("entry_registered", False, seed, ENTRY_DEPTH)


BUILDERS = {
    "identity":         build_identity,
    "second":           build_second,
    "merge":            build_merge,
    "workload":         build_workload,
    "entry_bypassed":   build_entry_bypassed,
    "entry_registered": build_entry_registered,
}

# --------------------------------------------------------------------------
# Random configurations
# --------------------------------------------------------------------------

LIVE_SB_SELECTS  = 6 + LUTS
LIVE_XBAR        = CLUSTER_INPUTS + CLUSTER_OUTPUTS
BYPASS_SHARE     = 0.3
FEEDBACK_SHARE   = 0.3
RANDOM_LUT_SHARE = 0.15
VALID_ONES       = 0.9

# A source that nothing reads yet outweighs a select that no earlier
# configuration used, which outweighs the random tie-break
SOURCE_WEIGHT    = 4
UNTRIED_WEIGHT   = 4.5

# Selects past the live sources give a constant 0 in the multiplexer. They
# are taken now and then, untried ones first, so that a constant that
# turns to 1 reaches the results.
DEAD_SCORE       = -0.5


def parity_table(inputs, invert):
    """Table of the parity of the listed LUT inputs, inverted when `invert` is 1."""
    table = 0
    for address in range(64):
        value = invert
        for j in inputs:
            value ^= (address >> j) & 1
        table |= value << address
    return table


class RandomConfiguration:
    """A random configuration that runs without input and shows most of the array.

    The configuration is grown back from the result wires. A switch-box
    output, cluster input or LUT gets its source when a part that the results
    already depend on reads it, and prefers a source that nothing reads yet,
    so that most registers and multiplexers reach the results. Most LUTs are
    parities of all six inputs, which pass every change on, and some are
    inverted so that the array leaves its reset state. The valid flag comes
    from a LUT that is mostly one. `tried` maps each multiplexer to the
    selects that earlier configurations gave it, and those are taken last.
    """

    def __init__(self, rng, tried):
        self.rng = rng
        self.tried = tried
        self.sites = [SiteConfig() for _ in range(SITES)]
        self.nodes_read = set()
        self.inputs_read = set()
        self.luts_read = set()
        self.pending = []

    def frames(self):
        return site_frames(self.sites)

    def choose(self, key, scores):
        """Select of the best (select, score) pair, untried selects first."""
        tried = self.tried.setdefault(key, set())
        best_select = None
        best_value = None
        for select, score in scores:
            value = SOURCE_WEIGHT * score + self.rng.random()
            if select not in tried:
                value += UNTRIED_WEIGHT
            if best_value is None or value > best_value:
                best_select = select
                best_value = value
        tried.add(best_select)
        return best_select

    def score(self, source):
        """Stream inputs and ties carry nothing in these runs, so they score lowest."""
        kind = source[0]
        if kind in ("zero", "in"):
            return -10
        if kind == "sb":
            return 0 if source[1] in self.nodes_read else 1
        return 0.25 if (source[1], source[2] // 2) in self.luts_read else 0.5

    def read(self, source):
        kind = source[0]
        if kind == "sb" and source[1] not in self.nodes_read:
            self.nodes_read.add(source[1])
            self.pending.append(("sb", source[1]))
        elif kind == "cluster":
            lut = (source[1], source[2] // 2)
            if lut not in self.luts_read:
                self.luts_read.add(lut)
                self.pending.append(("lut",) + lut)

    def read_input(self, site, i):
        if (site, i) not in self.inputs_read:
            self.inputs_read.add((site, i))
            self.pending.append(("input", site, i))

    # Sources of the parts read

    def grow_output(self, node):
        x, y, heading, k = node_fields(node)
        config = self.sites[site_number(x, y)]
        output = TRACKS * heading + k
        straight = sb_source(x, y, heading, k, 0)
        if straight[0] == "sb" and self.rng.random() < BYPASS_SHARE:
            config.sb_enable[output] = 0
            config.sb_select[output] = self.rng.randrange(LIVE_SB_SELECTS)
            self.read(straight)
            return
        scores = [(s, self.score(sb_source(x, y, heading, k, s))) for s in range(LIVE_SB_SELECTS)]
        scores += [(s, DEAD_SCORE) for s in range(LIVE_SB_SELECTS, SB_SELECTS)]
        select = self.choose(("sb", node), scores)
        config.sb_enable[output] = 1
        config.sb_select[output] = select
        self.read(sb_source(x, y, heading, k, select))

    def grow_input(self, site, i):
        y, x = divmod(site, SITE_COLUMNS)
        scores = [(s, self.score(cb_source(x, y, i, s))) for s in range(CB_CHOICES)]
        scores += [(s, DEAD_SCORE) for s in range(CB_CHOICES, CB_SELECTS)]
        select = self.choose(("cb", site, i), scores)
        self.sites[site].cb_select[i] = select
        self.read(cb_source(x, y, i, select))

    def grow_lut(self, site, n, table=None):
        config = self.sites[site]
        selects = []
        for j in range(LUT_INPUTS):
            scores = []
            for s in range(LIVE_XBAR):
                if s < CLUSTER_INPUTS:
                    score = 0 if (site, s) in self.inputs_read else 1
                else:
                    score = 0.2 if self.rng.random() < FEEDBACK_SHARE else -1
                if s in selects:
                    score -= 5
                scores.append((s, score))
            scores += [(s, DEAD_SCORE) for s in range(LIVE_XBAR, 1 << XBAR_WIDTH)]
            select = self.choose(("xbar", site, n, j), scores)
            selects.append(select)
            if select < CLUSTER_INPUTS:
                self.read_input(site, select)
            elif select < LIVE_XBAR:
                self.read(("cluster", site, select - CLUSTER_INPUTS))
        config.xbar[n] = selects
        config.lut_mode[n] = self.rng.getrandbits(1)
        if table is not None:
            config.lut_table[n] = table
        elif self.rng.random() < RANDOM_LUT_SHARE:
            config.lut_table[n] = self.rng.getrandbits(64)
        else:
            config.lut_table[n] = parity_table(range(LUT_INPUTS), self.rng.getrandbits(1))

    def grow_valid(self):
        """Valid from the lower half of a LUT in mode 1, one for most inputs."""
        node = OUTPUT_EDGE[VALID_BIT]
        x, y, heading, k = node_fields(node)
        site = site_number(x, y)
        n = self.rng.randrange(LUTS)
        config = self.sites[site]
        config.sb_enable[TRACKS * heading + k] = 1
        config.sb_select[TRACKS * heading + k] = 6 + n
        self.nodes_read.add(node)
        self.luts_read.add((site, n))
        lower = 0
        for address in range(32):
            if self.rng.random() < VALID_ONES:
                lower |= 1 << address
        upper = parity_table(range(5), self.rng.getrandbits(1)) & 0xFFFF_FFFF
        self.grow_lut(site, n, lower | upper << 32)
        config.lut_mode[n] = 1

    def fill_unread(self):
        """Parts outside the cone of the results get random values."""
        rng = self.rng
        for node in range(SITES * SB_OUTPUTS):
            if node not in self.nodes_read:
                x, y, heading, k = node_fields(node)
                config = self.sites[site_number(x, y)]
                config.sb_select[TRACKS * heading + k] = rng.randrange(LIVE_SB_SELECTS)
                config.sb_enable[TRACKS * heading + k] = int(rng.random() >= BYPASS_SHARE)
        for site in range(SITES):
            config = self.sites[site]
            for i in range(CLUSTER_INPUTS):
                if (site, i) not in self.inputs_read:
                    config.cb_select[i] = rng.randrange(CB_CHOICES)
            for n in range(LUTS):
                if (site, n) not in self.luts_read:
                    config.xbar[n] = [rng.randrange(LIVE_XBAR) for _ in range(LUT_INPUTS)]
                    config.lut_table[n] = parity_table(range(LUT_INPUTS), rng.getrandbits(1))
                    config.lut_mode[n] = rng.getrandbits(1)

    def build(self):
        """Grows the configuration and returns the share of switch-box outputs that it reads."""
        self.grow_valid()
        for node in OUTPUT_EDGE:
            if node not in self.nodes_read:
                self.nodes_read.add(node)
                self.pending.append(("sb", node))

        # Parts in random order, so that no region takes every free source first
        while self.pending:
            index = self.rng.randrange(len(self.pending))
            self.pending[index], self.pending[-1] = self.pending[-1], self.pending[index]
            part = self.pending.pop()
            if part[0] == "sb":
                self.grow_output(part[1])
            elif part[0] == "input":
                self.grow_input(part[1], part[2])
            else:
                self.grow_lut(part[1], part[2])
        self.fill_unread()
        return len(self.nodes_read) / (SITES * SB_OUTPUTS)
