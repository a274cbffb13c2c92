# ==========================================================================
# cts.tcl: fabric_clk balance, port budgets, then timing repair
# ==========================================================================

source [file join [file dirname [info script]] summary.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# Mean fabric_clk arrival at the spine's flops and at the tiles' registers
proc fabric_clk_means {scene} {
  set spine {}
  set tiles {}
  foreach {name arrival} [register_arrivals fabric_clk $scene] {
    if {[string match u_tile_* $name]} {
      lappend tiles $arrival
    } else {
      lappend spine $arrival
    }
  }
  list [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}] [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
}

proc report_balance {label} {
  foreach scene $::summary_scenes {
    lassign [fabric_clk_means $scene] spine tiles
    puts [format "cts.tcl: %s, %s corner: fabric_clk at the spine's flops %.1f ps, at the tiles' registers %.1f ps" \
            $label $scene $spine $tiles]
  }
}

# ==========================================================================
# Balance
# ==========================================================================

# The tree builder counts the trunk as a sink with the delay behind it, but
# its estimate of that delay is off by some tens of ps. The earlier side
# gets buffers at its head, one at a time, until the two means at the slow
# corner lie within half a buffer's delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_balance "after the tree"

set spread      [$block findInst fabric_clk_spread_buffer]
set delay_cell  BUFx24_ASAP7_75t_SL
set delay_count 0

# The head of each side: the spine's first tree buffers beside the spread
# buffer, and the spread buffer itself. A new buffer goes between a head
# and the buffer or net before it.
set head_net  [[$spread findITerm A] getNet]
set spine_head {}
foreach iterm [$head_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $spread} {
    lappend spine_head [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set tile_head [get_pins fabric_clk_spread_buffer/A]
set dbu       [$block getDbUnitsPerMicron]
foreach iterm [$head_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set box [[$iterm getInst] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}

for {set step 0} {$step < 8} {incr step} {
  lassign [fabric_clk_means slow] spine tiles
  if {abs($tiles - $spine) < 10.0} {
    break
  }
  if {$tiles > $spine} {
    set side  spine
    set loads $spine_head
  } else {
    set side  tiles
    set loads $tile_head
    unset_dont_touch [get_cells fabric_clk_spread_buffer]
  }
  insert_buffer -buffer_cell $delay_cell -load_pins $loads -location $location \
    -buffer_name fabric_clk_${side}_delay_buffer$step -net_name fabric_clk_${side}_delay$step
  set_dont_touch [get_cells [list fabric_clk_spread_buffer fabric_clk_${side}_delay_buffer${step}*]]
  incr delay_count
  estimate_parasitics -placement
}
report_balance "with $delay_count delay buffers"

# Port delays count from the mean clock arrival at the registers, which the
# constraints find only once the trees stand.
set ::clock_tree_built 1
source $::env(FABRIC_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The platform bars all scan flops so that synthesis maps none. Repair may
# size those of the chains.
unset_dont_use [get_lib_cells */SDFH*]

# Settings of the router's own for this repair
source $::env(LAYOUT_TOOL_TCL)
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_balance "after repair"

write_stage_summary cts
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/4_cts_hold.rpt
