# ==========================================================================
# detail_route.tcl: router markers and wires of the routed fabric
# ==========================================================================

source [file join [file dirname [info script]] summary.tcl]

set block  [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt

# ==========================================================================
# Figures
# ==========================================================================

# Extraction would drop the router's patches before the database is
# written, so timing waits for the final stage.
set markers 0
if {[file exists $report]} {
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

# Wire of the signal nets, and any above M7
set wire_length 0.0
set high_nets   {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set wire_length [expr {$wire_length + [$wire getLength]}]
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9}} {
      lappend high_nets [$net getName]
      break
    }
  }
}
if {[llength $high_nets]} {
  error "detail_route.tcl: [llength $high_nets] signal nets use M8 or M9, first [lindex $high_nets 0]"
}
set wire_length [format %.0f [expr {$wire_length / [$block getDbUnitsPerMicron]}]]

write_stage_summary drt [dict create drc_markers $markers wire_um $wire_length] 0
