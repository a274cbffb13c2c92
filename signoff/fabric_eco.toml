# ==========================================================================
# fabric_eco.toml: sign-off of the fabric's release 1.1 ECO
# ==========================================================================

include  = ["signoff/fabric.limits.toml", "signoff/fabric_sources.toml", "signoff/fabric_setup.toml"]
design   = "designs/fabric_eco.json"
patience = 4

# The ECO tile's hand-off views
[vars]
tile_views = "build/tile_eco/views"

# ==========================================================================
# Files
# ==========================================================================

# The fabric's own netlist and layout are the released ones. Its GDS has
# the ECO tile merged in.
[files]
synth = "build/fabric/synth/fabric.v"
def   = "build/fabric_eco/results/asap7/fabric/base/6_final.def"
gds   = "build/fabric_eco/results/asap7/fabric/base/6_final.gds"

# ==========================================================================
# Frozen layout
# ==========================================================================

[frozen]
start  = "build/fabric/results/asap7/fabric/base/6_final.def"
keep   = ["netlist", "ports", "pins", "outline", "placement", "base_layers"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.1 changes only the tile, so the fabric's netlist, placement and wiring stay as released"

# ==========================================================================
# Tiles
# ==========================================================================

# The ECO tile, simulated and proved as its patched RTL, and judged at its
# own level by its ECO sign-off
[[macro]]
name   = "tile"
lef    = "$tile_views/tile.lef"
gds    = "$tile_views/tile.gds"
lib    = { slow = "$tile_views/tile_slow.lib", typical = "$tile_views/tile_typical.lib", fast = "$tile_views/tile_fast.lib" }
report = "build/signoff/tile_eco/report.json"

# ==========================================================================
# Committed views
# ==========================================================================

# The ECO fabric's abstract and timing views, as make eco-fabric writes
# them. After a change of the ECO, copy them from build/fabric_eco/views.
[[rebuilt]]
committed = "views/fabric_eco/fabric.lef"
built     = "build/fabric_eco/views/fabric.lef"

[[rebuilt]]
committed = "views/fabric_eco/fabric_*.lib"
built     = "build/fabric_eco/views/fabric_*.lib"
