# ==========================================================================
# views.tcl: timing view and parasitics of one corner, and the abstract
# ==========================================================================

set corner  $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set views   $::env(VIEWS_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A driving cell on the clock ports would go into every arc of the view, so
# the view's constraints are those of function mode without it. scan_en
# stays free, as in the flow, which keeps the scan arcs in the view.
set handle [open $::env(TILE_FUNC_SDC)]
set constraints [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints

set copy $views/constraints_$corner.sdc
set handle [open $copy w]
puts $handle $constraints
close $handle

set ::clock_tree_built 1
source $copy
file delete $copy

# The parasitics come after the loads of the constraints, which a later
# load would leave timed wrongly.
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The kit's extraction rules have one model, so every corner carries the
# flow's one extraction. write_spef writes only a fresh extraction, which
# differs from the flow's in the last digit on some nets, so the view is
# the file that this corner was timed with.
file copy -force $results/6_final.spef $views/$::env(DESIGN_NAME)_$corner.spef

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib

# The abstract and the constraints once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  write_sdc -no_timestamp $views/$::env(DESIGN_NAME).sdc
}
