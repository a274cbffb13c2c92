# ==========================================================================
# bumps.tcl: grid keep-outs removed, bump feed points checked
# ==========================================================================

source $::env(FABRIC_PLAN)
source $::env(BUMP_GRID)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Grid keep-outs
# ==========================================================================

# The M5 blockages that held the straps to the spine would also keep the
# router off M5 there, so they go now that the grid stands.
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  foreach keepout $grid_keepouts(M5) {
    lassign $keepout xl yl xh yh
    if {[[$box getTechLayer] getName] eq "M5" &&
        [$box xMin] == round($xl * $dbu) && [$box yMin] == round($yl * $dbu) &&
        [$box xMax] == round($xh * $dbu) && [$box yMax] == round($yh * $dbu)} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
if {$removed != [llength $grid_keepouts(M5)]} {
  error "bumps.tcl: found $removed of [llength $grid_keepouts(M5)] M5 grid keep-outs"
}

# ==========================================================================
# Feed points
# ==========================================================================

# Each feed point of the bump map must lie on an M9 strap of its own rail,
# or the sign-off drop would be measured from a point that feeds nothing.
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }

  set points 0
  set missed {}
  set file [open [file join [file dirname $::env(BUMP_GRID)] bump_sources_$net.csv]]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line ,] x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    foreach strap $straps {
      lassign $strap xl yl xh yh
      if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend missed "([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    incr points
  }
  close $file

  if {[llength $missed]} {
    error "bumps.tcl: [llength $missed] of $points $net feed points are on no $net strap of M9, first [lindex $missed 0]"
  }
  puts "bumps.tcl: all $points $net feed points lie on [llength $straps] $net straps of M9"

  check_power_grid -net $net -floorplanning
}
