# ==========================================================================
# ties.tcl: edge ties beside their tile pins, placement keep-outs
# ==========================================================================

source $::env(FABRIC_PLAN)

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set halo       [expr {round($macro_halo * $dbu)}]
set tie_master [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_output [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tap_master $::env(TAP_CELL_NAME)
set edge_depth [expr {round($::env(TILE_EDGE_PIN_DEPTH) * $dbu)}]

# ==========================================================================
# Free sites
# ==========================================================================

# Rows by their lower edge, and the taps and end caps already in them as
# spans per row. The ties themselves are moved, so they take no space yet.
set row_height 0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  lappend rows_at([$box yMin]) [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $site]
  set taken($row) {}
  set taps($row)  {}
}

# The row piece at height y that holds x, or the nearest one within 2 um
proc row_at {x y} {
  upvar rows_at rows_at row_height row_height dbu dbu
  set low  [expr {$y - ($y % $row_height)}]
  set best {}
  set gap  [expr {2 * $dbu}]
  if {[info exists rows_at($low)]} {
    foreach entry $rows_at($low) {
      lassign $entry row xl yl xh yh
      set distance [expr {$x < $xl ? $xl - $x : ($x >= $xh ? $x - $xh + 1 : 0)}]
      if {$distance <= $gap} {
        set best $entry
        set gap  $distance
      }
    }
  }
  return $best
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || $master eq $tie_master} {
    continue
  }
  set box   [$inst getBBox]
  set entry [row_at [$box xMin] [$box yMin]]
  if {[llength $entry]} {
    set row [lindex $entry 0]
    lappend taken($row) [list [$box xMin] [$box xMax]]
    if {$master eq $tap_master} {
      lappend taps($row) [$box xMin]
    }
  }
}

# The free spot nearest x in a row, or {} if none lies within reach
proc free_spot {entry x width reach} {
  upvar taken taken
  lassign $entry row xl yl xh yh site
  set x     [expr {min(max($x, $xl), $xh - $width)}]
  set first [expr {$xl + (($x - $xl) / $site) * $site}]
  for {set step 0} {$step * $site <= $reach} {incr step} {
    foreach spot [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
      if {$spot < $xl || $spot + $width > $xh} {
        continue
      }
      set clear 1
      foreach span $taken($row) {
        if {$spot < [lindex $span 1] && $spot + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $spot
      }
    }
  }
  return {}
}

# ==========================================================================
# Ties
# ==========================================================================

# Each tie sits just outside the halo of the tile edge that its pin is on,
# and the nearest free rows away from the tile take the overflow.
set placed  0
set skipped 0
set reach   [expr {20 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_master} {
    continue
  }
  set net [[$inst findITerm $tie_output] getNet]
  set load {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set load $iterm
      }
    }
  }
  if {$load eq ""} {
    incr skipped
    continue
  }

  # Ties of the centre pin row are left to the placer
  set tile  [[$load getInst] getBBox]
  set pin   [$load getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set gaps  [dict create \
               south [expr {$pin_y - [$tile yMin]}] north [expr {[$tile yMax] - $pin_y}] \
               west  [expr {$pin_x - [$tile xMin]}] east  [expr {[$tile xMax] - $pin_x}]]
  lassign [lsort -stride 2 -index 1 -integer $gaps] edge gap
  if {$gap > $edge_depth} {
    incr skipped
    continue
  }

  switch $edge {
    south { set x $pin_x; set y [expr {[$tile yMin] - $halo - 1}]; set dy -1 }
    north { set x $pin_x; set y [expr {[$tile yMax] + $halo + 1}]; set dy 1 }
    west  { set x [expr {[$tile xMin] - $halo - $width}]; set y $pin_y; set dy 0 }
    east  { set x [expr {[$tile xMax] + $halo}]; set y $pin_y; set dy 0 }
  }

  # Walk away from the tile a row at a time, or up and down beside it, to
  # the first free spot
  set spot {}
  for {set tries 0} {$tries < 200 && $spot eq ""} {incr tries} {
    if {$dy != 0} {
      set row_y [expr {$y + $dy * $tries * $row_height}]
    } else {
      set row_y [expr {$y + ($tries % 2 ? -1 : 1) * (($tries + 1) / 2) * $row_height}]
    }
    set entry [row_at $x $row_y]
    if {[llength $entry]} {
      set spot [free_spot $entry $x $width $reach]
    }
  }
  if {$spot eq ""} {
    error "ties.tcl: no free site near [[$load getInst] getName] pin [[$load getMTerm] getName] for [$inst getName]"
  }

  set row [lindex $entry 0]
  $inst setOrient [$row getOrient]
  $inst setLocation $spot [lindex $entry 2]
  $inst setPlacementStatus FIRM
  lappend taken($row) [list $spot [expr {$spot + $width}]]
  incr placed
}
puts "ties.tcl: placed $placed edge ties beside their tile pins, $skipped other ties left to the placer"

# ==========================================================================
# Taps within reach of the ties
# ==========================================================================

# Rows beside a tile are short, so check that each tie has a tap in its row.
set tap_reach [expr {25 * $dbu}]
set far 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_master || [$inst getPlacementStatus] ne "FIRM"} {
    continue
  }
  set box   [$inst getBBox]
  set entry [row_at [$box xMin] [$box yMin]]
  set near  0
  foreach tap $taps([lindex $entry 0]) {
    if {abs($tap - [$box xMin]) <= $tap_reach} {
      set near 1
      break
    }
  }
  if {!$near} {
    incr far
  }
}
if {$far} {
  error "ties.tcl: $far edge ties have no tap within 25 um in their row"
}

# ==========================================================================
# Placement keep-outs
# ==========================================================================

# Spine logic stays below the array. The rings hold only the ties, and the
# channel between the rows stays free for the clock drivers. The keep-outs
# are soft, since the taps in those rows are fixed under them and the
# legalizer fails a fixed cell under a hard one.
foreach box $placement_keepouts {
  lassign $box xl yl xh yh
  set blockage [odb::dbBlockage_create $block [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
                                              [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]]
  $blockage setSoft
}
puts "ties.tcl: [llength $placement_keepouts] placement keep-outs"
