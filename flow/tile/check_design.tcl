# ==========================================================================
# check_design.tcl: macro and supply checks after the power grid
# ==========================================================================

set block [ord::get_db_block]

# The tile holds no macro, so any block instance is illegal here.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros]} {
  error "check_design.tcl: the tile holds macros, such as [lindex $macros 0]"
}

# Every supply pin of every cell on VDD or VSS
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "check_design.tcl: [llength $open] supply pins are not on their supply, such as [lindex $open 0]"
}

# Each supply's grid is one connected piece with its pins.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
