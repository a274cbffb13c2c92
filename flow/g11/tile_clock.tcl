# ==========================================================================
# tile_clock.tcl: threshold swaps, then the tile's clock wire estimate
# ==========================================================================

source [file join $::env(TILE_FLOW_DIR) clock.tcl]
source [file join [file dirname [info script]] vt_swap.tcl]
