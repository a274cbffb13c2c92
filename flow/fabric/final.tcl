# ==========================================================================
# final.tcl: figures, paths and clocks of the finished fabric
# ==========================================================================

source [file join [file dirname [info script]] summary.tcl]

# The stock report reads the parasitics once for all corners, which left
# hold at the fast corner a few ps off. Each corner reads them on its own.
foreach scene $::summary_scenes {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# Setup and slew repair by threshold swaps; the final database, DEF and
# netlist are written again when it swapped any cell. A flow that swaps
# before the tree only sets ROUTED_VT_SWAPS to 0.
set ::eco_swapped 0
if {![info exists ::env(ROUTED_VT_SWAPS)] || $::env(ROUTED_VT_SWAPS)} {
  source [file join [file dirname [info script]] eco.tcl]
}
if {$::eco_swapped > 0} {
  write_db      $::env(RESULTS_DIR)/6_final.odb
  write_def     $::env(RESULTS_DIR)/6_final.def
  write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
}

write_stage_summary final

foreach scene $::summary_scenes {
  report_checks -path_delay max -scene $scene -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS_DIR)/6_final_setup_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS_DIR)/6_final_hold_$scene.rpt
}

set handle [open $::env(REPORTS_DIR)/6_final_clock.rpt w]
foreach scene $::summary_scenes {
  with_output_to_variable text [list report_clock_latency -include_internal_latency -scenes $scene]
  puts $handle "Corner $scene\n$text"
  with_output_to_variable text [list report_clock_skew -include_internal_latency -scenes $scene]
  puts $handle $text
}
close $handle
