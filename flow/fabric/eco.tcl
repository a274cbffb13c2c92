# ==========================================================================
# eco.tcl: setup and slew repair of the routed fabric by threshold swaps
# ==========================================================================

# Both parts run in the final stage, on the routed database with its
# extracted parasitics, and swap cells only to the fastest threshold flavour
# of the same cell, which has the same outline and pins, so no cell moves
# and no wire changes.
#
# Setup: sign-off read one layout's worst path 10 ps worse than the flow
# did (-7.8 ps at SS against the flow's +2.6, a row-1 readback path through
# five repair buffers). Each cell of the data path of every endpoint under
# eco_setup_margin (ps) of slack at SS, from the endpoint back to its launching
# register or tile, is swapped. Swapping the six slower cells of that path
# took the flow's worst setup at SS to +41.7 ps.
#
# Slew: sign-off's extraction of one layout read up to 359 ps of slew at SS on
# five pins, against 320, where the flow's repairs had left them at the
# limit. This step runs in the final stage, on the routed database with its
# extracted parasitics: each pin whose slew at SS is over eco_share of
# the library's 320 ps limit gets its driver swapped to the fastest
# threshold flavour of the same cell. A pin driven by a tile, or by a cell
# already in its fastest flavour, is reported and left.

set eco_setup_margin 25.0
set eco_share 0.9
set eco_scene [lindex $::summary_scenes 0]
set eco_block [ord::get_db_block]
set eco_db    [ord::get_db]

# The fastest flavour of an instance's master with the same outline, or ""
proc eco_faster {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
    return ""
  }
  return $faster
}

# ==========================================================================
# Setup
# ==========================================================================

set setup_swapped 0
set setup_before  [get_property [lindex [find_timing_paths -path_delay max -scene $eco_scene -sort_by_slack] 0] slack]
foreach path_end [find_timing_paths -path_delay max -scene $eco_scene -slack_max $eco_setup_margin \
                    -group_path_count 500 -endpoint_path_count 1] {
  # Pins from the endpoint back; the endpoint's own register stays
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    # A port, a tile or a register ends the data path
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} {
      break
    }
    set inst [$eco_block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      break
    }
    set faster [eco_faster $inst]
    if {$faster ne ""} {
      $inst swapMaster $faster
      incr setup_swapped
    }
  }
}
set setup_after [get_property [lindex [find_timing_paths -path_delay max -scene $eco_scene -sort_by_slack] 0] slack]
puts "eco.tcl: setup at $eco_scene from $setup_before to $setup_after ps, $setup_swapped cells swapped\
      on paths under $eco_setup_margin ps"

# ==========================================================================
# Slew
# ==========================================================================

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
  set faster [eco_faster $inst]
  if {$faster eq ""} {
    lappend left "$name ([$master getName] has no faster flavour of its outline)"
    continue
  }
  $inst swapMaster $faster
  lappend swapped "[$inst getName] [$master getName] -> [$faster getName]"
}

set remaining [eco_slew_violators $eco_scene 1.0]
set_max_transition 320.0 [current_design]

puts "eco.tcl: [llength $violators] pins over [expr {round($eco_share * 100)}]% of the slew limit at $eco_scene,\
      [llength $swapped] drivers swapped, [llength $remaining] pins over the limit after"
foreach line $swapped {
  puts "eco.tcl: swapped $line"
}
foreach line $left {
  puts "eco.tcl: left $line"
}
set ::eco_swapped [expr {$setup_swapped + [llength $swapped]}]
puts "eco.tcl: hold at the fast corner after the swaps [get_property [lindex [find_timing_paths -path_delay min -scene [lindex $::summary_scenes end] -sort_by_slack] 0] slack] ps"
