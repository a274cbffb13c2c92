# ==========================================================================
# hold.tcl: hold at FF of the fabric, before or after the patch
# ==========================================================================

# The patch adds cells and routes nets, which can only lengthen paths, but
# the fabric's hold margin is a few ps, so both layouts are timed.
set work $::env(ECO_WORK)
set side $::env(HOLD_SIDE)
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_RESULTS)/6_final.odb

# The driving cells of the constraints name the slow library, which this
# session does not read.
set handle [open $::env(HOLD_RESULTS)/6_final.sdc]
set constraints [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set copy $work/hold_constraints_$side.sdc
set handle [open $copy w]
puts $handle $constraints
close $handle
read_sdc $copy
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HOLD_RESULTS)/6_final.spef
set_propagated_clock [all_clocks]

# Inputs on the nets that the patch changes
set pins {}
set handle [open $work/changed_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    lappend pins $pin
  }
}
close $handle

set worst 1e9
set worst_pin ""
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}

set handle [open $work/hold_$side.txt w]
puts $handle [format "hold_wns_fast_ps          %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "changed_hold_wns_fast_ps  %.1f" $worst]
puts $handle [format "changed_inputs            %d" [llength $pins]]
puts $handle "changed_worst_endpoint    $worst_pin"
close $handle
if {$worst_pin ne ""} {
  report_checks -path_delay min -through [get_pins $worst_pin] -format full_clock_expanded > $work/hold_worst_$side.rpt
}
