# ==========================================================================
# fabric_model.py: cycle model of the configured tile array
# ==========================================================================

from bitmap import (CB_CHOICES, CLUSTER_INPUTS, CLUSTER_OUTPUTS, FRAMES, HEADINGS, LUTS,
                    SB_OUTPUTS, SITES_PER_TILE, TRACKS, tile_site_position)

# --------------------------------------------------------------------------
# Array geometry
# --------------------------------------------------------------------------

SITE_COLUMNS = 8
SITE_ROWS    = 4
SITES        = SITE_COLUMNS * SITE_ROWS
STREAM_BITS  = 128

NORTH = 0
EAST  = 1
SOUTH = 2
WEST  = 3

STEP_X = (0, 1, 0, -1)
STEP_Y = (1, 0, -1, 0)

VALID_BIT = STREAM_BITS
LAST_BIT  = STREAM_BITS + 1
EDGE_BITS = STREAM_BITS + 2

ZERO = ("zero",)


def site_number(x, y):
    return SITE_COLUMNS * y + x


def node_number(x, y, heading, k):
    """Switch-box output k heading `heading` of site (x, y)."""
    return SB_OUTPUTS * site_number(x, y) + TRACKS * heading + k


def node_fields(node):
    site, output = divmod(node, SB_OUTPUTS)
    y, x = divmod(site, SITE_COLUMNS)
    heading, k = divmod(output, TRACKS)
    return x, y, heading, k


def inside(x, y):
    return 0 <= x < SITE_COLUMNS and 0 <= y < SITE_ROWS

# --------------------------------------------------------------------------
# Stream edge
# --------------------------------------------------------------------------


def _input_edge_map():
    origins = {}
    for i in range(STREAM_BITS):
        column, t = divmod(i, 16)
        hops = 1 if t < 8 else 4
        origins[(column, -hops, NORTH, t)] = i

    # Positions 16 and 17 under site column 0 come from outputs 8 and 9 three sites south
    origins[(0, -3, NORTH, 8)] = VALID_BIT
    origins[(0, -3, NORTH, 9)] = LAST_BIT
    return origins


INPUT_EDGE = _input_edge_map()


def output_edge_nodes():
    """Switch-box output sampled by each bit of the output edge register."""
    nodes = []
    for i in range(STREAM_BITS):
        column, t = divmod(i, 16)
        nodes.append(node_number(column, 0, SOUTH, t))
    nodes.append(node_number(0, 1, SOUTH, 8))
    nodes.append(node_number(0, 1, SOUTH, 9))
    return nodes


OUTPUT_EDGE = output_edge_nodes()

# --------------------------------------------------------------------------
# Wire sources
# --------------------------------------------------------------------------


def _driver(x, y, heading, k, hops):
    x0 = x - hops * STEP_X[heading]
    y0 = y - hops * STEP_Y[heading]
    if inside(x0, y0):
        return ("sb", node_number(x0, y0, heading, k))
    bit = INPUT_EDGE.get((x0, y0, heading, k))
    if bit is None:
        return ZERO
    return ("in", bit)


def end_source(x, y, heading, e):
    return _driver(x, y, heading, e, 1 if e < 8 else 4)


