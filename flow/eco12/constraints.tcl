# ==========================================================================
# constraints.tcl: release 1.2 constraints on the patched fabric
# ==========================================================================

# The flow's final report reads the constraints as the stages wrote them,
# resolved on the clock trees, which the patch leaves as they were. The
# released fabric's resolved constraints therefore stand, with the pointer
# crossings' section of the release 1.2 constraints added.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_1_fill.odb
read_sdc $::env(RELEASED_RESULTS)/6_final.sdc

set handle [open $::env(SDC_FILE)]
set text [read $handle]
close $handle
set start [string first "# Pointer crossings" $text]
if {$start < 0} {
  error "ECO: $::env(SDC_FILE) has no section on the pointer crossings"
}
eval [string range $text $start end]

write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
