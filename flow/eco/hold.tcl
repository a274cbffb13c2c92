# ==========================================================================
# hold.tcl: hold at FF of the rewired tile
# ==========================================================================

# A metal-only change cannot repair hold, so the rewired paths are timed at
# the fast corner before sign-off.

set work $::env(ECO_WORK)
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The driving cells of the constraints name the slow library, which this
# session does not read. They are left out, as they change no hold path
# inside the tile.
set handle [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set copy $work/hold_constraints.sdc
set handle [open $copy w]
puts $handle $constraints
close $handle
read_sdc $copy
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Registers behind the rewired inputs
set registers [dict create]
set handle [open $work/changes.tsv]
while {[gets $handle line] >= 0} {
  if {![string match "#*" $line]} {
    dict set registers [lindex [split $line "\t"] 4] 1
  }
}
close $handle

set worst 1e9
set worst_pin ""
foreach register [dict keys $registers] {
  set pin [get_pins "$register/D"]
  set slack [get_property $pin slack_min]
  if {$slack < $worst} {
    set worst $slack
    set worst_pin $register/D
  }
}

set handle [open $work/hold.txt w]
puts $handle [format "hold_wns_fast_ps          %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "rewired_hold_wns_fast_ps  %.1f" $worst]
puts $handle [format "rewired_registers         %d" [dict size $registers]]
puts $handle "rewired_worst_endpoint    $worst_pin"
close $handle
report_checks -path_delay min -to [get_pins $worst_pin] -format full_clock_expanded > $work/hold_worst.rpt
