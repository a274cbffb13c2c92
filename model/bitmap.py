# ==========================================================================
# bitmap.py: configuration bit positions, frames and rows
# ==========================================================================

from dataclasses import dataclass, field

# --------------------------------------------------------------------------
# Sizes
# --------------------------------------------------------------------------

LUTS_PER_CLUSTER = 6

LUTS            = LUTS_PER_CLUSTER
CLUSTER_INPUTS  = (3 * (LUTS + 1) + 3) // 4 * 4
CLUSTER_OUTPUTS = 2 * LUTS
XBAR_WIDTH      = (CLUSTER_INPUTS + CLUSTER_OUTPUTS - 1).bit_length()
LUT_INPUTS      = 6

HEADINGS        = 4
TRACKS          = 16
SB_OUTPUTS      = HEADINGS * TRACKS
SB_SELECT_WIDTH = 4
CB_SELECT_WIDTH = 5
CB_CHOICES      = 24

CB_BASE   = SB_OUTPUTS * (SB_SELECT_WIDTH + 1)
XBAR_BASE = CB_BASE + CB_SELECT_WIDTH * CLUSTER_INPUTS
LUT_BASE  = XBAR_BASE + LUT_INPUTS * LUTS * XBAR_WIDTH
SITE_BITS = LUT_BASE + 65 * LUTS

SITES_PER_TILE  = 4
CHAINS_PER_SITE = 32
CHAINS          = SITES_PER_TILE * CHAINS_PER_SITE
ROWS            = -(-SITE_BITS // CHAINS_PER_SITE)
FRAME_WORDS     = 2 * ROWS
TILE_ROWS       = 2
TILE_COLUMNS    = 4
FRAMES          = TILE_ROWS * TILE_COLUMNS

# --------------------------------------------------------------------------
# Site configuration
# --------------------------------------------------------------------------


@dataclass
class SiteConfig:
    sb_select: list = field(default_factory=lambda: [0] * SB_OUTPUTS)
    sb_enable: list = field(default_factory=lambda: [0] * SB_OUTPUTS)
    cb_select: list = field(default_factory=lambda: [0] * CLUSTER_INPUTS)
    xbar: list = field(default_factory=lambda: [[0] * LUT_INPUTS for _ in range(LUTS)])
    lut_table: list = field(default_factory=lambda: [0] * LUTS)
    lut_mode: list = field(default_factory=lambda: [0] * LUTS)


def site_fields():
    """Yield (name, index, first bit, width) for every field of a site."""
    for output in range(SB_OUTPUTS):
        yield "sb_select", output, 5 * output, SB_SELECT_WIDTH
        yield "sb_enable", output, 5 * output + 4, 1
    for i in range(CLUSTER_INPUTS):
        yield "cb_select", i, CB_BASE + CB_SELECT_WIDTH * i, CB_SELECT_WIDTH
    for n in range(LUTS):
        for j in range(LUT_INPUTS):
            yield "xbar", (n, j), XBAR_BASE + XBAR_WIDTH * (LUT_INPUTS * n + j), XBAR_WIDTH
    for n in range(LUTS):
        yield "lut_table", n, LUT_BASE + 65 * n, 64
        yield "lut_mode", n, LUT_BASE + 65 * n + 64, 1


def _get(site, name, index):
    values = getattr(site, name)
    if isinstance(index, tuple):
        return values[index[0]][index[1]]
    return values[index]


def _set(site, name, index, value):
    values = getattr(site, name)
    if isinstance(index, tuple):
        values[index[0]][index[1]] = value
    else:
        values[index] = value


def site_to_bits(site):
    """Site bit vector as an integer, bit b = site bit b."""
    bits = 0
    for name, index, first, width in site_fields():
        value = _get(site, name, index)
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name}[{index}] = {value} does not fit in {width} bits")
        bits |= value << first
    return bits


def site_from_bits(bits):
    site = SiteConfig()
    for name, index, first, width in site_fields():
        _set(site, name, index, (bits >> first) & ((1 << width) - 1))
    return site

# --------------------------------------------------------------------------
# Chains and rows
# --------------------------------------------------------------------------


def chain_position(site_index, bit):
    """Chain and stage that hold site bit `bit` of site `site_index`."""
    return CHAINS_PER_SITE * site_index + bit // ROWS, bit % ROWS


def chain_bit(chain, stage):
    """Site index and site bit held at (chain, stage), bit None for padding."""
    site_index = chain // CHAINS_PER_SITE
    bit = (chain % CHAINS_PER_SITE) * ROWS + stage
    return site_index, (bit if bit < SITE_BITS else None)


def tile_to_rows(sites):
    """ROWS rows of 128 bits for a tile of four sites, row r written r-th."""
    site_vectors = [site_to_bits(site) for site in sites]
    rows = []
    for r in range(ROWS):
        stage = ROWS - 1 - r
        row = 0
        for chain in range(CHAINS):
            site_index, bit = chain_bit(chain, stage)
            if bit is not None and (site_vectors[site_index] >> bit) & 1:
                row |= 1 << chain
        rows.append(row)
    return rows


def tile_from_rows(rows):
    if len(rows) != ROWS:
        raise ValueError(f"a frame has {ROWS} rows, got {len(rows)}")
    site_vectors = [0] * SITES_PER_TILE
    for r, row in enumerate(rows):
        stage = ROWS - 1 - r
        for chain in range(CHAINS):
            site_index, bit = chain_bit(chain, stage)
            if bit is not None and (row >> chain) & 1:
                site_vectors[site_index] |= 1 << bit
    return [site_from_bits(vector) for vector in site_vectors]


def tile_site_position(frame, site_index):
    """Global site column and row of site `site_index` in tile `frame`."""
    tile_row, tile_column = divmod(frame, TILE_COLUMNS)
    return 2 * tile_column + site_index % 2, 2 * tile_row + site_index // 2
