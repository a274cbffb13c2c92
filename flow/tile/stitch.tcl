# ==========================================================================
# stitch.tcl: scan chains and scan_en tree by location
# ==========================================================================

# Runs after global placement, before legalization. Each chain stays in one
# quarter of the tile, so that its ends sit near its pins in the centre row.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set die      [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

# Order of one quarter's flops: out from the centre along the band nearest
# the centre row, then back in columns, up and down in turn. An even number
# of columns ends the chain beside the band, near the centre row again.
proc chain_order {members centre_x centre_y dbu} {
  set points {}
  foreach member $members {
    lassign $member inst x y
    lappend points [list $inst [expr {abs($x - $centre_x) / $dbu}] [expr {abs($y - $centre_y) / $dbu}]]
  }
  set points [lsort -real -index 2 $points]
  set across [lsort -real -index 1 $points]
  set near   [lindex $across 0 1]
  set span   [expr {max([lindex $across end 1] - $near, 1.0)}]

  # About one flop a micron along the band
  set band_count [expr {min([llength $points] / 4, int(ceil($span)))}]
  set band [lsort -real -index 1 [lrange $points 0 [expr {$band_count - 1}]]]

  set column_count [expr {max(2, 2 * int(round($span / 6.0)))}]
  set width        [expr {$span / $column_count}]
  for {set column 0} {$column < $column_count} {incr column} {
    set columns($column) {}
  }
  foreach point [lrange $points $band_count end] {
    set column [expr {min($column_count - 1, int(([lindex $point 1] - $near) / $width))}]
    lappend columns($column) $point
  }

  set order [lmap point $band {lindex $point 0}]
  set upward 1
  for {set column [expr {$column_count - 1}]} {$column >= 0} {incr column -1} {
    set sorted [lsort -real -index 2 $columns($column)]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    foreach point $sorted {
      lappend order [lindex $point 0]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

proc place_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ==========================================================================
# Chains
# ==========================================================================

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[box_centre [$inst getBBox]]]
  }
}
if {[llength $flops] < 8} {
  error "stitch.tcl: [llength $flops] scan flops, too few for four chains"
}

# Quarters of equal count: chains 0 and 2 west of the clock pin as their
# pins are, 0 and 1 to the south
set by_x [lsort -real -index 1 $flops]
set half [expr {[llength $by_x] / 2}]
set west [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
set east [lsort -real -index 2 [lrange $by_x $half end]]
set west_half [expr {[llength $west] / 2}]
set east_half [expr {[llength $east] / 2}]
set quarters [list \
  0 [lrange $west 0 [expr {$west_half - 1}]] \
  2 [lrange $west $west_half end] \
  1 [lrange $east 0 [expr {$east_half - 1}]] \
  3 [lrange $east $east_half end]]

set input_master  [$db findMaster BUFx2_ASAP7_75t_R]
set output_master [$db findMaster BUFx4_ASAP7_75t_R]

foreach {chain members} $quarters {
  set order [chain_order $members $centre_x $centre_y $dbu]

  # Scan input through a buffer at its pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $port_net
  }
  if {[$port_net getITermCount] > 0} {
    error "stitch.tcl: scan_in\[$chain\] already drives [$port_net getITermCount] pins"
  }
  set buffer [place_buffer $block $input_master scan_in${chain}_buffer {*}[box_centre [$port getBBox]]]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block scan_chain${chain}_in]
  [$buffer findITerm Y] connect $net

  # Each flop's scan input takes the last one's output.
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan_out]
      $output connect $net
    }
  }

  # The tie cell that held the scan output low makes way for a buffer.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "stitch.tcl: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [place_buffer $block $output_master scan_out${chain}_buffer {*}[box_centre [$port getBBox]]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net

  puts "stitch.tcl: chain $chain holds [llength $order] flops"
}

# ==========================================================================
# scan_en tree
# ==========================================================================

# Placement's repair buffered scan_en by its own estimate. Its buffers and
# inverter pairs make way for two levels of buffers by location behind the
# port buffer, leaves of about 40 scan enables and branches over a 3 by 3
# grid.
set port_net [[$block findBTerm scan_en] getNet]
set root_net $port_net
set port_loads [$port_net getITerms]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set root_net [[$port_buffer findITerm Y] getNet]
  }
}

set enables {}
set old_buffers {}
set pending [list $root_net 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "SE" || $inverted} {
        error "stitch.tcl: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName][expr {$inverted ? " inverted" : ""}]"
      }
      lappend enables $iterm
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
    } else {
      error "stitch.tcl: scan_en reaches [$inst getName], a $master"
    }
  }
}

foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set expected [expr {[llength $flops] + 4}]
if {[llength $enables] != $expected} {
  error "stitch.tcl: scan_en reaches [llength $enables] scan enables, not $expected"
}

set leaf_grid   [expr {int(ceil(sqrt([llength $enables] / 40.0)))}]
set branch_grid 3
set core        [$block getCoreArea]
set step_x      [expr {double([$core dx]) / $leaf_grid}]
set step_y      [expr {double([$core dy]) / $leaf_grid}]

foreach iterm $enables {
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  set column [expr {min($leaf_grid - 1, int(($x - [$core xMin]) / $step_x))}]
  set row    [expr {min($leaf_grid - 1, int(($y - [$core yMin]) / $step_y))}]
  lappend leaf_loads([expr {$row * $leaf_grid + $column}]) [list $iterm $x $y]
}

set leaf_master   [$db findMaster BUFx4_ASAP7_75t_R]
set branch_master [$db findMaster BUFx6f_ASAP7_75t_R]
foreach leaf [lsort -integer [array names leaf_loads]] {
  set loads $leaf_loads($leaf)
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
  set buffer [place_buffer $block $leaf_master scan_en_leaf${leaf}_buffer $x $y]
  set net [odb::dbNet_create $block scan_en_leaf${leaf}]
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  set column [expr {($leaf % $leaf_grid) * $branch_grid / $leaf_grid}]
  set row    [expr {($leaf / $leaf_grid) * $branch_grid / $leaf_grid}]
  lappend branch_loads([expr {$row * $branch_grid + $column}]) [list [$buffer findITerm A] $x $y]
}

foreach branch [lsort -integer [array names branch_loads]] {
  set loads $branch_loads($branch)
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
  set buffer [place_buffer $block $branch_master scan_en_branch${branch}_buffer $x $y]
  set net [odb::dbNet_create $block scan_en_branch${branch}]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $root_net
  foreach load $loads {
    [lindex $load 0] connect $net
  }
}
puts "stitch.tcl: scan_en drives [array size branch_loads] branches and [array size leaf_loads] leaves\
  in place of [llength $old_buffers] buffers"
