# ==========================================================================
# tile.toml: sign-off of the hardened tile
# ==========================================================================

include = ["signoff/tile.limits.toml", "signoff/tile_setup.toml"]
design  = "designs/tile.json"

# ==========================================================================
# Files
# ==========================================================================

[files]
synth = "build/tile/synth/tile.v"
def   = "build/tile/results/asap7/tile/base/6_final.def"
gds   = "build/tile/results/asap7/tile/base/6_final.gds"
