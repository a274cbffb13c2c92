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

flat_progress "clocks measured"

# ==========================================================================
# scan_en settling
# ==========================================================================

# No sign-off mode times scan_en, since each holds it constant. Here the
# case analysis is lifted and scan_en is launched at the edge of one clock
# at its port, so that the worst slack against a period T gives the time
# T - slack that scan_en must settle at its port before a capture edge at
# the clock's port, setup, uncertainty and derates included.
if {[info exists ::env(FLAT_SCAN_EN)] && $::env(FLAT_SCAN_EN)} {
  unset_case_analysis [get_ports scan_en]
  set settle {}
  foreach clock $::env(FLAT_CLOCKS) {
    set_input_delay 0 -clock [get_clocks $clock] [get_ports scan_en]
    set paths [find_timing_paths -path_delay max -group_path_count 1 \
                 -from [get_ports scan_en] -to [get_clocks $clock]]
    if {![llength $paths]} {
      error "flat_clock.tcl: scan_en reaches no register of $clock"
    }
    set path   [lindex $paths 0]
    set period [get_property [get_clocks $clock] period]
    set time   [expr {$period - [get_property $path slack]}]
    puts $figures "scan_en_${clock}_settle_ps [format %.1f $time]"
    puts $figures "scan_en_${clock}_end [get_full_name [get_property $path endpoint]]"
    if {$settle eq {} || $time > $settle} {
      set settle $time
    }
    report_checks -path_delay max -from [get_ports scan_en] -to [get_clocks $clock] \
      -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORTS)
  }
  puts $figures "scan_en_settle_ps [format %.1f $settle]"
  flat_progress "scan_en measured"
}

close $figures
puts "FLAT DONE"
