# ==========================================================================
# flat_timing.tcl: flat setup, hold and hop slack of both levels
# ==========================================================================

source [file join [file dirname [info script]] flat_design.tcl]

# Figures as key value lines in ps, and the worst paths in full
set figures [open $::env(FLAT_FIGURES) w]
set reports $::env(FLAT_REPORTS)
puts $figures "unannotated_drivers [expr {$::flat_unannotated + $::flat_partial}]"
puts $figures "dangling_drivers $::flat_dangling"

# A slack of a group with no path is reported as none.
proc slack_figure {value} {
  if {abs($value) > 1e20} {
    return none
  }
  format %.1f $value
}

# ==========================================================================
# Setup and hold
# ==========================================================================

foreach {check side} {setup max hold min} {
  puts $figures "${check}_wns_ps [slack_figure [worst_slack -$side]]"
  puts $figures "${check}_tns_ps [slack_figure [total_negative_slack -$side]]"
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports
}
flat_progress "slack measured"

# ==========================================================================
# Worst endpoints
# ==========================================================================

# Written only when FLAT_ENDPOINT_FILE is set. An endpoint can head paths in
# more than one group (its clock's and a set_max_delay's), so each group
# gives the full count and only the worst path of each endpoint is kept.
if {[info exists ::env(FLAT_ENDPOINT_FILE)] && $::env(FLAT_ENDPOINT_FILE) ne ""} {
  set endpoint_side  $::env(FLAT_ENDPOINT_SIDE)
  set endpoint_count $::env(FLAT_ENDPOINT_COUNT)
  if {$endpoint_side ni {max min} || ![string is integer -strict $endpoint_count] || $endpoint_count < 1} {
    error "flat_timing.tcl: endpoint list of side '$endpoint_side' and count '$endpoint_count'"
  }
  set paths [find_timing_paths -path_delay $endpoint_side -group_path_count $endpoint_count \
               -endpoint_path_count 1 -sort_by_slack]

  set rows {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {abs($slack) > 1e20} {
      continue
    }
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $rows $end] && [lindex [dict get $rows $end] 0] <= $slack} {
      continue
    }
    set clocks {}
    foreach property {endpoint_clock startpoint_clock} {
      set clock [get_property $path $property]
      lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
    }
    dict set rows $end [list $slack [get_full_name [get_property $path startpoint]] {*}$clocks]
  }

  set sorted [lsort -real -index {1 0} -stride 2 $rows]
  set handle [open $::env(FLAT_ENDPOINT_FILE) w]
  puts $handle [join {side slack_ps endpoint startpoint end_clock start_clock} \t]
  foreach {end row} [lrange $sorted 0 [expr {2 * $endpoint_count - 1}]] {
    lassign $row slack start end_clock start_clock
    puts $handle [join [list $endpoint_side [format %.1f $slack] $end $start $end_clock $start_clock] \t]
  }
  close $handle
  flat_progress "[expr {min([dict size $rows], $endpoint_count)}] worst $endpoint_side endpoints written"
}

# ==========================================================================
# Length-four hops
# ==========================================================================

# A hop starts at a switch-box register of one tile, crosses the next tile
# on its length-four feedthroughs and ends in the tile beyond. Only rows
# hold three tiles in a line. Hops are timed in the function mode alone.
# The middle tile's outputs share their nets with the far tile's inputs, so
# the far tile's inputs alone mark the exit.
set hops_wanted [expr {[info exists ::env(FLAT_HOPS)] && $::env(FLAT_HOPS)}]
set hops 0
set worst_hop {}

if {$hops_wanted} {
  foreach cell $::flat_blocks {
    if {![regexp {^u_tile_r(\d+)_c(\d+)$} $cell -> row column]} {
      error "flat_timing.tcl: $cell is not named u_tile_rROW_cCOLUMN"
    }
    dict set array $row $column $cell
  }

  dict for {row columns} $array {
    foreach column [dict keys $columns] {
      foreach {step enter} {1 west -1 east} {
        set far [expr {$column + 2 * $step}]
        if {![dict exists $columns $far]} {
          continue
        }
        set first  [dict get $columns $column]
        set second [dict get $columns [expr {$column + $step}]]
        set third  [dict get $columns $far]

        set starts [get_pins -quiet $first/*u_switch_box*registered*/CLK]
        if {![llength $starts]} {
          error "flat_timing.tcl: no switch-box register in $first"
        }
        set paths [find_timing_paths -path_delay max -group_path_count 1 \
                     -from $starts \
                     -through [get_pins $second/${enter}_l4_in*] \
                     -through [get_pins $third/${enter}_l4_in*]]
        incr hops
        foreach path $paths {
          set slack [get_property $path slack]
          if {$worst_hop eq {} || $slack < [lindex $worst_hop 0]} {
            set worst_hop [list $slack $path [list $first $third]]
          }
        }
      }
    }
  }

  # A length-one hop starts at a switch-box register of one tile and ends
  # in the neighbouring tile, in a row or a column. Its hold is the shortest
  # path across a tile boundary.
  set neighbours 0
  set worst_short {}
  dict for {row columns} $array {
    dict for {column first} $columns {
      set starts [get_pins $first/*u_switch_box*registered*/CLK]
      foreach {next_row next_column} [list $row [expr {$column + 1}] $row [expr {$column - 1}] \
                                           [expr {$row + 1}] $column [expr {$row - 1}] $column] {
        if {![dict exists $array $next_row $next_column]} {
          continue
        }
        set second [dict get $array $next_row $next_column]
        set paths [find_timing_paths -path_delay min -group_path_count 1 \
                     -from $starts -through [get_pins $second/*_l1_in*]]
        incr neighbours
        foreach path $paths {
          set slack [get_property $path slack]
          if {$worst_short eq {} || $slack < [lindex $worst_short 0]} {
            set worst_short [list $slack $path [list $first $second]]
          }
        }
      }
    }
  }

  puts $figures "hold_hop_lines $neighbours"
  if {$worst_short eq {}} {
    puts $figures "hold_hop_slack_ps none"
  } else {
    lassign $worst_short slack path ends
    puts $figures "hold_hop_slack_ps [slack_figure $slack]"
    puts $figures "hold_hop_tiles [join $ends _to_]"
    puts $figures "hold_hop_start [get_full_name [get_property $path startpoint]]"
    puts $figures "hold_hop_end [get_full_name [get_property $path endpoint]]"

    set handle [open $reports a]
    puts $handle "\nWorst length-one hop for hold, [join $ends { to }]"
    close $handle
    report_checks -path_delay min -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -format full_clock_expanded -digits 1 >> $reports
  }

  puts $figures "hop_lines $hops"
  if {$worst_hop eq {}} {
    puts $figures "hop_slack_ps none"
  } else {
    lassign $worst_hop slack path ends
    puts $figures "hop_slack_ps [slack_figure $slack]"
    puts $figures "hop_tiles [join $ends _to_]"
    puts $figures "hop_start [get_full_name [get_property $path startpoint]]"
    puts $figures "hop_end [get_full_name [get_property $path endpoint]]"

    set handle [open $reports a]
    puts $handle "\nWorst length-four hop, [join $ends { to }]"
    close $handle
    report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -format full_clock_expanded -digits 1 >> $reports
  }
  flat_progress "hops measured"
}

close $figures
puts "FLAT DONE"
