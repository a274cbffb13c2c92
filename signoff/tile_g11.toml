# ==========================================================================
# tile_g11.toml: sign-off of the 1.1 GHz tile
# ==========================================================================

include = ["signoff/tile_g11.limits.toml", "signoff/tile_setup_g11.toml"]
design  = "designs/tile_g11.json"

# The layout's build folder; -D layout=build/tile_eco times the release
# 1.1 tile against the 0.908 ns constraints
[vars]
layout = "build/tile_g11"

# ==========================================================================
# Files
# ==========================================================================

[files]
synth = "$layout/synth/tile.v"
def   = "$layout/results/asap7/tile/base/6_final.def"
gds   = "$layout/results/asap7/tile/base/6_final.gds"
