# ==========================================================================
# fabric_eco.tcl: last repairs of the routed fabric
# ==========================================================================

# Runs on the routed and filled fabric before the final report writes it.
# Four kinds of violation were left after routing at 0.908 ns:
#   - a few pins over the 320 ps slew limit at SS, on long nets whose
#     global routes had read under it. Their drivers are sized up, or get a
#     buffer beside them where the cell has no larger size.
#   - the scan outputs driven straight from spine registers met hold here,
#     but flat, where the mean clock arrival that port budgets count from
#     takes in every tile register, they missed it by up to 10.3 ps: the
#     flat mean came 73 ps later at FF. Delay buffers go ahead of their port
#     buffers until each has ECO_PORT_HOLD ps of hold here.
#   - two stream outputs settled 426 ps after the noc_clk edge at SS, after
#     the timed bench samples them. They are repaired against settling
#     within ECO_OUTPUT_SETTLE ps.
#   - one cell had a negative arc delay at FF, which the timed bench's
#     simulator clamps to zero. Such cells are sized up.
# Cells that move or change, and their nets, are placed and routed again.

source /opt/signoff/sdc.tcl
source [file join $::env(FABRIC_FLOW_DIR) extraction.tcl]

set eco_block [ord::get_db_block]
set eco_dbu   [$eco_block getDbUnitsPerMicron]
set eco_share [expr {double($::env(ECO_SLEW_SHARE))}]

# Each corner reads the extracted parasitics on its own, as the final report
# does; the slew check found nothing on those of extract_parasitics alone.
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_eco.spef
  }
}

eco_extract

proc eco_worst {side scene} {
  get_property [lindex [find_timing_paths -path_delay $side -scene $scene -sort_by_slack] 0] slack
}

proc eco_slew_pins {share} {
  set_max_transition [expr {$share * 320.0}] [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -scene slow -digits 4}
  set_max_transition 320.0 [current_design]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend found $pin
    }
  }
  return [lsort -unique $found]
}

# The next larger drive of a master's own cell and threshold, or NULL
proc eco_larger {master} {
  if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> stem drive fast vt]} {
    return NULL
  }
  set best NULL
  set best_drive 1000
  foreach lib_cell [get_lib_cells -quiet "*/${stem}x*_ASAP7_75t_${vt}"] {
    set name [get_name $lib_cell]
    if {[get_property $lib_cell dont_use] ||
        ![regexp "^[string map {. \\.} $stem]x(\[0-9\]+)f?_ASAP7_75t_${vt}\$" $name -> size]} {
      continue
    }
    if {$size > $drive && $size < $best_drive} {
      set best [[ord::get_db] findMaster $name]
      set best_drive $size
    }
  }
  return $best
}

puts [format "fabric_eco.tcl: before, setup %.1f ps at SS, hold %.1f ps at FF" \
        [eco_worst max slow] [eco_worst min fast]]

# ==========================================================================
# Findings
# ==========================================================================

# Slew: drivers to size up, with their larger masters, and those to buffer
set sizes    [dict create]
set buffered [dict create]
foreach name [eco_slew_pins $eco_share] {
  set net    [get_nets -quiet -of_objects [get_pins -quiet $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "fabric_eco.tcl: left $name, driven by [llength $driver] pins"
    continue
  }
  set inst   [$eco_block findInst [get_full_name [get_cells -of_objects $driver]]]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    puts "fabric_eco.tcl: left $name, driven by [$inst getName] ([$master getName])"
    continue
  }
  # A driver with no larger size gets a buffer beside it that drives the net.
  set larger [eco_larger $master]
  if {$larger eq "NULL"} {
    dict set buffered [$inst getName] [list [get_full_name $net] $name]
    continue
  }
  dict set sizes [$inst getName] [list $larger $name]
}

# Scan outputs: delay buffers ahead of each fabric_clk scan output's port
# buffer, ECO_HOLD_BUFFER_PS each, up to ECO_PORT_HOLD ps of hold at FF
set delays [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 8} {
    continue
  }
  set port  [get_ports "scan_out\[$chain\]"]
  set slack [get_property [lindex [find_timing_paths -path_delay min -scene fast -to $port] 0] slack]
  set count [expr {int(ceil(($::env(ECO_PORT_HOLD) - $slack) / double($::env(ECO_HOLD_BUFFER_PS))))}]
  if {$count > 0} {
    set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    dict set delays $chain [list [get_full_name [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]] $count $slack]
  }
}

# ==========================================================================
# Changes
# ==========================================================================

remove_fillers
global_route -start_incremental

