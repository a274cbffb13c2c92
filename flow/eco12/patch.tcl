# ==========================================================================
# patch.tcl: functional patch of the released fabric's netlist
# ==========================================================================

set work $::env(ECO_WORK)
read_db $::env(RELEASED_RESULTS)/6_final.odb
set db    [ord::get_db]
set block [ord::get_db_block]

proc need {object what} {
  if {$object eq "NULL" || $object eq ""} {
    error "ECO: $what is missing"
  }
  return $object
}

# ==========================================================================
# Netlist
# ==========================================================================

set new_nets {}
set new_cells {}
set removed {}
set dropped {}
set rerouted {}
set connections {}
set moves {}
set handle [open $work/patch.tsv]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    net    { lappend new_nets [lindex $fields 1] }
    cell   { lappend new_cells [lrange $fields 1 2] }
    pin    { lappend connections [lrange $fields 1 3] }
    move   { lappend moves [lrange $fields 1 4] }
    remove { lappend removed [lindex $fields 1] }
    drop   { lappend dropped [lindex $fields 1] }
    route  { lappend rerouted [lindex $fields 1] }
    default { error "ECO: cannot read patch line '$line'" }
  }
}
close $handle

# Cells that nothing reads any more leave holes that the new cells may use.
set holes {}
foreach name $removed {
  set inst [need [$block findInst $name] "instance $name"]
  set box [$inst getBBox]
  lappend holes [$box xMin] [$box yMin] [$box getDX] [$box getDY]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}

foreach name $new_nets {
  odb::dbNet_create $block $name
}
set power  [need [$block findNet VDD] "net VDD"]
set ground [need [$block findNet VSS] "net VSS"]
foreach entry $new_cells {
  lassign $entry name master_name
  set master [need [$db findMaster $master_name] "master $master_name"]
  set inst [odb::dbInst_create $block $master $name]
  [need [$inst findITerm VDD] "$name/VDD"] connect $power
  [need [$inst findITerm VSS] "$name/VSS"] connect $ground
}
foreach entry $connections {
  lassign $entry name pin net_name
  set iterm [need [[need [$block findInst $name] "instance $name"] findITerm $pin] "$name/$pin"]
  $iterm connect [need [$block findNet $net_name] "net $net_name"]
}
foreach entry $moves {
  lassign $entry name pin old_name new_name
  set iterm [need [[need [$block findInst $name] "instance $name"] findITerm $pin] "$name/$pin"]
  if {[[$iterm getNet] getName] ne $old_name} {
    error "ECO: $name/$pin is on [[$iterm getNet] getName], not $old_name"
  }
  $iterm disconnect
  $iterm connect [need [$block findNet $new_name] "net $new_name"]
}

set wired_dropped 0
foreach name $dropped {
  set net [need [$block findNet $name] "net $name"]
  if {[$net getITermCount] != 0 || [$net getBTermCount] != 0} {
    error "ECO: net $name still has pins"
  }
  if {[$net getWire] ne "NULL"} {
    incr wired_dropped
  }
  odb::dbNet_destroy $net
}

# ==========================================================================
# Placement
# ==========================================================================

# Each new cell goes to the nearest run of free or filler sites around the
# cells that it connects to. Every other cell keeps its place, and only the
# fillers under a new cell are removed.
set fill_masters $::env(FILL_CELLS)
proc is_filler {inst} {
  expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0}
}


set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing] [$box yMax]]
}
set row_height [expr {[lindex [lindex $rows 0] 5] - [lindex [lindex $rows 0] 0]}]
set row_base   [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]

proc row_keys {y_low y_high} {
  set keys {}
  set first [expr {max(0, ($y_low - $::row_base) / $::row_height)}]
  for {set y [expr {$::row_base + $first * $::row_height}]} {$y < $y_high} {incr y $::row_height} {
    if {$y + $::row_height > $y_low} {
      lappend keys $y
    }
  }
  return $keys
}

# Free intervals of each row: fillers and the holes of removed cells
set free    [dict create]
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [is_filler $inst]} {
    set box [$inst getBBox]
    foreach y [row_keys [$box yMin] [$box yMax]] {
      dict lappend fillers $y [list [$box xMin] [$box xMax] $inst]
      dict lappend free $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach {x y width height} $holes {
  foreach key [row_keys $y [expr {$y + $height}]] {
    dict lappend free $key [list $x [expr {$x + $width}]]
  }
}

proc merged {intervals} {
  set result {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $result] && $low <= [lindex $result end 1]} {
      lset result end 1 [expr {max([lindex $result end 1], $high)}]
    } else {
      lappend result [list $low $high]
    }
  }
  return $result
}

