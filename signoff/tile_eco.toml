# ==========================================================================
# tile_eco.toml: sign-off of the tile's release 1.1 ECO
# ==========================================================================

include = ["signoff/tile.limits.toml", "signoff/tile_setup.toml"]
design  = "designs/tile_eco.json"

# ==========================================================================
# Files
# ==========================================================================

# The patched RTL's synthesis, against which the rewired netlist is proved
[files]
synth = "build/tile_eco/synth/tile.v"
def   = "build/tile_eco/results/asap7/tile/base/6_final.def"
gds   = "build/tile_eco/results/asap7/tile/base/6_final.gds"

# ==========================================================================
# Frozen layout
# ==========================================================================

# A metal-only change of the released routed tile: multiplexer inputs move
# to other nets, and only those nets are routed again.
[frozen]
start  = "build/tile/results/asap7/tile/base/6_final.def"
keep   = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 1.1 rewires right-turn multiplexer inputs on the released layout, with no cell added, removed, resized or moved"

# ==========================================================================
# Goals
# ==========================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
