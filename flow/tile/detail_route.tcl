# ==========================================================================
# detail_route.tcl: router markers and wires of the routed tile
# ==========================================================================

source [file join [file dirname [info script]] summary.tcl]

# Extraction would drop the router's patches before the database is written,
# so timing waits for the final stage.
set markers 0
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $report]} {
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

set wire_length 0.0
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length [expr {$wire_length + [$wire getLength]}]
  }
}
set wire_length [format %.0f [expr {$wire_length / [$block getDbUnitsPerMicron]}]]

write_stage_summary drt [dict create drc_markers $markers wire_um $wire_length] 0