def pass_source(x, y, heading, p):
    return _driver(x, y, heading, 8 + p % 8, p // 8 + 1)


def position_source(x, y, heading, p):
    if p < 24:
        return pass_source(x, y, heading, p)
    return end_source(x, y, heading, p - 16)


def sb_source(x, y, heading, k, select):
    """Source of switch-box output k heading `heading` at select `select`."""
    right_in = (heading + 1) % HEADINGS
    left_in = (heading + 3) % HEADINGS
    if select == 0:
        return end_source(x, y, heading, k)
    if select == 1:
        return end_source(x, y, right_in, (k + 8) % 16)
    if select == 2:
        return end_source(x, y, left_in, (k + 4) % 16)
    if select == 3:
        return pass_source(x, y, right_in, k)
    if select == 4:
        if k < 8:
            return pass_source(x, y, right_in, k + 16)
        return pass_source(x, y, left_in, k - 8)
    if select == 5:
        return pass_source(x, y, left_in, k + 8)
    if select < 6 + LUTS:
        return ("cluster", site_number(x, y), 2 * (select - 6) + k % 2)
    return ZERO


def cb_source(x, y, i, select):
    """Wire read by cluster input i at select `select`."""
    if select >= CB_CHOICES:
        return ZERO
    heading, choice = divmod(select, 6)
    if choice == 0:
        return end_source(x, y, heading, i % 8)
    if choice == 1:
        return end_source(x, y, heading, (i + 4) % 8)
    return position_source(x, y, heading, i % 8 + 8 * (choice - 2))

# --------------------------------------------------------------------------
# State vector
# --------------------------------------------------------------------------

IN_BASE      = 1
SB_BASE      = IN_BASE + EDGE_BITS
CB_BASE      = SB_BASE + SITES * SB_OUTPUTS
CLUSTER_BASE = CB_BASE + SITES * CLUSTER_INPUTS
OUT_BASE     = CLUSTER_BASE + SITES * CLUSTER_OUTPUTS
STATE_SIZE   = OUT_BASE + EDGE_BITS
BYPASS_BASE  = STATE_SIZE


def array_sites(frames):
    """Map (x, y) to SiteConfig for a list of 8 frames of 4 sites."""
    if len(frames) != FRAMES:
        raise ValueError(f"the array has {FRAMES} frames, got {len(frames)}")
    sites = {}
    for frame, tile in enumerate(frames):
        for site_index in range(SITES_PER_TILE):
            sites[tile_site_position(frame, site_index)] = tile[site_index]
    return sites


class FabricModel:
    """Every register of the array and both edge registers, one step a cycle."""

    def __init__(self, frames):
        self.sites = array_sites(frames)
        self._compile()
        self.reset()

    # Compile selects into source indices

    def _wire_index(self, node):
        x, y, heading, k = node_fields(node)
        if self.sites[(x, y)].sb_enable[TRACKS * heading + k]:
            return SB_BASE + node
        return BYPASS_BASE + node

    def _source_index(self, source):
        kind = source[0]
        if kind == "zero":
            return 0
        if kind == "in":
            return IN_BASE + source[1]
        if kind == "sb":
            return self._wire_index(source[1])
        return CLUSTER_BASE + CLUSTER_OUTPUTS * source[1] + source[2]

    def _compile(self):
        mux_sources = []
        for node in range(SITES * SB_OUTPUTS):
            x, y, heading, k = node_fields(node)
            select = self.sites[(x, y)].sb_select[TRACKS * heading + k]
            mux_sources.append(self._source_index(sb_source(x, y, heading, k, select)))

        cb_sources = []
        for site in range(SITES):
            y, x = divmod(site, SITE_COLUMNS)
            config = self.sites[(x, y)]
            for i in range(CLUSTER_INPUTS):
                cb_sources.append(self._source_index(cb_source(x, y, i, config.cb_select[i])))

        self.gather = mux_sources + cb_sources
        self.bypass_order = self._bypass_order()

        self.luts = []
        for site in range(SITES):
            y, x = divmod(site, SITE_COLUMNS)
            config = self.sites[(x, y)]
            for n in range(LUTS):
                inputs = []
                for select in config.xbar[n]:
                    if select < CLUSTER_INPUTS:
                        inputs.append(CB_BASE + CLUSTER_INPUTS * site + select)
                    elif select < CLUSTER_INPUTS + CLUSTER_OUTPUTS:
                        output = select - CLUSTER_INPUTS
                        inputs.append(CLUSTER_BASE + CLUSTER_OUTPUTS * site + output)
                    else:
                        inputs.append(0)
                self.luts.append((inputs, config.lut_table[n], config.lut_mode[n]))

        self.out_sources = [self._wire_index(node) for node in OUTPUT_EDGE]

    def _bypass_order(self):
        """Bypassed outputs, each after the straight-on wire that it extends.

        A bypassed output passes its straight-on input whatever its select, so
        every chain of them runs straight to a register or the array's edge.
        """
        order = []
        placed = set()
        for start in range(SITES * SB_OUTPUTS):
            chain = []
            node = start
            while self._wire_index(node) >= BYPASS_BASE and node not in placed:
                x, y, heading, k = node_fields(node)
                source = self._source_index(sb_source(x, y, heading, k, 0))
                chain.append((BYPASS_BASE + node, source))
                placed.add(node)
                if source < BYPASS_BASE:
                    break
                node = source - BYPASS_BASE
            order += reversed(chain)
        return order

    # Registers

    def reset(self):
        self.state = [0] * STATE_SIZE

    def step(self, valid=0, last=0, data=0):
        """One cycle with the fabric advancing; returns the output edge register."""
        values = self.state
        if self.bypass_order:
            values = values + [0] * (SITES * SB_OUTPUTS)
            for slot, source in self.bypass_order:
                values[slot] = values[source]

        next_state = [0]
        next_state += [(data >> i) & 1 for i in range(STREAM_BITS)]
        next_state += [valid & 1, last & 1]
        next_state += [values[source] for source in self.gather]

        for inputs, table, mode in self.luts:
            address = 0
            for j, source in enumerate(inputs):
                address |= values[source] << j
            low = address & 31
            next_state.append((table >> (low if mode else address)) & 1)
            next_state.append((table >> (32 + low)) & 1)

        next_state += [values[source] for source in self.out_sources]
        self.state = next_state
        return self.output_edge()

    def output_edge(self):
        out = self.state[OUT_BASE:OUT_BASE + EDGE_BITS]
        data = 0
        for i in range(STREAM_BITS):
            data |= out[i] << i
        return out[VALID_BIT], out[LAST_BIT], data

    def register(self, kind, site, index):
        base = {"sb": (SB_BASE, SB_OUTPUTS), "cb": (CB_BASE, CLUSTER_INPUTS),
                "cluster": (CLUSTER_BASE, CLUSTER_OUTPUTS)}[kind]
        return self.state[base[0] + base[1] * site + index]

# --------------------------------------------------------------------------
# Streams
# --------------------------------------------------------------------------


def run_stream(model, beats, gaps=None, flush=64, junk=None):
    """Feed (last, data) beats with gaps[b] empty cycles before beat b.

    Returns the valid results as (last, data) in order. `junk`, a random
    generator, fills the data and last of empty beats, which must not matter.
    """
    results = []

    def empty_beat():
        if junk is None:
            return 0, 0, 0
        return 0, junk.getrandbits(1), junk.getrandbits(STREAM_BITS)

    def collect(out):
        if out[0]:
            results.append((out[1], out[2]))

    for index, (last, data) in enumerate(beats):
        for _ in range(gaps[index] if gaps else 0):
            collect(model.step(*empty_beat()))
        collect(model.step(1, last, data))
    for _ in range(flush):
        collect(model.step(*empty_beat()))
    return results
