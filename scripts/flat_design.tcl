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

# A net that no SPEF names would be timed as an ideal wire. An output that
# drives nothing, such as an adder's unused carry, has no wire and no SPEF
# entry; it is counted apart and does not fail the check.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> ::flat_partial]} {
  error "flat_design.tcl: unreadable parasitic annotation report: $annotation"
}
set names   {}
set inside  0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set inside 1
  } elseif {[regexp {^Found } $line]} {
    set inside 0
  } elseif {$inside && [string trim $line] ne ""} {
    lappend names [string trim $line]
  }
}
if {[llength $names] != $listed} {
  error "flat_design.tcl: the annotation report lists [llength $names] unannotated drivers, not $listed"
}
set ::flat_unannotated 0
set ::flat_dangling    0
foreach name $names {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "flat_design.tcl: unannotated driver $name is not one pin"
  }
  set net   [get_nets -of_objects $pin]
  set loads {}
  if {[llength $net]} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    incr ::flat_unannotated
    if {$::flat_unannotated <= 10} {
      puts "flat_design.tcl: unannotated driver $name"
    }
  } else {
    incr ::flat_dangling
  }
}
puts "flat_design.tcl: $listed drivers without parasitics, $::flat_dangling of them drive nothing"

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
