# ==========================================================================
# placed.tcl: repeaters under the tiles' centre pins
# ==========================================================================

source [file join $::env(FABRIC_FLOW_DIR) placed.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set ::pin_repeater [[ord::get_db] findMaster $::env(PIN_REPEATER)]
if {$::pin_repeater eq "NULL"} {
  error "placed.tcl: no master $::env(PIN_REPEATER)"
}

# Rows of the new buffers: at the top of the spine, and the middle of the
# channel between the tile rows
set spine_y   [expr {$spine_top - round(1.35 * $dbu)}]
set row0_top    0
set row1_bottom ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *_r0_* [$inst getName]]} {
    set row0_top [expr {max($row0_top, [$box yMax])}]
  } elseif {$row1_bottom eq "" || [$box yMin] < $row1_bottom} {
    set row1_bottom [$box yMin]
  }
}
set channel_y [expr {($row0_top + $row1_bottom - [$::pin_repeater getHeight]) / 2}]

# A buffer between a pin and the rest of its net. The net between them is
# kept from the repairs.
proc split_pin {iterm name x y} {
  set block  [ord::get_db_block]
  set net    [$iterm getNet]
  set buffer [place_buffer $block $::pin_repeater ${name}_buffer [expr {$x - [$::pin_repeater getWidth] / 2}] $y]
  set short  [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $short
  if {[$iterm isInputSignal]} {
    [$buffer findITerm Y] connect $short
    [$buffer findITerm A] connect $net
  } else {
    [$buffer findITerm A] connect $short
    [$buffer findITerm Y] connect $net
  }
  $short setDoNotTouch 1
  return [list $buffer $short]
}

# ==========================================================================
# Centre pins
# ==========================================================================

# The x of a tile pin's centre-row shape, or {} for a pin at the tile's edge
proc centre_x {iterm} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set inst   [$iterm getInst]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getOrigin] origin_x origin_y
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMin] > $dbu && [$box yMax] < $height - $dbu &&
          [$box xMin] > $dbu && [$box xMax] < $width - $dbu} {
        return [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return {}
}

# The signal nets of each tile's centre pins, whose other ends must lie in
# the spine or in the other tiles
set pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set x [centre_x $iterm]
    if {$x eq ""} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {![[$other_inst getMaster] isBlock] && [[$other_inst getBBox] yMax] > $spine_top} {
        error "placed.tcl: [$net getName] of [$inst getName] reaches [$other_inst getName] outside the spine"
      }
    }
    dict set pins [$inst getName]/[[$iterm getMTerm] getName] [list $iterm $x]
  }
}

# The channels beside each tile, as the x of their middles
set ::tile_sides [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set ::tile_sides [$inst getName] [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
proc beside {tile side} {
  lassign [dict get $::tile_sides $tile] xl xh y
  set core [[ord::get_db_block] getCoreArea]
  set west [$core xMin]
  set east [$core xMax]
  dict for {other edges} $::tile_sides {
    lassign $edges other_xl other_xh other_y
    if {$other_y != $y} {
      continue
    }
    if {$other_xh <= $xl} {
      set west [expr {max($west, $other_xh)}]
    } elseif {$other_xl >= $xh} {
      set east [expr {min($east, $other_xl)}]
    }
  }
  expr {$side eq "west" ? ($west + $xl) / 2 : ($xh + $east) / 2}
}

# Pitch of the centre pins: the commonest gap between neighbours
set pitches [dict create]
set previous ""
foreach x [lsort -integer [lmap {name item} $pins {
  expr {[string match *_r0_c0/* $name] ? [lindex $item 1] : [continue]}
}]] {
  if {$previous ne ""} {
    dict incr pitches [expr {$x - $previous}]
  }
  set previous $x
}
set pin_pitch [lindex [lsort -integer -decreasing -stride 2 -index 1 $pitches] 0]

# Row-1 pins: a buffer in the channel under the pin, and one at the top of
# the spine. The middle share of a tile's pins has the second buffer half a
# pin pitch east of the pin, under the free M7 track between two row-0
# stubs, so that the wire between them crosses row 0 straight beside the
# row-0 pin's own wire: with both buffers at the pin's x, the router left
# two such wires on one track in the probe H6. The rest have it below the
# channel beside the tile, on the side nearer the pin.
set counts [dict create band 0 side 0 row0_input 0]
set row1_pins [dict create]
dict for {name item} $pins {
  if {[string match *_r1_* $name]} {
    dict lappend row1_pins [lindex [split $name /] 0] [list {*}$item $name]
  }
}
dict for {tile items} $row1_pins {
  set items [lsort -integer -index 1 $items]
  set count [llength $items]
  set sides [expr {round($count * (1.0 - $::env(ROW1_PASSING_SHARE)) / 2)}]
  for {set position 0} {$position < $count} {incr position} {
    lassign [lindex $items $position] iterm x name
    if {$position < $sides} {
      set spine_x [beside $tile west]
      set kind side
    } elseif {$position >= $count - $sides} {
      set spine_x [beside $tile east]
      set kind side
    } else {
      set spine_x [expr {$x + $pin_pitch / 2}]
      set kind band
    }
    set index [expr {[dict get $counts band] + [dict get $counts side]}]
    lassign [split_pin $iterm row1_channel$index $x $channel_y] channel_buffer
    set channel_iterm [$channel_buffer findITerm [expr {[$iterm isInputSignal] ? "A" : "Y"}]]
    split_pin $channel_iterm row1_spine$index $spine_x $spine_y
    dict incr counts $kind
    dict unset pins $name
  }
}

# Row-0 inputs: one at the top of the spine below the pin
dict for {name item} $pins {
  lassign $item iterm x
  if {[$iterm isInputSignal]} {
    split_pin $iterm row0_input[dict get $counts row0_input] $x $spine_y
    dict incr counts row0_input
  }
}
puts "placed.tcl: centre pin pitch [expr {$pin_pitch / double($dbu)}] um;\
      [dict get $counts band] row-1 pins cross row 0 over its centre pins,\
      [dict get $counts side] by the channels beside the tiles; [dict get $counts row0_input] row-0 inputs buffered"

# The netlist and DEF of this stage again, with the new buffers
write_def     [file join $::env(RESULTS_DIR) 3_3_place_gp.def]
write_verilog -remove_cells [find_physical_only_masters] [file join $::env(RESULTS_DIR) 3_3_place_gp.v]
