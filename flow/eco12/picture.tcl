# ==========================================================================
# picture.tcl: the patched cells of the fabric and their wiring
# ==========================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Only the changed nets keep their wires, so that the patch stands out.
set handle [open $::env(CHANGED_NETS)]
set changed [split [string trim [read $handle]] "\n"]
close $handle
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if {[lsearch -exact $changed [$net getName]] < 0 && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The area around the new cells
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match eco12_cell_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [ord::microns_to_dbu 6]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
                           [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                           [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
                           [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {ord::dbu_to_microns $value}]

save_image -area $area -width 1200 $::env(IMAGE_FILE)
