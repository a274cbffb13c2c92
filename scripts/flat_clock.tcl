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
# FIFO pointer crossings
# ==========================================================================

# A pin's arrival, or an error where it has none
proc flat_arrival {pin property} {
  set time [get_property $pin $property]
  if {![string is double -strict $time] || abs($time) > 1e20} {
    error "flat_clock.tcl: [get_full_name $pin] has no $property"
  }
  return $time
}

# Registers named PREFIX[bit], by bit
proc flat_bits {prefix} {
  set bits [dict create]
  foreach cell [get_cells -quiet ${prefix}*] {
    set name [get_full_name $cell]
    set rest [string range $name [string length $prefix] end]
    if {![string equal -length [string length $prefix] $prefix $name]
        || ![regexp {^\[(\d+)\]} $rest -> bit]} {
      continue
    }
    if {[dict exists $bits $bit]} {
      error "flat_clock.tcl: $prefix\[$bit\] is both [dict get $bits $bit] and $name"
    }
    dict set bits $bit $name
  }
  if {![dict size $bits]} {
    error "flat_clock.tcl: the netlist has no register $prefix\[N\]"
  }
  return $bits
}

if {[info exists ::env(FLAT_POINTERS)]} {
  set clock_pins [dict create]
  foreach {direction launch launch_clock capture capture_clock} $::env(FLAT_POINTERS) {
    foreach clock [list $launch_clock $capture_clock] {
      if {![dict exists $clock_pins $clock]} {
        dict set clock_pins $clock {}
        foreach pin [all_registers -clock_pins -rise_clock $clock] {
          dict set clock_pins $clock [regsub {/[^/]+$} [get_full_name $pin] {}] $pin
        }
      }
    }
  }

  # Skew is taken from the late arrival at the pointer register and the
  # early one at its synchronizer, so both trees keep their OCV, unlike the
  # clock skew above (skew_mid has it that way). The crossing is the later
  # of the rise and fall arrivals at the first stage's D, less the late
  # arrival at the pointer register's clock pin. That is what a
  # set_max_delay -ignore_clock_latency bounds, whatever the SDC sets. The
  # timer's report shows the edge of least slack, which can arrive a little
  # earlier.
  foreach {direction launch launch_clock capture capture_clock} $::env(FLAT_POINTERS) {
    set launch_bits  [flat_bits $launch]
    set capture_bits [flat_bits $capture]
    set bits [lsort -integer [dict keys $launch_bits]]
    if {$bits ne [lsort -integer [dict keys $capture_bits]]} {
      error "flat_clock.tcl: $launch has bits $bits, $capture [lsort -integer [dict keys $capture_bits]]"
    }

    set worst_skew     {}
    set worst_mid      {}
    set worst_crossing {}
    foreach bit $bits {
      set from [dict get $launch_bits $bit]
      set to   [dict get $capture_bits $bit]
      foreach {register clock} [list $from $launch_clock $to $capture_clock] {
        if {![dict exists $clock_pins $clock $register]} {
          error "flat_clock.tcl: $register is no register of $clock"
        }
      }
      set launch_pin  [dict get $clock_pins $launch_clock $from]
      set capture_pin [dict get $clock_pins $capture_clock $to]

      set launch_late   [flat_arrival $launch_pin arrival_max_rise]
      set launch_early  [flat_arrival $launch_pin arrival_min_rise]
      set capture_late  [flat_arrival $capture_pin arrival_max_rise]
      set capture_early [flat_arrival $capture_pin arrival_min_rise]
      set skew [expr {$launch_late - $capture_early}]
      set mid  [expr {($launch_late + $launch_early - $capture_late - $capture_early) / 2.0}]
      if {$worst_skew eq {} || $skew > [lindex $worst_skew 0]} {
        set worst_skew [list $skew $from $to]
      }
      if {$worst_mid eq {} || $mid > $worst_mid} {
        set worst_mid $mid
      }

      set data [get_pins -quiet $to/D]
      if {[llength $data] != 1} {
        error "flat_clock.tcl: $to has no pin D"
      }
      set arrival [expr {max([flat_arrival $data arrival_max_rise], [flat_arrival $data arrival_max_fall])}]
      set crossing [expr {$arrival - $launch_late}]
      if {$worst_crossing eq {} || $crossing > [lindex $worst_crossing 0]} {
        set worst_crossing [list $crossing $from $to $data]
      }
    }

    # The mode's own bound on the worst bit, as the timer reports it
    lassign $worst_crossing crossing from to data
    set paths [find_timing_paths -path_delay max -from [get_cells $from] -to $data]
    if {![llength $paths]} {
      error "flat_clock.tcl: no timed path from $from to [get_full_name $data]"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      error "flat_clock.tcl: the path from $from to [get_full_name $data] has no slack"
    }
    report_checks -path_delay max -from [get_cells $from] -to $data \
      -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORTS)

    set key pointer_$direction
    puts $figures "${key}_bits [llength $bits]"
    puts $figures "${key}_skew_ps [format %.1f [lindex $worst_skew 0]]"
    puts $figures "${key}_skew_from [lindex $worst_skew 1]"
    puts $figures "${key}_skew_to [lindex $worst_skew 2]"
    puts $figures "${key}_skew_mid_ps [format %.1f $worst_mid]"
    puts $figures "${key}_crossing_ps [format %.1f $crossing]"
    puts $figures "${key}_crossing_from $from"
    puts $figures "${key}_crossing_to $to"
    puts $figures "${key}_crossing_slack_ps [format %.1f $slack]"
  }
  flat_progress "pointer crossings measured"
}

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
