# ==========================================================================
# fabric_g22.toml: sign-off of the release 2.2 fabric
# ==========================================================================

include  = ["signoff/fabric_g21.limits.toml", "signoff/fabric_sources.toml", "signoff/fabric_setup_g11.toml"]
design   = "designs/fabric_g22.json"
patience = 4

# The layout's build folder and the 2.0 tile's hand-off views and sign-off
# run
[vars]
layout      = "build/fabric_g22"
tile_views  = "build/tile_g11/views"
tile_report = "build/signoff/tile_g11/report.json"

# ==========================================================================
# Files
# ==========================================================================

[files]
synth = "$layout/synth/fabric.v"
def   = "$layout/results/asap7/fabric/base/6_final.def"
gds   = "$layout/results/asap7/fabric/base/6_final.gds"

# ==========================================================================
# Tiles
# ==========================================================================

# The release 2.0 tile, simulated and proved as its RTL, and judged at its
# own level by its sign-off
[[macro]]
name   = "tile"
lef    = "$tile_views/tile.lef"
gds    = "$tile_views/tile.gds"
lib    = { slow = "$tile_views/tile_slow.lib", typical = "$tile_views/tile_typical.lib", fast = "$tile_views/tile_fast.lib" }
report = "$tile_report"

# ==========================================================================
# Committed views
# ==========================================================================

# The release 2.2 fabric's abstract and timing views, as make g22-fabric writes
# them. After a change of the layout, copy them from build/fabric_g22/views.
[[rebuilt]]
committed = "views/fabric_g22/fabric.lef"
built     = "build/fabric_g22/views/fabric.lef"

[[rebuilt]]
committed = "views/fabric_g22/fabric_*.lib"
built     = "build/fabric_g22/views/fabric_*.lib"
