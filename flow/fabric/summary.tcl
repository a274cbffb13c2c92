# ==========================================================================
# summary.tcl: figures of a fabric stage for its report and the run table
# ==========================================================================

# Cell kinds by master name; the first pattern that matches counts.
set ::summary_kinds {
  flip-flops   {^DFF|^SDF}
  buffers      {^BUF|^HB}
  inverters    {^INV}
  taps         {^TAPCELL}
  fill         {^FILLER|^DECAP}
  ties         {^TIE}
  logic        {.}
}
set ::summary_clocks {fabric_clk noc_clk}
set ::summary_scenes {slow fast}

# Worst slack, total negative slack and failing endpoints of one clock's
# path group at a corner, in ps
proc clock_slack {clock scene side} {
  set worst {}
  set total 0.0
  set fails 0
  with_output_to_variable text [list report_checks -path_delay $side -scene $scene -path_group $clock \
    -format end -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6 -digits 3]
  foreach line [split $text "\n"] {
    if {[regexp {^\S+(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)\s*$} $line -> required arrival slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr fails
      }
    }
  }
  if {$worst eq ""} {
    error "summary.tcl: no $side endpoint of $clock at the $scene corner"
  }
  return [list $worst $total $fails]
}

# Clock tree delay inside a tile at a corner, from the max_clock_tree_path
# arc of its timing view at the slew given, in ps
proc tile_internal_latency {library slew} {
  if {![info exists ::tile_latency_table($library)]} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set start [string first {pin("fabric_clk")} $text]
    set arc   [string first {max_clock_tree_path} $text $start]
    if {$start < 0 || $arc < 0} {
      error "summary.tcl: $library has no max_clock_tree_path arc on fabric_clk"
    }
    regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    regexp $pattern $text -> index
    set ::tile_latency_table($library) [list [split $index ,] [split $values ,]]
  }
  lassign $::tile_latency_table($library) index values
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Rising clock arrival at a pin, midway between its early and late edge,
# and its slew, in ps
proc clock_arrival {clock scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock arrivals at the registers of a clock at a corner, the tiles'
# registers counted by their view's inner delay: {name arrival ...}
proc register_arrivals {clock scene} {
  set found {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set arrival [clock_arrival $clock $scene $pin]
    if {$arrival ne ""} {
      lappend found [get_full_name $pin] $arrival
    }
  }
  if {$clock eq "fabric_clk"} {
    set library [lindex [lsearch -all -inline $::env([string toupper $scene]_LIB_FILES) */tile_*.lib] 0]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set pin [get_pins [$inst getName]/fabric_clk]
      set arrival [clock_arrival $clock $scene $pin]
      if {$arrival eq ""} {
        error "summary.tcl: fabric_clk does not reach [$inst getName]"
      }
      set slew [get_property $pin slew_max]
      lappend found [$inst getName] [expr {$arrival + [tile_internal_latency $library $slew]}]
    }
  }
  return $found
}

# Writes REPORTS_DIR/STAGE_summary.rpt, and the same figures as name=value
# on one line in STAGE_summary.line. Extra figures come as a dict. Without
# parasitics (timed 0) timing is left out.
proc write_stage_summary {stage {extra {}} {timed 1}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Cells by kind
  dict for {kind pattern} $::summary_kinds {
    dict set count $kind 0
    dict set area  $kind 0.0
  }
  set slvt       0
  set hold_count 0
  set hold_area  0.0
  set tile_area  0.0
  set tiles      0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set tile_area [expr {$tile_area + $cell_area}]
      incr tiles
      continue
    }
    dict for {kind pattern} $::summary_kinds {
      if {[regexp $pattern $name]} {
        break
      }
    }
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
  set cells     [expr {[tcl::mathop::+ {*}[dict values $count]] - [dict get $count taps] - [dict get $count fill]}]
  set cell_area [expr {[tcl::mathop::+ {*}[dict values $area]] - [dict get $area taps] - [dict get $area fill]}]
  set core      [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used      [expr {100.0 * ($cell_area + [dict get $area taps] + $tile_area) / $core_area}]

  set figures [dict create \
    cells         $cells \
    area_um2      [format %.1f $cell_area] \
    util_pct      [format %.1f $used] \
    slvt_pct      [format %.1f [expr {100.0 * $slvt / $cells}]] \
    hold_buffers  $hold_count \
    hold_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]]

  # Slack over all paths, and of each clock's paths, at each corner, in ps
  set scenes [expr {$timed ? $::summary_scenes : {}}]
  foreach scene $scenes {
    dict set figures setup_wns_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]
    dict set figures hold_wns_${scene}_ps  [format %.1f [worst_slack -min -scene $scene]]
    foreach clock $::summary_clocks {
      set short [lindex [split $clock _] 0]
      foreach side {max min} check {setup hold} {
        lassign [clock_slack $clock $scene $side] worst total fails
        dict set figures ${check}_wns_${scene}_${short}_ps [format %.1f $worst]
        dict set figures ${check}_tns_${scene}_${short}_ps [format %.1f $total]
      }
    }
  }

  # Clock insertion and skew at the registers once the trees stand, tiles
  # included by their inner delay
  if {[[lindex [get_clocks fabric_clk] 0] is_propagated]} {
    foreach scene $scenes {
      foreach clock $::summary_clocks {
        set short    [lindex [split $clock _] 0]
        set arrivals [dict values [register_arrivals $clock $scene]]
        set latest   [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        dict set figures insertion_${scene}_${short}_ps [format %.1f $latest]
        dict set figures skew_${scene}_${short}_ps      [format %.1f [expr {$latest - $earliest}]]
      }
    }
  }
  set figures [dict merge $figures $extra]

  # Report and line
  set lines [list "Figures of stage $stage" ""]
  lappend lines [format "%-14s %8s %12s" kind cells "area (um2)"]
  dict for {kind pattern} $::summary_kinds {
    lappend lines [format "%-14s %8d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
  }
  lappend lines [format "%-14s %8d %12.1f" tiles $tiles $tile_area]
  lappend lines ""
  lappend lines [format "%-26s %12.1f um2" "core area" $core_area]
  dict for {name value} $figures {
    lappend lines [format "%-26s %12s" $name $value]
  }
  set handle [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]
  puts $handle [join $lines \n]
  close $handle

  set handle [open $::env(REPORTS_DIR)/${stage}_summary.line w]
  puts $handle [join [lmap {name value} $figures {string cat $name = $value}] " "]
  close $handle
}