set places [dict create]
foreach inst [$eco_block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

dict for {name change} $sizes {
  lassign $change larger pin
  set inst [$eco_block findInst $name]
  puts "fabric_eco.tcl: sized $name [[$inst getMaster] getName] -> [$larger getName] for $pin"
  $inst swapMaster $larger
}

dict for {name change} $buffered {
  lassign $change net pin
  set location [[$eco_block findInst $name] getLocation]
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets $net] \
    -location [list [expr {double([lindex $location 0]) / $eco_dbu}] [expr {double([lindex $location 1]) / $eco_dbu}]] \
    -buffer_name ${name}_slew -net_name ${name}_slew
  puts "fabric_eco.tcl: buffered $name for $pin"
}

set delay_cell BUFx2_ASAP7_75t_R
dict for {chain delay} $delays {
  lassign $delay pin count slack
  set location [[$eco_block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]] getLocation]
  set x [expr {double([lindex $location 0]) / $eco_dbu}]
  set y [expr {double([lindex $location 1]) / $eco_dbu}]
  # The port buffer is dont-touch, which bars inserting before its input.
  set port_buffer [get_cells -of_objects [get_pins $pin]]
  unset_dont_touch $port_buffer
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name scan_out${chain}_hold -net_name scan_out${chain}_hold
  }
  set_dont_touch $port_buffer
  puts [format "fabric_eco.tcl: scan_out\[%d\] hold %.1f ps, %d delay buffers" $chain $slack $count]
}

# Stream outputs: the bench samples them at the falling noc_clk edge, 400
# ps after the rising edge at the clock port, while their 360 ps budget
# lets them settle as late as 533 ps after it. Outputs that settle later
# than ECO_OUTPUT_SETTLE ps after the clock port's edge are repaired by
# sizing and buffering against that bound, and the budget is then put back.
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser s_axis_tready}]
set ::clock_tree_built 1
set settle [expr {800.0 - 30.0 + [mean_clock_arrival noc_clk slow] - $::env(ECO_OUTPUT_SETTLE)}]
set_output_delay {*}[at_mean_arrival noc_clk] -max $settle $stream_outputs
puts [format "fabric_eco.tcl: stream outputs %.1f ps of setup against settling within %s ps" \
        [get_property [lindex [find_timing_paths -path_delay max -scene slow -to $stream_outputs] 0] slack] \
        $::env(ECO_OUTPUT_SETTLE)]
repair_timing -setup -setup_margin 0 -skip_vt_swap
puts [format "fabric_eco.tcl: stream outputs %.1f ps after repair" \
        [get_property [lindex [find_timing_paths -path_delay max -scene slow -to $stream_outputs] 0] slack]]
set_output_delay {*}[at_mean_arrival noc_clk] -max 360 $stream_outputs

# Negative arc delays: the timed bench's simulator clamps them to zero, so
# a cell with one at FF in the corner's delays is sized up.
write_sdf -scene fast $::env(RESULTS_DIR)/6_eco_fast.sdf
set negative {}
set handle [open $::env(RESULTS_DIR)/6_eco_fast.sdf]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*\(INSTANCE\s+(\S+)\)} $line -> instance]} {
    set name [string map {\\ ""} $instance]
  } elseif {[regexp {\(IOPATH .*\(-[0-9]} $line]} {
    lappend negative $name
  }
}
close $handle
foreach name [lsort -unique $negative] {
  set inst [$eco_block findInst $name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    puts "fabric_eco.tcl: left $name, with a negative arc delay"
    continue
  }
  set larger [eco_larger [$inst getMaster]]
  if {$larger eq "NULL"} {
    puts "fabric_eco.tcl: left $name ([[$inst getMaster] getName]), with a negative arc delay"
    continue
  }
  puts "fabric_eco.tcl: sized $name [[$inst getMaster] getName] -> [$larger getName] for a negative arc delay"
  $inst swapMaster $larger
}

detailed_placement
check_placement -verbose

# ==========================================================================
# Routing
# ==========================================================================

# Nets of every cell that changed, moved or is new lose their wires.
set changed [dict create]
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] &&
      [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

if {![info exists ::route_layer_nets]} {
  set ::route_layer_nets [dict create]
}
source $::env(LAYOUT_ROUTE_TCL)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

set markers 0
if {[file exists $::env(REPORTS_DIR)/6_eco_drc.rpt]} {
  set handle [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

eco_extract
puts [format "fabric_eco.tcl: %d drivers sized, %d buffered, %d outputs delayed, %d nets routed again, %d router markers, %d pins over the slew limit" \
        [dict size $sizes] [dict size $buffered] [dict size $delays] [dict size $changed] $markers [llength [eco_slew_pins 1.0]]]
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != 8} {
    set port [get_ports "scan_out\[$chain\]"]
    puts [format "fabric_eco.tcl: scan_out\[%d\] hold %.1f ps at FF" $chain \
            [get_property [lindex [find_timing_paths -path_delay min -scene fast -to $port] 0] slack]]
  }
}
puts [format "fabric_eco.tcl: after, setup %.1f ps at SS, hold %.1f ps at FF" \
        [eco_worst max slow] [eco_worst min fast]]
if {$markers > 0} {
  error "fabric_eco.tcl: the router left $markers markers"
}
