# ==========================================================================
# final.tcl: router markers and last repairs of the routed fabric
# ==========================================================================

# Extraction refuses a layout with shorts. The nets of every marker that
# detailed routing left lose their wires and are routed again from the
# database's other wiring before the last repairs.
set marker_report $::env(REPORTS_DIR)/5_route_drc.rpt
set marker_nets   {}
if {[file exists $marker_report]} {
  set handle [open $marker_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    if {$name ni $marker_nets} {
      lappend marker_nets $name
    }
  }
  close $handle
}

if {[llength $marker_nets]} {
  set marker_block [ord::get_db_block]
  remove_fillers
  global_route -start_incremental
  foreach name $marker_nets {
    set net [$marker_block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  if {![info exists ::route_layer_nets]} {
    set ::route_layer_nets [dict create]
  }
  source $::env(LAYOUT_ROUTE_TCL)
  set marker_rerun $::env(REPORTS_DIR)/6_markers_drc.rpt
  detailed_route -output_drc $marker_rerun -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect

  set left 0
  if {[file exists $marker_rerun]} {
    set handle [open $marker_rerun]
    set left [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  puts [format "final.tcl: %d nets of %d router markers routed again, %d markers left" \
          [llength $marker_nets] [regexp -all -line {^\s*violation type} [exec cat $marker_report]] $left]
}

source [file join $::env(G11_FLOW_DIR) fabric_eco.tcl]
