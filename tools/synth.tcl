# ==========================================================================
# synth.tcl: synthesis of one level at the slow corner
# ==========================================================================

# Run by gatesyn in the layout flow's environment. The words name the folder
# for the netlist, the stages and the reports, then, where the level has
# cells with arcs that the constraints disable, a library of those cells
# without the arcs, then the names of those cells.
set cut_cells [lassign $argv out cut_library]
set design $::env(DESIGN_NAME)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# ==========================================================================
# Libraries
# ==========================================================================

# Of two cells with one name the first read counts, so the cut copies win.
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$cut_library {*}$::env(LIB_FILES)
if {[llength $cut_cells] > 0} {
  set_dont_use $cut_cells
}

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

set_tie_cells -per_port -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

# ==========================================================================
# Design
# ==========================================================================

read_rtl -top $design {*}$::env(VERILOG_FILES)

# Configuration registers can look constant or equal to synthesis, yet every
# one must stay. Each register also keeps its polarity, as the equivalence
# check pairs it with the RTL's.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ==========================================================================
# Constraints
# ==========================================================================

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the clock at the registers. A zero latency stops
# synthesis from moving port delays by its own estimate of the clock tree.
set_clock_latency 0 [all_clocks]

# ==========================================================================
# Mapping
# ==========================================================================

synthesize -stages $out/stages

report_results                             > $out/results.txt
report_estimate                            > $out/estimate.txt
report_cell_usage -flat                    > $out/cells.txt
report_design_area                         > $out/area.txt
report_checks -path_count 20 -format full  > $out/paths.txt
report_check_types -violators              > $out/limits.txt

write_netlist $out/$design.v
