# ==========================================================================
# fabric_cts.tcl: threshold swaps once the trees stand, then repair
# ==========================================================================

# Before the trees the spine's fabric_clk registers are timed at an ideal
# clock while the tiles' views carry their own insertion, so the slack of
# every path between them is off by some 170 ps and means nothing (-496 ps
# at 0.908 ns in the first try). The swaps therefore run after the trees,
# ahead of the repair's setup and hold steps.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  source [file join $::env(G11_FLOW_DIR) vt_swap.tcl]
  flow_repair_timing_helper {*}$args
}

source [file join $::env(FABRIC_FLOW_DIR) cts.tcl]
