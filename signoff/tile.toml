# ==========================================================================
# tile.toml: sign-off of the hardened tile
# ==========================================================================

include = "signoff/tile.limits.toml"
design  = "designs/tile.json"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]
