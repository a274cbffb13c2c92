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

# ==========================================================================
# Crossings
# ==========================================================================

# Clock arrivals and the arrivals at each synchronizer first stage, in the
# same delays as the SDF, for the RTL reference of the timed netlist check.
# The simulator rounds each delay of the SDF to the picosecond, so an
# arrival at a first stage is the sum of its path's arc delays, each
# rounded. Each is rounded from the value that the SDF prints (-digits 3,
# in ps), not from the timer's own: a wire that the SDF printed as 4.500 ps
# took 5 ps in the simulator, where rounding the timer's value had given 4
# and set one clock arrival 1 ps early. The means of the clocks are the timer's
# own arrivals without derate, since the reference takes them out again.
if {[info exists ::env(FLAT_CROSSINGS)] && $::env(FLAT_CROSSINGS) ne ""} {
  foreach name {FLAT_FIRST_STAGES FLAT_CROSSING_CLOCKS FLAT_DELAYS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "flat_sdf.tcl: $name is not set"
    }
  }
  set side $::env(FLAT_DELAYS)
  if {$side ni {min max}} {
    error "flat_sdf.tcl: FLAT_DELAYS is $side, not min or max"
  }
  unset_timing_derate

  proc crossing_arrival {pin property} {
    set time [get_property $pin $property]
    if {![string is double -strict $time] || abs($time) > 1e20} {
      error "flat_sdf.tcl: [get_full_name $pin] has no $property"
    }
    return $time
  }

  # Delay arcs into a pin, timing checks left out
  proc crossing_arcs {pin args} {
    set arcs {}
    foreach arc [get_timing_edges {*}$args -to $pin] {
      if {[get_property $arc sense] ne "unknown" && [get_property $arc from_pin] ne $pin} {
        lappend arcs $arc
      }
    }
    return $arcs
  }

  # Rounded delay of one arc for the edge at its end, and the edge at its start
  proc crossing_step {arc side edge} {
    set delay [get_property $arc delay_${side}_$edge]
    if {![string is double -strict $delay]} {
      error "flat_sdf.tcl: [get_property $arc full_name] has no $side $edge delay"
    }
    switch [get_property $arc sense] {
      positive_unate { set before $edge }
      negative_unate { set before [expr {$edge eq "rise" ? "fall" : "rise"}] }
      default        { set before - }
    }
    return [list [expr {round(double([format %.3f $delay]))}] $before]
  }

  # Rising clock edge at a register's clock pin, back through the tree to the port
  proc crossing_clock_arrival {pin side} {
    set total 0
    set edge rise
    while {![get_property $pin is_port]} {
      set arcs {}
      foreach arc [crossing_arcs $pin] {
        if {[llength [get_property [get_property $arc from_pin] clocks]]} {
          lappend arcs $arc
        }
      }
      if {[llength $arcs] != 1} {
        error "flat_sdf.tcl: [llength $arcs] clock arcs reach [get_full_name $pin]"
      }
      lassign [crossing_step [lindex $arcs 0] $side $edge] delay edge
      if {$edge eq "-"} {
        error "flat_sdf.tcl: the clock reaches [get_full_name $pin] through a non-unate arc"
      }
      set total [expr {$total + $delay}]
      set pin [get_property [lindex $arcs 0] from_pin]
    }
    return $total
  }

  set table [open $::env(FLAT_CROSSINGS) w]
  puts $table "# delays $side"

  # Mean arrival of each clock
  set clock_of {}
  foreach clock $::env(FLAT_CROSSING_CLOCKS) {
    set pins [all_registers -clock_pins -rise_clock $clock -edge_triggered]
    if {![llength $pins]} {
      error "flat_sdf.tcl: $clock reaches no register"
    }
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [crossing_arrival $pin arrival_${side}_rise]}]
      dict set clock_of [get_full_name [get_property $pin instance]] [list $clock $pin]
    }
    puts $table [format "clock %s %d %.4f" $clock [llength $pins] [expr {$total / [llength $pins]}]]
  }

  # Launch of each first stage, from its latest paths, which must share
  # one chain of pins
  set stages {}
  foreach name $::env(FLAT_FIRST_STAGES) {
    if {![dict exists $clock_of $name]} {
      error "flat_sdf.tcl: first stage $name is no register of $::env(FLAT_CROSSING_CLOCKS)"
    }
    set data [get_pins -quiet $name/D]
    if {[llength $data] != 1} {
      error "flat_sdf.tcl: first stage $name has no pin D"
    }
    set paths [find_timing_paths -to $data -path_delay max -endpoint_path_count 8 -unconstrained]
    set chains [lsort -unique [lmap path $paths {
      lmap point [get_property $path points] {get_full_name [get_property $point pin]}
    }]]
    if {[llength $chains] != 1} {
      error "flat_sdf.tcl: first stage $name is reached by [llength $chains] paths: $chains"
    }
    set chain [lmap point [get_property [lindex $paths 0] points] {get_property $point pin}]
    set start [lindex $chain 0]
    if {[get_property $start is_port]} {
      lappend stages [list $name $data $chain port [get_full_name $start] -]
      continue
    }
    set launch [get_full_name [get_property $start instance]]
    if {![dict exists $clock_of $launch]} {
      error "flat_sdf.tcl: $name is launched by $launch, no register of $::env(FLAT_CROSSING_CLOCKS)"
    }
    lassign [dict get $clock_of $launch] launch_clock launch_pin
    if {[get_full_name $start] ne [get_full_name $launch_pin]} {
      set chain [linsert $chain 0 $launch_pin]
    }
    lappend stages [list $name $data $chain register $launch $launch_clock]
  }

  # One line a first stage: the capture clock's arrival, and the arrivals
  # of a rise and a fall at D from the launching clock's edge at its port,
  # or from the reset port's own edge.
  foreach stage $stages {
    lassign $stage name data chain kind launch launch_clock
    lassign [dict get $clock_of $name] capture_clock capture_pin
    set capture [crossing_clock_arrival $capture_pin $side]
    set start [expr {$kind eq "register" ? [crossing_clock_arrival [lindex $chain 0] $side] : 0}]
    foreach last {rise fall} {
      set edge $last
      set total $start
      for {set i [expr {[llength $chain] - 1}]} {$i > 0} {incr i -1} {
        set arcs [crossing_arcs [lindex $chain $i] -from [lindex $chain [expr {$i - 1}]]]
        if {[llength $arcs] != 1 || $edge eq "-"} {
          error "flat_sdf.tcl: no single arc of known sense from [get_full_name [lindex $chain [expr {$i - 1}]]]"
        }
        lassign [crossing_step $arcs $side $edge] delay edge
        set total [expr {$total + $delay}]
      }
      set $last $total
    }
    puts $table [format "stage %s %s %d %s %s %s %d %d" $name $capture_clock $capture $kind $launch \
                   $launch_clock $rise $fall]
  }
  close $table
  puts $figures "crossing_stages [llength $stages]"
  flat_progress "crossings written"
}

close $figures
puts "FLAT DONE"