proc target {inst holes} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner ne $inst && [$owner isPlaced]} {
        set box [$owner getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $xs]} {
    foreach {x y width height} $holes {
      lappend xs $x
      lappend ys $y
    }
  }
  set count [llength $xs]
  list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]
}

set removed_fillers {}
set placed {}
foreach entry $new_cells {
  set inst [$block findInst [lindex $entry 0]]
  set width [[$inst getMaster] getWidth]
  lassign [target $inst $holes] target_x target_y

  set best {}
  foreach row $rows {
    lassign $row y x_low x_high orient site
    if {abs($y - $target_y) > 40 * $row_height || ![dict exists $free $y]} {
      continue
    }
    foreach interval [merged [dict get $free $y]] {
      lassign $interval low high
      set low  [expr {max($low, $x_low)}]
      set high [expr {min($high, $x_high)}]
      set first [expr {$x_low + (($low - $x_low + $site - 1) / $site) * $site}]
      set last  [expr {$x_low + (($high - $width - $x_low) / $site) * $site}]
      if {$last < $first} {
        continue
      }
      set x [expr {$x_low + round(double($target_x - $width / 2 - $x_low) / $site) * $site}]
      set x [expr {max($first, min($x, $last))}]
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $x $y $orient]
      }
    }
  }
  if {![llength $best]} {
    error "ECO: no room for [$inst getName]"
  }
  lassign $best cost x y orient

  # Fillers under the new cell
  set kept {}
  foreach filler [expr {[dict exists $fillers $y] ? [dict get $fillers $y] : {}}] {
    lassign $filler low high filler_inst
    if {$high > $x && $low < $x + $width} {
      lappend removed_fillers "[$filler_inst getName] [[$filler_inst getMaster] getName]"
      odb::dbInst_destroy $filler_inst
    } else {
      lappend kept $filler
    }
  }
  dict set fillers $y $kept
  set remaining {}
  foreach interval [merged [dict get $free $y]] {
    lassign $interval low high
    if {$high <= $x || $low >= $x + $width} {
      lappend remaining $interval
    } else {
      if {$low < $x} {
        lappend remaining [list $low $x]
      }
      if {$high > $x + $width} {
        lappend remaining [list [expr {$x + $width}] $high]
      }
    }
  }
  dict set free $y $remaining

  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend placed [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The gaps beside the new cells and in the holes take new fillers.
set before [llength [$block getInsts]]
filler_placement -prefix ECO12_FILL_ $fill_masters
set added_fillers {}
foreach inst [$block getInsts] {
  if {[string match ECO12_FILL_* [$inst getName]]} {
    [need [$inst findITerm VDD] "[$inst getName]/VDD"] connect $power
    [need [$inst findITerm VSS] "[$inst getName]/VSS"] connect $ground
    lappend added_fillers "[$inst getName] [[$inst getMaster] getName]"
  }
}
check_placement -verbose

# ==========================================================================
# Changed nets
# ==========================================================================

# The changed nets lose their wires and are routed again alone.
# A net left with its driver alone keeps no wire.
set handle [open $work/changed_nets.txt w]
set routed [open $work/routed_nets.txt w]
set wiring_changed $wired_dropped
foreach name $rerouted {
  set net [need [$block findNet $name] "net $name"]
  set wire [$net getWire]
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  if {$wire ne "NULL" || $pins > 1} {
    incr wiring_changed
  }
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle $name
  if {$pins > 1} {
    puts $routed $name
  }
}
close $handle
close $routed
set handle [open $work/removed_nets.txt w]
puts -nonewline $handle [join [lmap name $dropped {string cat $name "\n"}] ""]
close $handle

# Counts as the frozen layout's figures take them: fillers apart, and a
# net counted when its wiring changes or goes
set handle [open $work/placement.txt w]
puts $handle "cells_added     [llength $new_cells]"
puts $handle "cells_removed   [llength $removed]"
puts $handle "nets_rerouted   $wiring_changed"
puts $handle "cells_placed    [llength $placed]"
foreach line $placed {
  puts $handle "placed          $line"
}
puts $handle "fillers_removed [llength $removed_fillers]"
foreach line $removed_fillers {
  puts $handle "filler_removed  $line"
}
puts $handle "fillers_added   [llength $added_fillers]"
foreach line $added_fillers {
  puts $handle "filler_added    $line"
}
close $handle
puts "ECO: [llength $new_cells] cells added, [llength $removed] removed,\
  [llength $removed_fillers] fillers removed, [llength $added_fillers] added, [llength $rerouted] nets to route"

write_def $work/reconnected.def
