# ==========================================================================
# centre_row.tcl: M6 kept clear beside the centre pin row
# ==========================================================================

# The fabric reaches each centre pin by a via from M7, whose M6 enclosure
# needs room beside the stub. Once the M6 straps were widened, the tile's
# router ran a signal wire along the row 0.032 um above the pins, ending
# 0.045 um short of cfg_wdata[25], and the fabric's router found no access
# point for that pin in any tile. Before global routing, M6 is blocked in a
# band above and below the row, over the row's length. A blockage counts as
# wide metal, so it starts at the wide-metal spacing off the pins (at the
# least spacing, 540 spacing faults were left at the pins), and no wire
# fits between. The tile's own wires still reach the pins from M5, or
# along the row between them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m6    [[ord::get_db_tech] findLayer M6]
set space [expr {round(0.08 * $dbu)}]
set keep  [expr {round(0.20 * $dbu)}]
set end   [expr {round(0.20 * $dbu)}]

# The centre row: M6 pins away from the die's edges
set die   [$block getDieArea]
set edge  [expr {round(1.0 * $dbu)}]
set boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6" &&
          [$box xMin] > [$die xMin] + $edge && [$box xMax] < [$die xMax] - $edge &&
          [$box yMin] > [$die yMin] + $edge && [$box yMax] < [$die yMax] - $edge} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[llength $boxes] == 0} {
  error "centre_row.tcl: the tile has no M6 pins inside its outline"
}

set x_low  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $end}]
set x_high [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $end}]
set y_low  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set y_high [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]

odb::dbObstruction_create $block $m6 $x_low [expr {$y_high + $space}] $x_high [expr {$y_high + $space + $keep}]
odb::dbObstruction_create $block $m6 $x_low [expr {$y_low - $space - $keep}] $x_high [expr {$y_low - $space}]
puts [format "centre_row.tcl: M6 blocked %.3f um above and below the row of %d pins, %.3f to %.3f um" \
        [expr {double($keep) / $dbu}] [llength $boxes] [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}]]
