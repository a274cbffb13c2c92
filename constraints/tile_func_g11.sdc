# ==========================================================================
# tile_func_g11.sdc: tile function mode, 1.1 GHz speed grade
# ==========================================================================

# Times in ps, loads in fF

# ==========================================================================
# Clock
# ==========================================================================

create_clock -name fabric_clk -period 908 [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold  10 [get_clocks fabric_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ==========================================================================
# Mode
# ==========================================================================

# The layout flow sets SCAN_EN_FREE and leaves scan_en free, so that
# placement and repair also see the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
  # Scan shift is off in function mode.
  set_case_analysis 0 [get_ports scan_en]
}

# The fabric is timed with every segment register enabled, so the bypass
# arc of every switch-box output, B1 (the straight-on wire) to Y, is
# disabled the same way in every mode, and a bypassed route is not timed.
set_disable_timing -from B1 -to Y [get_cells -hierarchical *u_bypass?u_cell]

# ==========================================================================
# Port environment
# ==========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ==========================================================================
# Segment ports
# ==========================================================================

# Budgets count from the mean clock arrival at the registers. A length-four
# hop spends 220 ps from the register to its tile's edge, 205 ps across the
# middle tile and 283 ps in the far tile, and keeps 200 ps of margin
# (Aizpute-eFPGA specification, section 4.1).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fabric_clk]

# Length-four ports of all edges whose position (bit % 32) lies in a range
proc l4_ports {direction low high} {
  set found {}
  foreach port [get_ports *_l4_${direction}\[*\]] {
    regexp {\[([0-9]+)\]$} [get_full_name $port] -> bit
    if {$bit % 32 >= $low && $bit % 32 <= $high} {
      lappend found $port
    }
  }
  return $found
}

# Wires started one tile back arrive after 220 ps, those that crossed a whole
# tile on the way after 425 ps.
set near_inputs [concat [get_ports {*_l1_in[*]}] [l4_ports in 0 15]]
set far_inputs  [l4_ports in 16 31]

set_input_delay {*}$outside -max 220 $near_inputs
set_input_delay {*}$outside -max 425 $far_inputs

# Wires started in this tile leave within 220 ps. Positions 16 to 31 pass
# through from the opposite edge and leave within 425 ps.
set started_outputs [concat [get_ports {*_l1_out[*]}] [l4_ports out 0 15]]
set passing_outputs [l4_ports out 16 31]

set_output_delay {*}$outside -max 688 $started_outputs
set_output_delay {*}$outside -max 483 $passing_outputs

# The earliest change at an input is a neighbour register's clock-to-output
# at the fast corner, about 35 ps, and a few ps of bypass cell and wire. An
# output needs no early limit, since the next tile's input path holds its own.
set_input_delay  {*}$outside -min 40 [concat $near_inputs $far_inputs]
set_output_delay {*}$outside -min 0  [concat $started_outputs $passing_outputs]

# ==========================================================================
# Control, configuration and scan ports
# ==========================================================================

# These come from spine registers over up to 300 ps of M7, and the chain
# outputs go back to a spine register.
set spine_inputs  [get_ports {rst run cfg_shift cfg_loop cfg_wdata[*] scan_en scan_in[*]}]
set spine_outputs [get_ports {cfg_rdata[*] scan_out[*]}]

set_input_delay  {*}$outside -max 300 $spine_inputs
set_input_delay  {*}$outside -min 40  $spine_inputs
set_output_delay {*}$outside -max 500 $spine_outputs
set_output_delay {*}$outside -min 0   $spine_outputs
