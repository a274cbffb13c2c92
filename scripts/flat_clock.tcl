# ==========================================================================
# flat_clock.tcl: clock arrival at every register, both levels flat
# ==========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set figures [open $::env(FLAT_FIGURES) w]
puts $figures "unannotated_drivers [expr {$::flat_unannotated + $::flat_partial}]"
puts $figures "dangling_drivers $::flat_dangling"

# Insertion is the latest late arrival at a register. Skew is the spread of
# the arrivals midway between early and late, since the derates widen early
# against late and the skew budget holds no OCV.
foreach clock $::env(FLAT_CLOCKS) {
  set pins [all_registers -clock_pins -rise_clock $clock]
  if {![llength $pins]} {
    error "flat_clock.tcl: $clock reaches no register"
  }

  set latest {}
  set earliest_mid {}
  set latest_mid {}
  foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
      error "flat_clock.tcl: [get_full_name $pin] has no arrival of $clock"
    }
    set mid [expr {($late + $early) / 2.0}]
    if {$latest eq {} || $late > [lindex $latest 0]} {
      set latest [list $late $pin]
    }
    if {$earliest_mid eq {} || $mid < [lindex $earliest_mid 0]} {
      set earliest_mid [list $mid $pin]
    }
    if {$latest_mid eq {} || $mid > [lindex $latest_mid 0]} {
      set latest_mid [list $mid $pin]
    }
  }

  puts $figures "${clock}_registers [llength $pins]"
  puts $figures "${clock}_insertion_ps [format %.1f [lindex $latest 0]]"
  puts $figures "${clock}_latest [get_full_name [lindex $latest 1]]"
  puts $figures "${clock}_skew_ps [format %.1f [expr {[lindex $latest_mid 0] - [lindex $earliest_mid 0]}]]"
  puts $figures "${clock}_earliest_mid_ps [format %.1f [lindex $earliest_mid 0]]"
  puts $figures "${clock}_earliest [get_full_name [lindex $earliest_mid 1]]"
  puts $figures "${clock}_latest_mid_ps [format %.1f [lindex $latest_mid 0]]"
}

close $figures
flat_progress "clocks measured"
puts "FLAT DONE"
