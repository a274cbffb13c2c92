# ==========================================================================
# global_route.tcl: seven more SLVT slew drivers after global routing
# ==========================================================================

source [file join $::env(G11_FLOW_DIR) fabric_global_route.tcl]

# After the flow's slew repair, the RVT and LVT drivers with the most slew
# at the slow corner go to their SLVT twins, which have the same footprint.
rename repair_design_helper probe_repair_design_helper
proc repair_design_helper {} {
  probe_repair_design_helper
  estimate_parasitics -global_routing

  set drivers {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $master -> base]} {
      continue
    }
    if {[get_lib_cells -quiet */${base}_SL] eq "" ||
        [[[ord::get_db_block] findInst [get_name $inst]] isDoNotTouch]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew ne "INF"} {
        lappend drivers [list [get_name $inst] ${base}_SL $slew]
      }
    }
  }
  set swapped 0
  foreach driver [lsort -real -decreasing -index 2 $drivers] {
    lassign $driver name master slew
    replace_cell $name $master
    puts [format "global_route.tcl: %s to %s, slew %.1f ps" $name $master $slew]
    if {[incr swapped] == $::env(PROBE_SLEW_SWAPS)} {
      break
    }
  }
  if {$swapped != $::env(PROBE_SLEW_SWAPS)} {
    error "global_route.tcl: $swapped drivers swapped, not $::env(PROBE_SLEW_SWAPS)"
  }
}
