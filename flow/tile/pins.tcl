# ==========================================================================
# pins.tcl: tile pins from the floorplan script
# ==========================================================================

source $::env(WORK_HOME)/floorplan/pins.tcl

# A port without a place would be left to the pin placer.
if {![all_pins_placed]} {
  error "pins.tcl: some ports of $::env(DESIGN_NAME) have no place"
}
