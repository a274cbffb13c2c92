# ==========================================================================
# fabric.toml: sign-off of the top level
# ==========================================================================

include = "signoff/fabric.limits.toml"
design  = "design.json"
patience = 4

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fabric_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fabric_shift.sdc"]
