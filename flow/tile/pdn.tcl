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

# The first pitch of 12.96 um (24 rail pairs) on both layers came from an
# estimate of 6 mA at 1.25 times the peak workload. The routed tile draws
# 6.8 mW at TT in the workload, twice that estimate, and its cells then lost
# 0.92% below straps held ideal, and 1.18% fed only where the fabric's M7
# straps can reach the M6 straps. Most of it was on the M1 and M2 rails,
# which run up to 9 um to the next M5 strap, at the tile's edges more than
# half a pitch. M5 pairs every 6.48 um brought the drop so fed to 0.54%,
# for about 3% more of M5's tracks.
#
# The fabric's M7 wires to the centre pins leave room for its straps only
# in the gaps of the row, which the floorplan script leaves about every
# 10 um for that reason. The offsets from the floorplan script put the
# centre pin row midway between two M6 pairs.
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
