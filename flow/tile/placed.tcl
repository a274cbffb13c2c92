# ==========================================================================
# placed.tcl: reports, DEF and netlist of the placed tile
# ==========================================================================

source [file join [file dirname [info script]] check_constraints.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Cells by kind
# ==========================================================================

set kinds {
  flip-flops   {^DFF|^SDF}
  clock-gates  {^ICG}
  buffers      {^BUF|^HB}
  inverters    {^INV}
  taps         {^TAPCELL}
  ties         {^TIE}
  logic        {.}
}
dict for {kind pattern} $kinds {
  dict set count $kind 0
  dict set area  $kind 0.0
}

set slvt  0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  dict for {kind pattern} $kinds {
    if {[regexp $pattern $name]} {
      break
    }
  }
  dict incr count $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$kind ne "taps"} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}

set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area  [tcl::mathop::+ {*}[dict values $area]]

# ==========================================================================
# Summary
# ==========================================================================

set lines {}
lappend lines [format "%-14s %8s %12s" kind cells "area (um2)"]
dict for {kind pattern} $kinds {
  lappend lines [format "%-14s %8d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
lappend lines [format "%-14s %8d %12.1f" total [tcl::mathop::+ {*}[dict values $count]] $cell_area]
lappend lines ""
lappend lines [format "core area      %10.1f um2" $core_area]
lappend lines [format "utilization    %10.1f %% placed, target %.0f %% routed" \
  [expr {100 * $cell_area / $core_area}] [expr {100 * $::env(ROUTED_UTILIZATION)}]]
lappend lines [format "SLVT share     %10.1f %% of %d cells (taps aside)" [expr {100.0 * $slvt / $cells}] $cells]
lappend lines [format "setup WNS      %10.1f ps" [worst_slack -max]]
lappend lines [format "setup TNS      %10.1f ps" [total_negative_slack -max]]
lappend lines [format "hold worst     %10.1f ps" [worst_slack -min]]

set handle [open $::env(REPORTS_DIR)/3_placed_summary.rpt w]
puts $handle [join $lines \n]
close $handle

report_checks -path_delay max -group_path_count 5 -format full > $::env(REPORTS_DIR)/3_placed_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full > $::env(REPORTS_DIR)/3_placed_hold.rpt

# ==========================================================================
# Outputs
# ==========================================================================

# OpenROAD cannot read the router's database, so the picture and the floorplan
# check take the DEF.
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
