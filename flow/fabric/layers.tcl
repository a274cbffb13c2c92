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

# The net from each row-0 centre output to its buffer at the top of the
# spine (placed.tcl) is kept from the repairs, so nothing mends its slew
# if it runs long. In one layout global routing sent one of them 42 um
# north, along the channel between the rows, down a channel between the
# columns and back east under the tiles, some 300 um in all, and its slew
# at the buffer was 332 ps at SS against 320. These nets are routed first,
# at most some 20 um longer than the way straight down.
set short_nets [lmap net [$block getNets] {
  expr {[string match row0_output_net* [$net getName]] ? [$net getName] : [continue]}
}]
if {![llength $short_nets]} {
  error "layers.tcl: no net from a row-0 centre output to its buffer"
}
set ::route_length_nets [dict create 70 $short_nets]

source $::env(LAYOUT_ROUTE_TCL)
puts "layers.tcl: [llength $spine_nets] spine nets kept to M2 to M6, [llength $short_nets] row-0 output nets first"

# The row-0 centre pins get their track blockages before detailed routing,
# once every buffer is in (pin_tracks.tcl).
