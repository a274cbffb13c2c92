# ==========================================================================
# macros.tcl: tile array and the rows around it
# ==========================================================================

source $::env(FABRIC_PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Tiles
# ==========================================================================

foreach origin $tile_origins {
  lassign $origin name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macros.tcl: the netlist has no tile $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Only the planned tiles are blocks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macros.tcl: block [$inst getName] is not in the plan"
  }
}

# ==========================================================================
# Rows
# ==========================================================================

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Row pieces between two tiles of a row would be islands of rail that no
# strap reaches, since M5 stays out of the channels. The channels hold no
# cells, so those pieces go.
set reach [expr {round($macro_halo * $dbu)}]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tile_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                             [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}

set dropped 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set west  0
  set east  0
  foreach tile_box $tile_boxes {
    lassign $tile_box xl yl xh yh
    if {$yl < [$box yMax] && $yh > [$box yMin]} {
      if {$xh <= [$box xMin]} { set west 1 }
      if {$xl >= [$box xMax]} { set east 1 }
    }
  }
  if {$west && $east} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "macros.tcl: placed [llength $tile_origins] tiles, dropped $dropped row pieces between them"
