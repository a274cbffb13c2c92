# ==========================================================================
# fabric_global_route.tcl: SLVT buffers for the repairs after global routing
# ==========================================================================

source [file join $::env(FABRIC_FLOW_DIR) layers.tcl]

# The spine's nets to the upper tiles grow on global routing, and the slew
# and setup repairs then strung RVT buffers of 60 to 160 ps each along them
# (a readback path 72 ps short in the fourth run at 0.908 ns). The slew
# repair's new buffers and inverters are SLVT. Timing repair keeps the whole
# library (it finds no buffer at all with the others barred), and no cell
# already placed changes its threshold.
set ::slower_buffers {}
foreach cell [get_lib_cells {*/BUF* */INV*}] {
  set name [get_name $cell]
  if {[regexp {_ASAP7_75t_(R|L)$} $name] && ![regexp {xp|x1p} $name] && ![get_property $cell dont_use]} {
    lappend ::slower_buffers $cell
  }
}

rename repair_design_helper flow_repair_design_helper
proc repair_design_helper {} {
  set_dont_use $::slower_buffers
  flow_repair_design_helper
  unset_dont_use $::slower_buffers
}
