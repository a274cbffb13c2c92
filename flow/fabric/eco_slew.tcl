# ==========================================================================
# eco_slew.tcl: slew repair of the routed fabric by threshold swaps
# ==========================================================================

# Sign-off's extraction of one layout read up to 359 ps of slew at SS on
# five pins, against 320, where the flow's repairs had left them at the
# limit. This step runs in the final stage, on the routed database with its
# extracted parasitics: each pin whose slew at SS is over ECO_SLEW_SHARE of
# its limit gets its driver swapped to the fastest threshold flavour of the
# same cell, which has the same outline and pins, so no cell moves and no
# wire changes. A pin driven by a tile, or by a cell already in its fastest
# flavour, is reported and left.

set eco_share 0.9
set eco_scene [lindex $::summary_scenes 0]
set eco_block [ord::get_db_block]
set eco_db    [ord::get_db]

# Pins over the share of their limit, from the checker's violator list
# under a limit lowered by that share
proc eco_slew_violators {scene share} {
  set_max_transition [expr {$share * 320.0}] [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -scene $scene -digits 4}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend found $pin
    }
  }
  return [lsort -unique $found]
}

set violators [eco_slew_violators $eco_scene $eco_share]
set swapped {}
set left    {}
foreach name $violators {
  set pin  [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend left "$name (no such pin)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set drivers {}
  if {[llength $net]} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $drivers] != 1} {
    lappend left "$name ([llength $drivers] drivers)"
    continue
  }
  set inst   [$eco_block findInst [get_full_name [get_cells -of_objects $drivers]]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend left "$name (driven by [$inst getName])"
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    lappend left "$name ([$master getName] has no threshold flavour)"
    continue
  }
  set faster [$eco_db findMaster ${stem}SL]
  if {$flavour eq "SL" || $faster eq "NULL"} {
    lappend left "$name ([$master getName] is the fastest flavour)"
    continue
  }
  if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
    lappend left "$name ([$faster getName] has another outline)"
    continue
  }
  $inst swapMaster $faster
  lappend swapped "[$inst getName] [$master getName] -> [$faster getName]"
}

set remaining [eco_slew_violators $eco_scene 1.0]
set_max_transition 320.0 [current_design]

puts "eco_slew.tcl: [llength $violators] pins over [expr {round($eco_share * 100)}]% of the slew limit at $eco_scene,\
      [llength $swapped] drivers swapped, [llength $remaining] pins over the limit after"
foreach line $swapped {
  puts "eco_slew.tcl: swapped $line"
}
foreach line $left {
  puts "eco_slew.tcl: left $line"
}
set ::eco_slew_swapped [llength $swapped]
