# ==========================================================================
# hop_parts.tcl: slack of each part of the length-four hop in a tile
# ==========================================================================

# The tile's port budgets split the hop into the register-to-edge part
# (started outputs), the middle tile (near inputs to passing outputs) and
# the far tile (far inputs to registers). Each part's worst setup slack at
# one corner, with the tile's own constraints, shows how much of its budget
# it uses.

foreach name {HOP_LIBERTY HOP_NETLIST HOP_SPEF HOP_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hop_parts.tcl: $name is not set"
  }
}

foreach path $::env(HOP_LIBERTY) {
  read_liberty $path
}
read_verilog $::env(HOP_NETLIST)
link_design tile
read_spef $::env(HOP_SPEF)

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(HOP_SDC)
set_propagated_clock [all_clocks]

# ==========================================================================
# Parts
# ==========================================================================

proc segment_ports {direction low high} {
  set found {}
  foreach port [get_ports *_l4_${direction}\[*\]] {
    regexp {\[([0-9]+)\]$} [get_full_name $port] -> bit
    if {$bit % 32 >= $low && $bit % 32 <= $high} {
      lappend found $port
    }
  }
  return $found
}

set near_inputs     [concat [get_ports {*_l1_in[*]}] [segment_ports in 0 15]]
set far_inputs      [segment_ports in 16 31]
set started_outputs [concat [get_ports {*_l1_out[*]}] [segment_ports out 0 15]]
set passing_outputs [segment_ports out 16 31]

foreach {part from to} [list \
    register_to_edge [all_registers -clock_pins] $started_outputs \
    middle_tile      $near_inputs                $passing_outputs \
    far_tile         $far_inputs                 [all_registers -data_pins]] {
  set path [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {$path eq ""} {
    error "hop_parts.tcl: no path for the $part part"
  }
  puts [format "HOP %s %.1f %s %s" $part [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
