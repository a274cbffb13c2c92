# ==========================================================================
# pdn.tcl: fabric power grid from the rails to the bump mesh
# ==========================================================================

source $::env(FABRIC_PLAN)
source $::env(BUMP_GRID)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
lassign $core_area core_left core_bottom core_right core_top

# ==========================================================================
# Supplies
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==========================================================================
# Keep-outs while the grid is built
# ==========================================================================

# M5 straps stop at the top of the spine, so that they never take the
# tracks of the segment wires between tile rows. The blockage goes again
# once the grid is built (bumps.tcl).
foreach box $grid_keepouts(M5) {
  lassign $box xl yl xh yh
  odb::dbObstruction_create $block [$tech findLayer M5] \
    [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
    [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]
}

# ==========================================================================
# Core grid
# ==========================================================================

# Straps in pairs, VDD first. The sizes are estimates for a static drop
# under 1.4% of 0.7 V (9.8 mV) from the bumps to the tile pins, at about
# 1.6 W/mm2 or 2.3 uA/um2:
#   M8, M9  1.6 um straps every 6.25 um for each rail, 0.36 ohm a square
#           each, act as a sheet of 1.4 ohm a square. A bump feeds 5,000 um2
#           of the checkerboard, 11.4 mA, and drops about 2.8 mV from its
#           16 um pad to the edge of its 40 um disc.
#   M7      0.544 um straps every 4.32 um in the zones, fed by M8 every
#           6.25 um, so no strap carries current over more than 3.1 um:
#           0.1 mV.
#   M6      In the spine, 0.416 um straps every 5.4 um carry about 30 uA/um
#           sideways to the M7 zones, up to 26 um under the tiles' centre
#           pin columns: 1.2 mV.
#   Rails   M1 and M2 together at 28 ohm/um, fed by an M5 strap of their
#           rail at most 2.7 um away: under 0.1 mV on average.
# The spine's clusters of strong drivers draw far more than the average. A
# trial analysis of the spine alone at the flow's default activity (7 mW)
# dropped 1.8% with M5 pairs every 10.8 um and 1.0% at 5.4 um.
define_pdn_grid -name fabric -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid fabric -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid fabric -layer M2 -width 0.018 -followpins

lassign $::env(GRID_M5_STRAPS) width spacing pitch
add_pdn_stripe -grid fabric -layer M5 -width $width -spacing $spacing -pitch $pitch \
  -offset [expr {$pitch / 2}] -starts_with POWER

# Zones of the plan, each with its own pair count. An offset places the
# centre of the first strap.
foreach layer {M5 M6 M7} {
  lassign $::env(GRID_${layer}_STRAPS) width spacing pitch
  set origin [expr {$layer eq "M6" ? $core_bottom : $core_left}]
  foreach zone $grid_zones($layer) {
    lassign $zone start count
    add_pdn_stripe -grid fabric -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset [expr {$start + $width / 2 - $origin}] -number_of_straps $count -starts_with POWER
  }
}

# Mesh under the bumps. Each pad covers straps of its own rail, so the
# offsets come from the bump map.
foreach layer {M8 M9} {
  set origin [expr {$layer eq "M8" ? $core_bottom : $core_left}]
  set first  [expr {$mesh_first($layer,VDD) - $origin}]
  set offset [expr {fmod($first, $mesh_strap_period)}]
  set gap    [expr {$mesh_first($layer,VSS) - $mesh_first($layer,VDD)}]
  if {$gap < 0} {
    set gap [expr {$gap + $mesh_strap_period}]
  }
  add_pdn_stripe -grid fabric -layer $layer -width $mesh_strap_width \
    -spacing [expr {$gap - $mesh_strap_width}] -pitch $mesh_strap_period \
    -offset $offset -starts_with POWER
}

# Via pitches above M6 keep the cuts to the spacing of the design rules
add_pdn_connect -grid fabric -layers {M1 M2}
add_pdn_connect -grid fabric -layers {M2 M5}
add_pdn_connect -grid fabric -layers {M5 M6}
add_pdn_connect -grid fabric -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fabric -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid fabric -layers {M8 M9} -cut_pitch 0.114

# ==========================================================================
# Tiles
# ==========================================================================

# The tiles' supply pins are M6 straps, joined by the M7 straps above them.
# M7 reaches them only in the zones beside the centre pin row, so each tile
# strap carries its share of the tile's current up to 26 um sideways.
define_pdn_grid -name tiles -macro -cells $::env(TILE_MASTER) -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
