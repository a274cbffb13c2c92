# ==========================================================================
# pins.tcl: fabric ports on the south edge
# ==========================================================================

source $::env(FABRIC_PLAN)

set die_bottom [lindex $die_area 1]
foreach place $pin_places {
  lassign $place name layer edge x
  if {$edge ne "south"} {
    error "pins.tcl: port $name is planned on the $edge edge, and only the south edge takes pins"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $die_bottom] -force_to_die_boundary
}

# Every port has a place
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins.tcl: [llength $unplaced] ports have no place, first [lindex $unplaced 0]"
}
puts "pins.tcl: placed [llength $pin_places] ports on the south edge"
