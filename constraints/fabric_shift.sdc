# ==========================================================================
# fabric_shift.sdc: fabric constraints, scan shift mode
# ==========================================================================

# Times in ps, loads in fF

# ==========================================================================
# Clocks
# ==========================================================================

# The tester shifts both domains at 100 MHz from one source, so the two
# clocks are timed as synchronous.
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
create_clock -name noc_clk    -period 10000 [get_ports noc_clk]

set_clock_uncertainty -setup 30 [get_clocks {fabric_clk noc_clk}]
set_clock_uncertainty -hold  10 [get_clocks {fabric_clk noc_clk}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ==========================================================================
# Mode
# ==========================================================================

# Every flip-flop takes its scan input, and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports {fabric_rst_n noc_rst_n}]

# ==========================================================================
# Tied length-four wires
# ==========================================================================

# Far ends of the length-four wires that enter at the array's outer edges
set constant_outputs {}
foreach {tiles edge} {u_tile_r1_c* south u_tile_r0_c* north u_tile_r*_c0 east u_tile_r*_c3 west} {
  foreach first {16 48} {
    for {set bit $first} {$bit < $first + 16} {incr bit} {
      lappend constant_outputs "$tiles/${edge}_l4_out\[$bit\]"
    }
  }
}

# A length-four wire that enters a tile at position p (0 to 15 of a site)
# leaves the far edge at p + 16 through a buffer. The outer edges tie those
# inputs low, so these outputs are constant, but the tile's timing model has
# no function to carry it, and the next tile's inputs would be unconstrained.
set_case_analysis 0 [get_pins $constant_outputs]

# ==========================================================================
# Port environment
# ==========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ==========================================================================
# Ports on noc_clk: streams and the noc_clk scan chain
# ==========================================================================

# Scan chain 8 holds the noc_clk flops, and the other chains the fabric_clk
# flops and the tiles.
set noc_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready scan_in[8]}]
set noc_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser s_axis_tready scan_out[8]}]

set outside [at_mean_arrival noc_clk]
set_input_delay  {*}$outside -max 4000 $noc_inputs
set_input_delay  {*}$outside -min 0    $noc_inputs
set_output_delay {*}$outside -max 4000 $noc_outputs
set_output_delay {*}$outside -min 0    $noc_outputs

# ==========================================================================
# Ports on fabric_clk: the other scan chains
# ==========================================================================

set scan_inputs  {}
set scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != 8} {
    lappend scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}

set outside [at_mean_arrival fabric_clk]
set_input_delay  {*}$outside -max 4000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

# ==========================================================================
# Paths between the clocks
# ==========================================================================

# No chain passes between the clocks, and in shift every flop takes its
# scan input, so the function paths between them, such as a Gray pointer
# into its synchronizer, carry nothing. Their hold, against the two trees'
# difference of some 200 ps in insertion delay, is not checked; their
# setup stays timed.
set_false_path -hold -from [get_clocks noc_clk]    -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks noc_clk]
