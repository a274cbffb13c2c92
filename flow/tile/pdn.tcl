# ==========================================================================
# pdn.tcl: tile power grid, M1/M2 rails and narrow M5/M6 straps
# ==========================================================================

# ==========================================================================
# Supplies
# ==========================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Straps
# ==========================================================================

# The pitch rests on a rough estimate of the current, not on a measurement.
# At the peak workload about 500 registers switch every cycle while the
# configuration chains stand still behind their clock gates. That is some
# 0.4 mW of clock, 2 mW of data and 0.5 mW of leakage at SS, or 6 mA for an
# 80 um tile at 1.25 times that, about 1 uA/um2. With straps of one net every
# P um the drops are about
#   rails, M1 and M2 at 28 ohm/um together, every 0.54 um  1.9e-6 P^2 V
#   M5 straps, 0.12 um wide at 3.9 ohm/um, fed every P     0.49e-6 P^3 V
#   M6 straps, 0.16 um wide at 2.4 ohm/um, fed by M7       30e-6 P V
# where the last takes the fabric's M7 straps to cross every 10 um. A pitch
# of 12.96 um (24 rail pairs) gives 0.32 + 1.07 + 0.39 = 1.8 mV, or 0.3% of
# 0.63 V, a third of the 1.0% that the tile may lose. The offsets from the
# floorplan script put the centre pin row midway between two M6 pairs.
lassign $::env(GRID_M5_STRAPS) m5_width m5_spacing m5_pitch
lassign $::env(GRID_M6_STRAPS) m6_width m6_spacing m6_pitch

define_pdn_grid -name tile -voltage_domains CORE -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $::env(GRID_M5_OFFSET)
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $::env(GRID_M6_OFFSET)

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
