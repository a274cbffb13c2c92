# ==========================================================================
# flat_sdf.tcl: one corner's SDF of both levels linked flat
# ==========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

if {![info exists ::env(FLAT_SDF)] || $::env(FLAT_SDF) eq ""} {
  error "flat_sdf.tcl: FLAT_SDF is not set"
}

set figures [open $::env(FLAT_FIGURES) w]
puts $figures "unannotated_drivers [expr {$::flat_unannotated + $::flat_partial}]"
puts $figures "dangling_drivers $::flat_dangling"

# ==========================================================================
# Delays
# ==========================================================================

# The bypass arcs are enabled again, since a disabled arc gets no delay and
# the simulator would pass a bypassed route at zero. Arcs that the scan_en
# and tied-input case analysis blocks still get none, and their outputs
# never change in the bench.
unset_disable_timing -from B1 -to Y $bypass_cells
write_sdf -divider / -digits 3 $::env(FLAT_SDF)
flat_progress "SDF written"

if {![file isfile $::env(FLAT_SDF)] || [file size $::env(FLAT_SDF)] == 0} {
  error "flat_sdf.tcl: no SDF in $::env(FLAT_SDF)"
}
puts $figures "sdf_bytes [file size $::env(FLAT_SDF)]"

close $figures
puts "FLAT DONE"
