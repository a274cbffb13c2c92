# ==========================================================================
# picture.tcl: picture of the placed tile from its DEF
# ==========================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

save_image -width 1400 $::env(IMAGE_FILE)
