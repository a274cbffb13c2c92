# ==========================================================================
# placed.tcl: placement summary of the fabric, DEF and netlist
# ==========================================================================

source $::env(FABRIC_PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $spine_area spine_left spine_bottom spine_right spine_top
set spine_top [expr {round($spine_top * $dbu)}]

# ==========================================================================
# Cells and spine utilization
# ==========================================================================

set cells      0
set cell_area  0.0
set spine_used 0.0
set outside    {}
dict set kinds taps 0
dict set kinds ties 0
dict set kinds logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {$name eq $::env(TAP_CELL_NAME)} {
    dict incr kinds taps
  } elseif {$name eq $tie_master} {
    dict incr kinds ties
  } else {
    dict incr kinds logic
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  if {[$box yMax] <= $spine_top} {
    set spine_used [expr {$spine_used + $area}]
  } elseif {![$inst isFixed] && $name ne $::env(TAP_CELL_NAME)} {
    lappend outside [$inst getName]
  }
}

# Row area of the spine
set spine_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $spine_top} {
    set spine_rows [expr {$spine_rows + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
}

# ==========================================================================
# Timing at the slow corner
# ==========================================================================

# Worst and total negative setup slack of each clock's path group, from the
# end-point report
proc clock_slacks {clock file_name} {
  report_checks -path_delay max -path_group $clock -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -digits 4 > $file_name
  set worst {}
  set total 0.0
  set ends  0
  set file  [open $file_name]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\S+(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)\s*$} $line -> required arrival slack]} {
      incr ends
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  close $file
  if {$ends == 0} {
    error "placed.tcl: the timing report of $clock lists no endpoint"
  }
  return [list $worst $total $ends]
}

estimate_parasitics -placement
set timing {}
foreach clock {fabric_clk noc_clk} {
  dict set timing placed $clock [clock_slacks $clock [file join $::env(REPORTS_DIR) 3_placed_$clock.rpt]]
}

# Placement adds no buffers here, so the unbuffered high-fanout nets of the
# FIFOs dominate. A trial of the later steps' repairs shows the slack that
# this placement leaves, and is undone.
begin_trial
repair_design
estimate_parasitics -placement
repair_timing -setup
estimate_parasitics -placement
foreach clock {fabric_clk noc_clk} {
  dict set timing repaired $clock [clock_slacks $clock [file join $::env(REPORTS_DIR) 3_repaired_$clock.rpt]]
}
report_checks -path_delay max -group_path_count 3 -format full > [file join $::env(REPORTS_DIR) 3_repaired_setup.rpt]
end_trial -undo
estimate_parasitics -placement

# ==========================================================================
# Summary
# ==========================================================================

set summary [open [file join $::env(REPORTS_DIR) 3_placed_summary.rpt] w]
puts $summary "Fabric after global placement"
puts $summary [format "  %-38s %d (%d logic, %d ties, %d taps)" "Standard cells" $cells \
                 [dict get $kinds logic] [dict get $kinds ties] [dict get $kinds taps]]
puts $summary [format "  %-38s %.1f um2" "Standard cell area" $cell_area]
puts $summary [format "  %-38s %.1f um2 of %.1f um2 rows, %.1f%%" "Spine utilization" \
                 $spine_used $spine_rows [expr {100.0 * $spine_used / $spine_rows}]]
puts $summary [format "  %-38s %d" "Cells above the spine, not ties" [llength $outside]]
foreach stage {placed repaired} label {"Setup at SS" "Setup after trial repair"} {
  dict for {clock values} [dict get $timing $stage] {
    lassign $values worst total ends
    puts $summary [format "  %-38s WNS %.1f ps, TNS %.1f ps over %d endpoints" "$label, $clock" $worst $total $ends]
  }
}
close $summary

if {[llength $outside]} {
  error "placed.tcl: [llength $outside] spine cells lie above the spine, first [lindex $outside 0]"
}

# ==========================================================================
# Fence and views
# ==========================================================================

# The cells stay where they are. Later steps add buffers and clock cells,
# which the fence would keep out of the spine.
foreach group [$block getGroups] {
  if {[$group getName] eq "spine"} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# The netlist leaves out the taps, which have no function.
write_def     [file join $::env(RESULTS_DIR) 3_3_place_gp.def]
write_verilog -remove_cells [get_lib_cells TAPCELL*] [file join $::env(RESULTS_DIR) 3_3_place_gp.v]
