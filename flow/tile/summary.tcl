# ==========================================================================
# summary.tcl: figures of a stage for its report and the run table
# ==========================================================================

# Cell kinds by master name; the first pattern that matches counts.
set ::summary_kinds {
  flip-flops   {^DFF|^SDF}
  clock-gates  {^ICG}
  buffers      {^BUF|^HB}
  inverters    {^INV}
  taps         {^TAPCELL}
  fill         {^FILLER|^DECAP}
  ties         {^TIE}
  logic        {.}
}

# Clock arrival at each register's clock pin at a corner, midway between
# its early and late edge, in ps: {pin latency ...}
proc register_clock_arrivals {clock scene} {
  set found {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# Writes REPORTS_DIR/STAGE_summary.rpt, and the same figures as name=value
# on one line in STAGE_summary.line. Extra figures come as a dict of names
# and values. Without parasitics, timing is left out.
proc write_stage_summary {stage {extra {}} {timed 1}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Cells by kind
  dict for {kind pattern} $::summary_kinds {
    dict set count $kind 0
    dict set area  $kind 0.0
  }
  set slvt        0
  set hold_count  0
  set hold_area   0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    dict for {kind pattern} $::summary_kinds {
      if {[regexp $pattern $name]} {
        break
      }
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    if {$kind ni {taps fill} && [string match *_SL $name]} {
      incr slvt
    }
    # Hold repair names its buffers hold<N>.
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set cells      [expr {[tcl::mathop::+ {*}[dict values $count]] - [dict get $count taps] - [dict get $count fill]}]
  set cell_area  [expr {[tcl::mathop::+ {*}[dict values $area]] - [dict get $area taps] - [dict get $area fill]}]
  set core       [$block getCoreArea]
  set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used       [expr {100.0 * ($cell_area + [dict get $area taps]) / $core_area}]

  set figures [dict create \
    cells          $cells \
    area_um2       [format %.1f $cell_area] \
    util_pct       [format %.1f $used] \
    slvt_pct       [format %.1f [expr {100.0 * $slvt / $cells}]] \
    hold_buffers   $hold_count \
    hold_area_pct  [format %.2f [expr {100.0 * $hold_area / $cell_area}]]]

  # Slack at each corner, in ps
  set scenes [expr {$timed ? {slow fast} : {}}]
  foreach scene $scenes {
    dict set figures setup_wns_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]
    dict set figures setup_tns_${scene}_ps [format %.1f [total_negative_slack -max -scene $scene]]
    dict set figures hold_wns_${scene}_ps  [format %.1f [worst_slack -min -scene $scene]]
    dict set figures hold_tns_${scene}_ps  [format %.1f [total_negative_slack -min -scene $scene]]
  }

  # Clock insertion and skew at the registers, once the tree stands
  if {[[lindex [get_clocks fabric_clk] 0] is_propagated]} {
    foreach scene $scenes {
      set arrivals [dict values [register_clock_arrivals fabric_clk $scene]]
      set latest   [tcl::mathfunc::max {*}$arrivals]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      dict set figures insertion_${scene}_ps [format %.1f $latest]
      dict set figures skew_${scene}_ps      [format %.1f [expr {$latest - $earliest}]]
    }
  }
  set figures [dict merge $figures $extra]

  # Report and line
  set lines [list "Figures of stage $stage" ""]
  lappend lines [format "%-14s %8s %12s" kind cells "area (um2)"]
  dict for {kind pattern} $::summary_kinds {
    lappend lines [format "%-14s %8d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
  }
  lappend lines ""
  lappend lines [format "%-22s %12.1f um2" "core area" $core_area]
  dict for {name value} $figures {
    lappend lines [format "%-22s %12s" $name $value]
  }
  set handle [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
  puts $handle [join $lines \n]
  close $handle

  set handle [open $::env(REPORTS_DIR)/${stage}_summary.line w]
  puts $handle [join [lmap {name value} $figures {string cat $name = $value}] " "]
  close $handle
}
