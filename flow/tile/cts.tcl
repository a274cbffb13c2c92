# ==========================================================================
# cts.tcl: port budgets from the built tree, then timing repair
# ==========================================================================

source [file join [file dirname [info script]] summary.tcl]

# Port delays count from the mean clock arrival at the registers, which the
# constraints find only once the tree stands.
set ::clock_tree_built 1
source $::env(TILE_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The platform bars all scan flops so that synthesis maps none. Repair may
# size those of the chains, since the registers that drive output ports
# miss their 200 ps with the smallest.
unset_dont_use [get_lib_cells */SDFH*]

# Settings of the router's own for this repair
source $::env(LAYOUT_TOOL_TCL)
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage_summary cts
