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

# A row-0 tile's centre pins stand three M7 tracks apart, and each takes a
# via from M7 on one of its own two tracks. When global routing sent the
# wires to the row-1 tiles across them as well, 451 routing faults were left
# at the row-0 pins, nearly all on M6 and its vias, where wires without a
# track of their own jogged between the pins. With a third of M7 kept over
# the spans of the pins alone, 9 to 34 were left, where row-1 wires
# squeezed past the ends of the spans. Global routing now keeps a third of
# M7 over the whole row, from 1 um before its first pin to 1 um past its
# last, and sends the row-1 wires through the channels between the columns.
set row_margin [expr {round(1.0 * $dbu)}]
set master     [[ord::get_db] findMaster $::env(TILE_MASTER)]
set pins       {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6" &&
          [$box xMin] > $dbu && [$box xMax] < [$master getWidth] - $dbu &&
          [$box yMin] > $dbu && [$box yMax] < [$master getHeight] - $dbu} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set pins [lsort -integer -index 0 $pins]
set spans [list [list [expr {[lindex $pins 0 0] - $dbu}] [lindex $pins 0 1] \
                      [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] + $dbu}] [lindex $pins 0 3]]]

set regions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *_r0_* [$inst getName]]} {
    continue
  }
  set origin_x [lindex [$inst getOrigin] 0]
  set origin_y [lindex [$inst getOrigin] 1]
  foreach span $spans {
    lassign $span xl yl xh yh
    set_global_routing_region_adjustment [list \
      [expr {double($origin_x + $xl) / $dbu}] [expr {double($origin_y + $yl - $row_margin) / $dbu}] \
      [expr {double($origin_x + $xh) / $dbu}] [expr {double($origin_y + $yh + $row_margin) / $dbu}]] \
      -layer M7 -adjustment 0.67
    incr regions
  }
}
puts "layers.tcl: M7 cut to a third over the centre pin row of $regions row-0 tiles"
