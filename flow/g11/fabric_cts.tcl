# ==========================================================================
# fabric_cts.tcl: threshold swaps once the trees stand, then repair
# ==========================================================================

# Before the trees the spine's fabric_clk registers are timed at an ideal
# clock while the tiles' views carry their own insertion, so the slack of
# every path between them is off by some 170 ps and means nothing (-496 ps
# at 0.908 ns in the first try). Before setup repair, unbuffered nets still
# put most paths hundreds of ps short (-786 ps in the second try), and swaps
# chosen then were wasted. The swaps therefore come between the repair's
# setup step, which sizes and buffers, and its hold step.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  flow_repair_timing_helper -setup {*}$args
  source [file join $::env(G11_FLOW_DIR) vt_swap.tcl]
  flow_repair_timing_helper -hold {*}$args
}

source [file join $::env(FABRIC_FLOW_DIR) cts.tcl]
