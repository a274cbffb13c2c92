# ==========================================================================
# mode_sdc.tcl: one mode's constraints written out resolved
# ==========================================================================

# The committed constraints source the sign-off command's SDC procedures for
# their port budgets. The hand-off copy is written from the routed block with
# every command resolved, so that it stands alone.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
source $::env(MODE_SDC)
write_sdc -no_timestamp $::env(MODE_SDC_OUT)
