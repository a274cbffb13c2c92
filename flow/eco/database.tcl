# ==========================================================================
# database.tcl: the spliced layout as the flow's filled database
# ==========================================================================

set work $::env(ECO_WORK)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $work/spliced.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
