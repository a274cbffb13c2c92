# ==========================================================================
# tile_shift.sdc: tile constraints, scan shift mode
# ==========================================================================

# Times in ps, loads in fF

# ==========================================================================
# Clock
# ==========================================================================

# Scan shifts at 100 MHz on the same clock tree.
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [get_clocks fabric_clk]
set_clock_uncertainty -hold  10 [get_clocks fabric_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ==========================================================================
# Mode
# ==========================================================================

# Every flip-flop takes its scan input, and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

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
# Ports
# ==========================================================================

# In a shift cycle each side of a boundary between tiles or with the spine
# may take 40% of the period, and the rest is margin. Hold keeps the earliest
# arrival of function mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival fabric_clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 40   $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs
