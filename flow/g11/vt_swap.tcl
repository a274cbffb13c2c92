# ==========================================================================
# vt_swap.tcl: threshold swaps ahead of hold repair
# ==========================================================================

# Cells of the data paths under VT_SWAP_MARGIN (ps) of setup slack at SS go
# to the SLVT flavour of the same cell, which has the same outline and pins.
# This runs before hold repair (the tile's before its tree too), so that
# hold is repaired on the swapped cells; repair itself swaps no threshold
# (SKIP_VT_SWAP). With VT_SWAP_REGISTERS at 1 the launching and capturing
# registers of a path are swapped too, except configuration flops, since the
# chains' links are short hold paths. Hold at FF is reported after every
# step.

set swap_margin [expr {double($::env(VT_SWAP_MARGIN))}]
set swap_steps  $::env(VT_SWAP_STEPS)
set swap_cap    [expr {double($::env(VT_SWAP_CAP_PCT))}]
set swap_flops  $::env(VT_SWAP_REGISTERS)
set swap_block  [ord::get_db_block]
set swap_slow   slow
set swap_fast   fast

# Cells that count against the SLVT share, and those in SLVT
proc swap_counts {block} {
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc swap_worst {side scene} {
  get_property [lindex [find_timing_paths -path_delay $side -scene $scene -sort_by_slack] 0] slack
}

estimate_parasitics -placement
puts [format "vt_swap.tcl: before, setup %.1f ps at %s, hold %.1f ps at %s" \
        [swap_worst max $swap_slow] $swap_slow [swap_worst min $swap_fast] $swap_fast]

# ==========================================================================
# Steps
# ==========================================================================

for {set step 1} {$step <= $swap_steps} {incr step} {
  lassign [swap_counts $swap_block] cells slvt
  set room [expr {int($cells * $swap_cap / 100.0) - $slvt}]
  set swapped 0

  foreach path_end [find_timing_paths -path_delay max -scene $swap_slow -slack_max $swap_margin \
                      -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    # Pins from the endpoint back to the launching register, tile or port
    set pins     [[$path_end path] pins]
    set launched 0
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {$launched || (![llength $cell] && $pin ne [lindex $pins 0])} {
        break
      }
      if {![llength $cell]} {
        continue
      }
      set inst [$swap_block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} {
        break
      }
      if {[$inst isDoNotTouch]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {$pin eq [lindex $pins 0]} {
          continue
        }
        break
      }
      if {[$master isSequential]} {
        if {!$swap_flops} {
          if {$pin eq [lindex $pins 0]} {
            continue
          }
          break
        }
        if {$pin ne [lindex $pins 0]} {
          set launched 1
        }
      }
      if {[string match *u_config_chains.stages* [$inst getName]] ||
          ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
        continue
      }
      if {$swapped >= $room} {
        break
      }
      $inst swapMaster $faster
      incr swapped
    }
  }

  estimate_parasitics -placement
  lassign [swap_counts $swap_block] cells slvt
  puts [format "vt_swap.tcl: step %d, %d cells swapped, SLVT %d of %d (%.2f%%), setup %.1f ps at %s, hold %.1f ps at %s" \
          $step $swapped $slvt $cells [expr {100.0 * $slvt / $cells}] \
          [swap_worst max $swap_slow] $swap_slow [swap_worst min $swap_fast] $swap_fast]
  if {$swapped == 0 || [swap_worst max $swap_slow] >= $swap_margin} {
    break
  }
}
