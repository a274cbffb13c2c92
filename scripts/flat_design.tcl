# ==========================================================================
# flat_design.tcl: both levels linked, with parasitics and one mode
# ==========================================================================

# Settings
foreach name {FLAT_LIBERTY FLAT_NETLISTS FLAT_TOP FLAT_TOP_SPEF FLAT_BLOCK FLAT_BLOCK_SPEF FLAT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_design.tcl: $name is not set"
  }
}
foreach path [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC)] {
  if {![file isfile $path]} {
    error "flat_design.tcl: $path does not exist"
  }
}
set ::flat_start [clock seconds]
proc flat_progress {step} {
  puts "flat_design.tcl: $step after [expr {[clock seconds] - $::flat_start}] s"
}

if {[info exists ::env(FLAT_THREADS)]} {
  sta::set_thread_count $::env(FLAT_THREADS)
}

# ==========================================================================
# Netlists
# ==========================================================================

foreach path $::env(FLAT_LIBERTY) {
  read_liberty $path
}
foreach path $::env(FLAT_NETLISTS) {
  read_verilog $path
}
link_design $::env(FLAT_TOP)
flat_progress "linked"

# Instances of the block, each with its own copy of the block's parasitics
set ::flat_blocks [lsort [lmap cell [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *] {get_full_name $cell}]]
if {![llength $::flat_blocks]} {
  error "flat_design.tcl: $::env(FLAT_TOP) has no instance of $::env(FLAT_BLOCK)"
}
puts "flat_design.tcl: [llength $::flat_blocks] instances of $::env(FLAT_BLOCK): $::flat_blocks"

# ==========================================================================
# Parasitics
# ==========================================================================

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::flat_blocks {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}
flat_progress "parasitics read"

# A net that no SPEF names would be timed as an ideal wire.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> ::flat_unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> ::flat_partial]} {
  error "flat_design.tcl: unreadable parasitic annotation report: $annotation"
}

# ==========================================================================
# Constraints
# ==========================================================================

# The mode's SDC is the top's. The block's own SDC does not apply flat, so
# the rule that it carries for the whole fabric, the bypass arc disabled on
# every switch-box output, is set here as well.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set bypass_cells [get_cells -hierarchical *u_bypass?u_cell]
if {![llength $bypass_cells]} {
  error "flat_design.tcl: no bypass cell found"
}
set_disable_timing -from B1 -to Y $bypass_cells
puts "flat_design.tcl: bypass arc disabled on [llength $bypass_cells] cells"
flat_progress "constraints read"
