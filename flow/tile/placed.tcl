# ==========================================================================
# placed.tcl: scan chains, reports, DEF and netlist of the placed tile
# ==========================================================================

source [file join [file dirname [info script]] stitch.tcl]
source [file join [file dirname [info script]] check_constraints.tcl]
source [file join [file dirname [info script]] summary.tcl]

estimate_parasitics -placement
write_stage_summary place

report_checks -path_delay max -group_path_count 5 -format full > $::env(REPORTS_DIR)/3_placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full > $::env(REPORTS_DIR)/3_placed_hold.rpt

# ==========================================================================
# Outputs
# ==========================================================================

# OpenROAD cannot read the router's database, so the picture and the floorplan
# check take the DEF.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
