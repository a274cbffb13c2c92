# ==========================================================================
# placed.tcl: placement checks, scan chains, figures, DEF and netlist
# ==========================================================================

source $::env(FABRIC_PLAN)
source [file join [file dirname [info script]] summary.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $spine_area spine_left spine_bottom spine_right spine_top
set spine_top [expr {round($spine_top * $dbu)}]

# ==========================================================================
# Spine utilization
# ==========================================================================

set spine_used 0.0
set outside    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $spine_top} {
    set spine_used [expr {$spine_used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } elseif {![$inst isFixed] && [$master getName] ne $::env(TAP_CELL_NAME)} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside]} {
  error "placed.tcl: [llength $outside] spine cells lie above the spine, first [lindex $outside 0]"
}

set spine_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $spine_top} {
    set spine_rows [expr {$spine_rows + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
}

# ==========================================================================
# Scan chains
# ==========================================================================

source [file join [file dirname [info script]] stitch.tcl]

# ==========================================================================
# Figures
# ==========================================================================

estimate_parasitics -placement
write_stage_summary place [dict create spine_util_pct [format %.1f [expr {100.0 * $spine_used / $spine_rows}]]]
report_checks -path_delay max -group_path_count 3 -format full > [file join $::env(REPORTS_DIR) 3_placed_setup.rpt]

# ==========================================================================
# Row-0 tile outputs
# ==========================================================================

# The repairs buffered many of the row-0 tiles' centre outputs from cells in
# the channel between the rows, since a buffer over the tile is legalized
# to the nearer edge: such a net ran 42 um north to the buffer and 85 um
# back south to the spine. Some 180 nets a run crossed the row-0 pin row
# once more so, and some were routed round by the spine, and detailed
# routing left 321 faults at the row in one run. Kept from the repairs
# whole, the same nets ran straight down but broke the slew limit at 317
# pins (743 ps at SS), since a tile's output drives up to 92 fF.
#
# Each net from a row-0 centre output to the spine alone now gets a buffer
# of its own at the top of the spine, under its pin. The short net from the
# pin to that buffer and the buffer itself are kept from the repairs; the
# buffer's output net is theirs.
set out_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
if {$out_master eq "NULL"} {
  error "placed.tcl: no master BUFx4f_ASAP7_75t_R"
}
set out_y [expr {$spine_top - round(1.35 * $dbu)}]
set kept  0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *_r0_* [$inst getName]]} {
    continue
  }
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getOrigin] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    # Centre pins only, away from the tile's edges
    set pin_x {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] > $dbu && [$box yMax] < $height - $dbu &&
            [$box xMin] > $dbu && [$box xMax] < $width - $dbu} {
          set pin_x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    if {$pin_x eq ""} {
      continue
    }
    set spine_only 1
    foreach other [$net getITerms] {
      if {[$other getId] != [$iterm getId] && [[[$other getInst] getBBox] yMax] > $spine_top} {
        set spine_only 0
      }
    }
    if {!$spine_only} {
      continue
    }
    set buffer [place_buffer $block $out_master row0_output_buffer$kept \
                  [expr {$pin_x - [$out_master getWidth] / 2}] $out_y]
    set short  [odb::dbNet_create $block row0_output_net$kept]
    $iterm disconnect
    $iterm connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm Y] connect $net
    $short  setDoNotTouch 1
    $buffer setDoNotTouch 1
    incr kept
  }
}
if {$kept == 0} {
  error "placed.tcl: no row-0 centre output drives the spine alone"
}
puts "placed.tcl: $kept row-0 centre outputs buffered at the top of the spine"

# ==========================================================================
# Fence and views
# ==========================================================================

# The cells stay where they are. Later steps add buffers and clock cells,
# which the fence would keep out of the spine.
foreach group [$block getGroups] {
  if {[$group getName] eq "spine"} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# The netlist leaves out the taps, which have no function.
write_def     [file join $::env(RESULTS_DIR) 3_3_place_gp.def]
write_verilog -remove_cells [find_physical_only_masters] [file join $::env(RESULTS_DIR) 3_3_place_gp.v]
