# ==========================================================================
# layout.tcl: laypnr settings for the repair after the clock tree
# ==========================================================================

# High effort adds rounds of setup repair. After the tile's clock tree it
# took the worst slack at SS from +12 ps to +19 ps, for about half a minute.
set_effort high
