# ==========================================================================
# fabric_func_g11.sdc: fabric function mode, 1.1 GHz speed grade
# ==========================================================================

# Times in ps, loads in fF

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name fabric_clk -period  908 [get_ports fabric_clk]
create_clock -name noc_clk    -period  800 [get_ports noc_clk]

set_clock_uncertainty -setup 30 [get_clocks {fabric_clk noc_clk}]
set_clock_uncertainty -hold  10 [get_clocks {fabric_clk noc_clk}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ==========================================================================
# Mode
# ==========================================================================

# Scan shift is off in function mode. The layout flow sets SCAN_EN_FREE and
# leaves scan_en free, so that placement and repair also see the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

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
set noc_scan_inputs  [get_ports {scan_in[8]}]
set noc_scan_outputs [get_ports {scan_out[8]}]

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser s_axis_tready}]

set outside [at_mean_arrival noc_clk]
set_input_delay  {*}$outside -max 360 $stream_inputs
set_input_delay  {*}$outside -min 0   $stream_inputs
set_output_delay {*}$outside -max 360 $stream_outputs
set_output_delay {*}$outside -min 0   $stream_outputs

set_input_delay  {*}$outside -max 400 $noc_scan_inputs
set_input_delay  {*}$outside -min 0   $noc_scan_inputs
set_output_delay {*}$outside -max 400 $noc_scan_outputs
set_output_delay {*}$outside -min 0   $noc_scan_outputs

# ==========================================================================
# Ports on fabric_clk: scan
# ==========================================================================

set fabric_scan_inputs  {}
set fabric_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != 8} {
    lappend fabric_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend fabric_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}

# Each side of a scan port gets half the period, as at 1.0 ns.
set outside [at_mean_arrival fabric_clk]
set_input_delay  {*}$outside -max 454 $fabric_scan_inputs
set_input_delay  {*}$outside -min 0   $fabric_scan_inputs
set_output_delay {*}$outside -max 454 $fabric_scan_outputs
set_output_delay {*}$outside -min 0   $fabric_scan_outputs

# In the flow scan_en is timed from the clock edge itself: it changes only
# between shift and capture, many cycles apart, and its tree into the tiles
# should stay short without competing with the function paths.
# Its noc_clk loads would be timed against the 200 ps between the nearest
# edges of the two clocks, which no shift or capture sees: at that bound
# the tree into the input FIFO missed by 73 ps in one run, and repair
# resized 2,748 cells for it. Their setup is left out in the flow; the
# sign-off modes hold scan_en constant (0 here, 1 in shift) and time no
# path from it.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks noc_clk]
}

# The tiles' scan inputs pass an AND gate with scan_en, so in function mode
# sign-off times no path from the fabric_clk scan inputs into a tile, and
# shift mode times them at 10 ns. The flow, with scan_en free, would time
# them against 500 ps at 0.908 ns, and they missed by 232 ps over the
# buffered M7 run to the far tiles. The flow times them from the clock edge.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_input_delay {*}$outside -max 0 $fabric_scan_inputs
}

# ==========================================================================
# Asynchronous reset ports
# ==========================================================================

# Each reset port drives only the first stage of a two-flop synchronizer,
# which samples it at any time. Its input delay counts from the clock's edge
# at the port, not from the registers' mean arrival, which the bound below
# leaves out and which would otherwise take 320 ps of it.
set_input_delay -clock fabric_clk -max 500 [get_ports fabric_rst_n]
set_input_delay -clock fabric_clk -min 0   [get_ports fabric_rst_n]
set_input_delay -clock noc_clk    -max 400 [get_ports noc_rst_n]
set_input_delay -clock noc_clk    -min 0   [get_ports noc_rst_n]

# The port keeps an 800 ps bound to that flop in place of a setup check
# against either clock.
set_max_delay 800 -ignore_clock_latency -from [get_ports {fabric_rst_n noc_rst_n}]

# The synchronizer takes a reset edge in either cycle, so there is no hold check.
set_false_path -hold -from [get_ports {fabric_rst_n noc_rst_n}]

# noc_rst_n also withdraws the offered output beat through one AND cell,
# since the receiver is reset by the same signal. Its fall has no capturing
# edge, as the receiver is then in reset, and its rise cannot pass, as the
# synchronized reset holds the cell's other input low until two edges later.
# The arc from the port is disabled, and the port keeps its bound to the
# synchronizer.
set_disable_timing -from B -to Y [get_cells u_stream_output?u_valid_gate]

# ==========================================================================
# Crossings between fabric_clk and noc_clk
# ==========================================================================

# The FIFOs pass Gray pointers and the reset handshake through two-flop
# synchronizers, so these paths have no phase relation. They keep a bound of
# one noc_clk period, which limits the skew between the bits of a pointer.
# A FIFO word launches on the same edge as the pointer step that makes it
# readable, and is read two synchronizer cycles later, so the same bound
# covers the data paths too.
set_max_delay 800 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks noc_clk]

# Same bound for the crossings into fabric_clk
set_max_delay 800 -ignore_clock_latency -from [get_clocks noc_clk] -to [get_clocks fabric_clk]

# A synchronizer's first stage may sample a changing input, so a crossing has
# no hold check.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks noc_clk]

# Same for the crossings into fabric_clk
set_false_path -hold -from [get_clocks noc_clk] -to [get_clocks fabric_clk]

# ==========================================================================
# Pointer crossings
# ==========================================================================

# Each pointer reaches its synchronizer and meets its setup within 180 ps.
# The input FIFO's fill limit covers the pointers' round trip only while
# both crossings, their setups and the skews of the pointer pairs stay under
# 540 ps at 0.908 ns, since five of its stages run at the noc_clk period
# (Aizpute-eFPGA specification, section 5.2).
foreach fifo {u_input_fifo u_output_fifo} {
  foreach side {write read} {
    set_max_delay 180 -ignore_clock_latency \
      -from [get_cells $fifo.u_${side}_pointer.gray*] -to [get_pins $fifo.u_${side}_sync.stage1*/D]
  }
}
