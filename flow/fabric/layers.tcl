# ==========================================================================
# layers.tcl: spine nets below M7, upper-row nets clear of the row-0 pins
# ==========================================================================

source $::env(FABRIC_PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Spine nets
# ==========================================================================

# Over the tiles only M7 is free, and it runs north to south. Global
# routing took it for spine nets too, up over a tile, along the channel
# between the rows and down again, past the crowded middle of the spine:
# 8,863 nets ran into or over the tiles. A net whose pins all lie in the
# spine keeps to M2 to M6, which end at the tiles' edges. Nets to the
# tiles, and to cells in the channel between the rows, keep M7.
set spine_top  [expr {round([lindex $spine_area 3] * $dbu)}]
set spine_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set inside 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getBBox] yMax] > $spine_top} {
      set inside 0
      break
    }
  }
  if {$inside} {
    lappend spine_nets [$net getName]
  }
}

set ::route_layer_nets [dict create M2-M6 $spine_nets]
source $::env(LAYOUT_ROUTE_TCL)
puts "layers.tcl: [llength $spine_nets] spine nets kept to M2 to M6"

# The row-0 centre pins get their track blockages before detailed routing,
# once every buffer is in (pin_tracks.tcl).
