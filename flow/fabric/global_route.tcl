# ==========================================================================
# global_route.tcl: figures and paths of the globally routed fabric
# ==========================================================================

source [file join [file dirname [info script]] summary.tcl]

# Global routing stops on overflow unless told otherwise, so a congestion
# report holds markers only where it was allowed.
set overflow 0
if {[file exists $::global_route_congestion_report]} {
  set handle [open $::global_route_congestion_report]
  set overflow [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

write_stage_summary grt [dict create overflow $overflow]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/5_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/5_grt_hold.rpt
