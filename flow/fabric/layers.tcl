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

# ==========================================================================
# Row-0 centre pins
# ==========================================================================

# A row-0 tile's centre pins stand three M7 tracks apart, and each M6 stub
# covers two of them; the third is free. The wires to the row-1 tiles pass
# over the row on M7. Left to choose, the router ran such wires on both
# tracks of a stub, so that the stub's own net came down on the third track
# and reached its pin by an M6 jog, which broke the end-of-line and spacing
# rules against the next stub: 47 faults, all on M6 and V6 in the row, and
# the router's mending found no answer in any of their windows. A third of
# M7 kept over the row by global routing left 12 to 47 of them and 3,149
# tracks of overflow there.
#
# Each stub's west track is now blocked on M7 for a short length north of
# the pin. No wire can pass the row on that track, so every stub keeps it
# for its own net, which comes down on it from the south; a net fed from
# the north takes the east track. The passing wires keep the east tracks
# and the free ones. A blockage of the least width keeps the least spacing.
set block_gap    [expr {round(0.15 * $dbu)}]
set block_length [expr {round(0.40 * $dbu)}]
set m7           [[ord::get_db_tech] findLayer M7]
set m7_width     [$m7 getWidth]
set blocks       0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *_r0_* [$inst getName]]} {
    continue
  }
  lassign [$inst getOrigin] origin_x origin_y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6" ||
            [$box xMin] <= $dbu || [$box xMax] >= $width - $dbu ||
            [$box yMin] <= $dbu || [$box yMax] >= $height - $dbu} {
          continue
        }
        # Stubs only: a pin's own wire beside it is narrower than two tracks
        if {[$box xMax] - [$box xMin] < 2 * $m7_width} {
          continue
        }
        set x [expr {$origin_x + [$box xMin]}]
        set y [expr {$origin_y + [$box yMax] + $block_gap}]
        odb::dbObstruction_create $block $m7 $x $y [expr {$x + $m7_width}] [expr {$y + $block_length}]
        incr blocks
      }
    }
  }
}
if {$blocks == 0} {
  error "layers.tcl: no centre stub found in the row-0 tiles"
}
puts "layers.tcl: M7 blocked north of $blocks row-0 centre stubs"
