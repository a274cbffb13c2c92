# ==========================================================================
# fabric.toml: sign-off of the top level
# ==========================================================================

include  = ["signoff/fabric.limits.toml", "signoff/fabric_sources.toml", "signoff/fabric_setup.toml"]
design   = "design.json"
patience = 4

# The tile's hand-off views
[vars]
tile_views = "build/tile/views"

# ==========================================================================
# Files
# ==========================================================================

[files]
synth = "build/fabric/synth/fabric.v"
def   = "build/fabric/results/asap7/fabric/base/6_final.def"
gds   = "build/fabric/results/asap7/fabric/base/6_final.gds"

# ==========================================================================
# Tiles
# ==========================================================================

# The tile is simulated and proved as its RTL, which design.json lists.
# Its abstract in the hand-off views has the centre pin row open on M6,
# and the fabric was laid out with that same file.
[[macro]]
name = "tile"
lef  = "$tile_views/tile.lef"
gds  = "$tile_views/tile.gds"
lib  = { slow = "$tile_views/tile_slow.lib", typical = "$tile_views/tile_typical.lib", fast = "$tile_views/tile_fast.lib" }

# ==========================================================================
# Committed views
# ==========================================================================

# The fabric's abstract and timing views, as make fabric-views writes them.
# After a change of the layout, copy them from build/fabric/views.
[[rebuilt]]
committed = "views/fabric/fabric.lef"
built     = "build/fabric/views/fabric.lef"

[[rebuilt]]
committed = "views/fabric/fabric_*.lib"
built     = "build/fabric/views/fabric_*.lib"

# ==========================================================================
# Faults
# ==========================================================================

# Deliberate faults of the review's findings, each seen to fail its bench
# run (tests/faults/README.rst)

[[fault]]
patch = "tests/faults/no_drain.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_chain.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_fill_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/write_when_frozen.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_input_discard.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_header_crc.patch"
fails = "bench"

# ==========================================================================
# Power
# ==========================================================================

# Feed points on the M9 straps under each bump pad, from the bump map of
# the outline: signoff/fabric_sources.toml, written by scripts/bump_map.py
