# ==========================================================================
# fabric_eco12.toml: sign-off of the fabric's release 1.2 ECO
# ==========================================================================

include  = ["signoff/fabric.limits.toml", "signoff/fabric_sources.toml", "signoff/fabric_setup_eco12.toml"]
design   = "designs/fabric_eco12.json"
patience = 4

# The release 1.1 tile's hand-off views
[vars]
tile_views = "build/tile_eco/views"

# ==========================================================================
# Files
# ==========================================================================

# The patched RTL's synthesis, against which the patched netlist is proved
[files]
synth = "build/fabric_eco12/synth/fabric.v"
def   = "build/fabric_eco12/results/asap7/fabric/base/6_final.def"
gds   = "build/fabric_eco12/results/asap7/fabric/base/6_final.gds"

# ==========================================================================
# Frozen layout
# ==========================================================================

# The release 1.1 fabric with the input FIFO's fill comparison patched:
# the 4 cells of the old comparison are removed and 9 new cells placed on
# the sites of 7 removed fillers, with 27 fillers in the gaps. The frozen
# check counts neither fillers nor added cells as changes of the start, so
# only the removed cells are listed; the ECO stage's placement report
# lists every filler.
[frozen]
start  = "build/fabric_eco/results/asap7/fabric/base/6_final.def"
keep   = ["ports", "pins", "outline", "placement", "clock_tree"]
except = ["_31103_", "_31104_", "_31105_", "_31106_"]
reason = "release 1.2 removes the four cells of the input FIFO's old fill comparison, which nothing reads once the new comparison drives the s_axis_tready register"

# ==========================================================================
# Goals
# ==========================================================================

# The counts of the netlist patch and of the ECO stage
[[goal]]
figure = "cells_added"
min    = 9
max    = 9

[[goal]]
figure = "cells_removed"
min    = 4
max    = 4

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
min    = 28
max    = 28

# ==========================================================================
# Tiles
# ==========================================================================

# The release 1.1 tile, simulated and proved as its patched RTL, and judged
# at its own level by its ECO sign-off
[[macro]]
name   = "tile"
lef    = "$tile_views/tile.lef"
gds    = "$tile_views/tile.gds"
lib    = { slow = "$tile_views/tile_slow.lib", typical = "$tile_views/tile_typical.lib", fast = "$tile_views/tile_fast.lib" }
report = "build/signoff/tile_eco/report.json"

# ==========================================================================
# Committed views
# ==========================================================================

# The release 1.2 fabric's abstract and timing views, as make eco12-fabric
# writes them. After a change of the ECO, copy them from
# build/fabric_eco12/views.
[[rebuilt]]
committed = "views/fabric_eco12/fabric.lef"
built     = "build/fabric_eco12/views/fabric.lef"

[[rebuilt]]
committed = "views/fabric_eco12/fabric_*.lib"
built     = "build/fabric_eco12/views/fabric_*.lib"
