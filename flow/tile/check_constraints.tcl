# ==========================================================================
# check_constraints.tcl: gaps in the constraints end the flow
# ==========================================================================

set report $::env(REPORTS_DIR)/check_setup.rpt

# Ports without delays, unclocked registers and unconstrained endpoints
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
  -unconstrained_endpoints -generated_clocks -clock_gating > $report

set handle [open $report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  puts $findings
  error "check_constraints.tcl: the constraints leave gaps, see $report"
}

# The routing has no combinational loop in any state. Should the timer find
# one, it cuts it at an arc of its own choice, so every such arc must be one
# that the constraints disable, or a path is lost there unseen.
report_disabled_edges > $::env(REPORTS_DIR)/disabled_edges.rpt

set handle [open $::env(REPORTS_DIR)/disabled_edges.rpt]
set open_cuts {}
foreach line [split [read $handle] \n] {
  if {[regexp {\mloop\M} $line] && ![regexp {\mconstraint\M|\mconstant\M} $line]} {
    lappend open_cuts [string trim $line]
  }
}
close $handle
if {[llength $open_cuts]} {
  error "check_constraints.tcl: [llength $open_cuts] loops are cut at arcs that no constraint disables, such as [lindex $open_cuts 0]"
}
