# ==========================================================================
# clock.tcl: clock wire estimate ahead of the tree
# ==========================================================================

# The platform prices clock wires at 51 ohm/um. The trunks run on M5 and
# M6 at some 19 ohm/um, so the tree is built to M5's values.
set_wire_rc -clock -layer M5
