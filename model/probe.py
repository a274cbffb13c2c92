# ==========================================================================
# probe.py: release probe image, one bit per release
# ==========================================================================

import random
from dataclasses import dataclass

from bitmap import (CB_SELECT_WIDTH, HEADINGS, LUT_INPUTS, LUTS, SB_SELECT_WIDTH, TRACKS, XBAR_WIDTH,
                    SiteConfig)
from fabric_model import (EAST, LAST_BIT, OUTPUT_EDGE, SITE_COLUMNS, SITES, SOUTH, STREAM_BITS,
                          VALID_BIT, end_source, node_fields, node_number, sb_source, site_number)
from operators import Operator, RouteError, _copy, site_frames

# The probe runs at the flags' depth. Every route but the two readers'
# avoids select 2, the only select that differs between the releases.
PROBE_DEPTH   = 6
SHARED        = (0, 1, 3, 4, 5)
RIGHT_TURN    = 2
ZERO_SB       = (1 << SB_SELECT_WIDTH) - 1
ZERO_CB       = (1 << CB_SELECT_WIDTH) - 1
ZERO_XBAR     = (1 << XBAR_WIDTH) - 1
PROBE_BEATS   = 16
PROBE_SEED    = 107
RELEASES      = ("1.0", "1.1")

# --------------------------------------------------------------------------
# Right-turn rules of both releases
# --------------------------------------------------------------------------


def reader_1_0(end):
    """Output whose select 2 reads end `end` in release 1.0."""
    return (end - 4) % TRACKS


def reader_1_1(end):
    """Output whose select 2 reads end `end` in release 1.1."""
    return 4 * ((end // 4 - 1) % 4) + (end - 1) % 4


def right_turn_1_0(k):
    return (k + 4) % TRACKS


def right_turn_1_1(k):
    return 4 * ((k // 4 + 1) % 4) + (k + 1) % 4

# --------------------------------------------------------------------------
# Routes through the selects that both releases share
# --------------------------------------------------------------------------


def shared_readers():
    readers = {}
    for node in range(SITES * TRACKS * HEADINGS):
        x, y, heading, k = node_fields(node)
        for select in SHARED:
            source = sb_source(x, y, heading, k, select)
            if source[0] != "zero":
                readers.setdefault(source, []).append((node, select))
    return readers


def paths(readers, source, target, hops, blocked):
    """Every path of `hops` registers from `source` to `target`, in a fixed order."""
    found = []

    def extend(wire, path):
        for node, select in readers.get(wire, []):
            if node in blocked or any(node == step for step, _ in path):
                continue
            if len(path) + 1 == hops:
                if node == target:
                    found.append(path + [(node, select)])
                continue
            extend(("sb", node), path + [(node, select)])

    extend(source, [])
    return found

# --------------------------------------------------------------------------
# Image
# --------------------------------------------------------------------------


@dataclass
class Probe:
    operator: Operator
    beats: list
    input_bit: int
    result_bits: dict
    release: str
    site: tuple
    wire: int


def quiet_site():
    """A site whose every register holds 0: dead selects, registered."""
    site = SiteConfig()
    site.sb_select = [ZERO_SB] * (TRACKS * HEADINGS)
    site.sb_enable = [1] * (TRACKS * HEADINGS)
    site.cb_select = [ZERO_CB] * len(site.cb_select)
    site.xbar = [[ZERO_XBAR] * LUT_INPUTS for _ in range(LUTS)]
    return site


def candidates():
    """Every east-heading end of a row-0 site that a switch box drives,
    nearest column first, with its driver, its reader in each release and
    the wires that those readers take in the other release, which must hold
    0. Ends whose other wires come from the input edge are left out."""
    found = []
    for column in range(SITE_COLUMNS):
        for end in range(TRACKS):
            driver = end_source(column, 0, EAST, end)
            if driver[0] != "sb":
                continue
            first = node_number(column, 0, SOUTH, reader_1_0(end))
            second = node_number(column, 0, SOUTH, reader_1_1(end))
            quiet = [end_source(column, 0, EAST, right_turn_1_1(reader_1_0(end))),
                     end_source(column, 0, EAST, right_turn_1_0(reader_1_1(end)))]
            if any(wire[0] == "in" for wire in quiet):
                continue
            found.append((column, end, driver[1], first, second, quiet))
    return found


def build_probe():
    """The release probe: one stream bit that the right turn of a row-0
    site sends to result bit b0 in release 1.0 and b1 in release 1.1.

    Both results are south-heading outputs of the site, which read the same
    east-heading end through select 2 in one release each, so the image is
    the same for both. The reader's other wire carries 0 in either release.
    """
    readers = shared_readers()
    flags = []
    for bit in (VALID_BIT, LAST_BIT):
        routes = paths(readers, ("in", bit), OUTPUT_EDGE[bit], PROBE_DEPTH - 1, set())
        if len(routes) != 1:
            raise RouteError(f"flag {bit}: {len(routes)} routes at depth {PROBE_DEPTH}, expected 1")
        flags += routes[0]
    used = {node for node, _ in flags}

    chosen = None
    for column, end, driver, first, second, quiet in candidates():
        quiet_nodes = {wire[1] for wire in quiet if wire[0] == "sb"}
        if (quiet_nodes | {first, second, driver}) & used or driver in quiet_nodes:
            continue
        blocked = used | quiet_nodes | {first, second}
        for bit in range(STREAM_BITS):
            routes = paths(readers, ("in", bit), driver, PROBE_DEPTH - 2, blocked)
            if routes:
                chosen = (column, end, first, second, bit, routes[0])
                break
        if chosen:
            break
    if chosen is None:
        raise RouteError("release probe: no east-heading end of row 0 can be reached")
    column, end, first, second, bit, route = chosen

    sites = [quiet_site() for _ in range(SITES)]
    for node, select in flags + route + [(first, RIGHT_TURN), (second, RIGHT_TURN)]:
        x, y, heading, k = node_fields(node)
        sites[site_number(x, y)].sb_select[TRACKS * heading + k] = select

    # The model in use decides which reader takes the wire
    wire = ("sb", route[-1][0])
    takes = [node for node in (first, second)
             if sb_source(*node_fields(node), RIGHT_TURN) == wire]
    if len(takes) != 1:
        raise RouteError(f"release probe: {len(takes)} readers take the wire in this model")
    release = RELEASES[(first, second).index(takes[0])]
    result_bits = {name: OUTPUT_EDGE.index(node) for name, node in zip(RELEASES, (first, second))}

    operator = Operator("probe", PROBE_DEPTH, site_frames(sites),
                        {result_bits[release]: ([bit], _copy)})
    return Probe(operator, probe_beats(), bit, result_bits, release, (column, 0), end)


def probe_beats():
    """All ones on even beats, random data on odd ones, last on every 8th."""
    rng = random.Random(PROBE_SEED)
    beats = []
    for b in range(PROBE_BEATS):
        data = (1 << STREAM_BITS) - 1 if b % 2 == 0 else rng.getrandbits(STREAM_BITS)
        beats.append((int(b % 8 == 7), data))
    return beats
