# ==========================================================================
# abstract.tcl: tile abstract from the tile flow's latest database
# ==========================================================================

# The tile's own views replace this one once its flow writes them. Until
# then the fabric plans with the tile's outline, pins and supply straps, and
# times it by its placement, or with ideal wires at the floorplan stage.
read_db $::env(TILE_DB)
foreach lib $::env(LIB_FILES) {
  if {[string first $::env(TILE_VIEWS) $lib] != 0} {
    read_liberty $lib
  }
}
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced] && ![$inst isFixed]} {
    incr placed
  }
}
if {$placed} {
  estimate_parasitics -placement
}
puts "abstract.tcl: [file tail $::env(TILE_DB)], $placed placed cells"

# Every layer that the tile uses is blocked over its whole outline, pins
# aside.
write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEWS)/tile.lef
write_timing_model -library_name tile -cell_name tile $::env(TILE_VIEWS)/tile_slow.lib
