# ==========================================================================
# stitch.tcl: fabric scan chains and scan_en tree by location
# ==========================================================================

# Runs after global placement, before legalization. Each of the 16 chains
# holds one clock domain. The noc_clk flops form one chain, which loops
# along the whole spine from its pins and back. Every other chain runs from
# its scan_in pin up to the chains of the row 1 and row 0 tiles above its
# pins, and back down through a share of the spine's fabric_clk flops to
# its scan_out pin.

source $::env(FABRIC_PLAN)

set block     [ord::get_db_block]
set db        [ord::get_db]
set dbu       [$block getDbUnitsPerMicron]
set spine_top [expr {round([lindex $spine_area 3] * $dbu)}]

set chain_count      16
set tile_columns     4
set tile_chain_count 4

# ==========================================================================
# Procedures
# ==========================================================================

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc place_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The port that drives a net, through buffers and inverter pairs, or {}
proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# A net for a scan input pin: the pin leaves its tie or its own D
proc take_scan_input {block iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old eq "NULL"} {
    return
  }
  set loads 0
  set tie {}
  foreach other [$old getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$other getInst] getMaster] getName]]} {
      set tie [$other getInst]
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0 && $tie ne ""} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
}

# The output net of a chain element, made if it has none
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Flops in serpentine order over x, in bins of 2 um, up and down in turn
proc serpentine {members dbu descending} {
  set bin_width [expr {2.0 * $dbu}]
  set bins {}
  foreach member $members {
    lassign $member inst x y
    dict lappend bins [expr {int(floor($x / $bin_width))}] $member
  }
  set keys [lsort -integer [dict keys $bins]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set sorted [lsort -real -index 2 [dict get $bins $key]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}

# ==========================================================================
# Flops by clock domain
# ==========================================================================

set members(fabric_clk) {}
set members(noc_clk)    {}
set sources {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $sources $clock_net]} {
    dict set sources $clock_net [clock_port $clock_net]
  }
  set port [dict get $sources $clock_net]
  if {$port ni {fabric_clk noc_clk}} {
    error "stitch.tcl: [$inst getName] is clocked from '$port', neither fabric_clk nor noc_clk"
  }
  lappend members($port) [list $inst {*}[box_centre [$inst getBBox]]]
}
puts "stitch.tcl: [llength $members(fabric_clk)] fabric_clk and [llength $members(noc_clk)] noc_clk flops in the spine"

# A synchronizer's first stage may not end a chain, since the scan output
# would then be a second load of a flop that samples a foreign clock.
proc first_stage {inst} {
  string match {*_sync.stage1*} [$inst getName]
}

proc chain_tail_safe {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $order $index 0]]} {
      set tail [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $tail]]
    }
  }
  error "stitch.tcl: a chain holds only first stages of synchronizers"
}

# ==========================================================================
# Chain plan
# ==========================================================================

# Chain k has its pins under site column k / 2, so four chains sit under
# each tile column and meet that column's eight tile chains. The noc_clk
# chain takes the pins of chain 8, near the middle of the spine, which the
# constraints time on noc_clk. The other chains of its column take one tile
# chain more each, in place of spine flops.
set noc_chain 8
set pin_x {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    error "stitch.tcl: the design has no port scan_in\[$chain\]"
  }
  dict set pin_x $chain [lindex [box_centre [$port getBBox]] 0]
}

set noc_column [expr {$noc_chain / $tile_chain_count}]
set noc_slot   [expr {$noc_chain % $tile_chain_count}]

# Tile chains of each fabric chain, as {tile chain} pairs from row 1 down
set tile_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain != $noc_chain} {
    set column [expr {$chain / $tile_chain_count}]
    set slot   [expr {$chain % $tile_chain_count}]
    dict set tile_chains $chain [list [list u_tile_r1_c$column $slot] [list u_tile_r0_c$column $slot]]
  }
}
set hosts {}
foreach offset {1 -1 2 -2 3 -3} {
  set slot [expr {$noc_slot + $offset}]
  if {$slot >= 0 && $slot < $tile_chain_count && [llength $hosts] < 2} {
    lappend hosts [expr {$noc_column * $tile_chain_count + $slot}]
  }
}
lassign $hosts upper_host lower_host
dict set tile_chains $upper_host [linsert [dict get $tile_chains $upper_host] 1 [list u_tile_r1_c$noc_column $noc_slot]]
dict lappend tile_chains $lower_host [list u_tile_r0_c$noc_column $noc_slot]

# The spine's fabric_clk flops go in equal shares by x to the chains with
# two tile chains, in the order of their pins.
set sharing {}
dict for {chain pairs} $tile_chains {
  if {[llength $pairs] == 2} {
    lappend sharing [list $chain [dict get $pin_x $chain]]
  }
}
set sharing [lmap entry [lsort -real -index 1 $sharing] {lindex $entry 0}]
set by_x [lsort -real -index 1 $members(fabric_clk)]
set share_count [llength $sharing]
set total [llength $by_x]
set spine_share {}
for {set index 0} {$index < $share_count} {incr index} {
  set first [expr {$index * $total / $share_count}]
  set last  [expr {($index + 1) * $total / $share_count - 1}]
  dict set spine_share [lindex $sharing $index] [lrange $by_x $first $last]
}

# ==========================================================================
# Stitching
# ==========================================================================

set input_master  [$db findMaster BUFx4_ASAP7_75t_R]
set output_master [$db findMaster BUFx4_ASAP7_75t_R]

# A tile's scan input passes an AND gate with scan_en, which holds it low
# in function as the RTL does, so that the tiles' inputs match it there.
set gate_master   [$db findMaster AND2x2_ASAP7_75t_R]

# Flops in the tiles, for the report of chain lengths
set tile_flops {}
if {[info exists ::env(TILE_NETLIST)] && [file exists $::env(TILE_NETLIST)]} {
  set handle [open $::env(TILE_NETLIST)]
  set tile_flops [expr {[regexp -all -line {^\s*SDF\S+\s} [read $handle]] / $tile_chain_count}]
  close $handle
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set column [expr {$chain / $tile_chain_count}]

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
  # The repairs remove buffers that were put in by hand unless they are
  # kept once wired: one layout lost seven of these, and sign-off's
  # electrical check failed on the scan inputs that then met a tile's AND
  # gate directly.
  $buffer setDoNotTouch 1

  # Tile chains, then the spine's flops towards the scan_out pin
  set flops 0
  set tiles 0
  if {$chain == $noc_chain} {
    set lower {}
    set upper {}
    set spine_middle [expr {([[$block getCoreArea] yMin] + $spine_top) / 2.0}]
    foreach member $members(noc_clk) {
      if {[lindex $member 2] < $spine_middle} {
        lappend lower $member
      } else {
        lappend upper $member
      }
    }
    set start [dict get $pin_x $chain]
    set west [lmap member $lower {expr {[lindex $member 1] <= $start ? $member : [continue]}}]
    set east [lmap member $lower {expr {[lindex $member 1] > $start ? $member : [continue]}}]
    set order [concat [serpentine $west $dbu 1] [serpentine $upper $dbu 0] [serpentine $east $dbu 1]]
  } else {
    foreach pair [dict get $tile_chains $chain] {
      lassign $pair tile_name slot
      set tile [$block findInst $tile_name]
      if {$tile eq "NULL"} {
        error "stitch.tcl: the design has no tile $tile_name"
      }
      set gate [place_buffer $block $gate_master ${tile_name}_scan_in${slot}_gate \
                  [lindex [box_centre [$tile getBBox]] 0] [expr {$spine_top - $dbu}]]
      [$gate findITerm A] connect $net
      set gated [odb::dbNet_create $block ${tile_name}_scan_in$slot]
      [$gate findITerm Y] connect $gated
      take_scan_input $block [$tile findITerm "scan_in\[$slot\]"] $gated
      set net [output_net $block [$tile findITerm "scan_out\[$slot\]"] ${tile_name}_scan_out$slot]
      incr tiles
    }
    set order {}
    if {[dict exists $spine_share $chain]} {
      set share [dict get $spine_share $chain]
      set tile_x [expr {[lindex [box_centre [[$block findInst u_tile_r0_c$column] getBBox]] 0]}]
      set low_x  [tcl::mathfunc::min {*}[lmap member $share {lindex $member 1}]]
      set high_x [tcl::mathfunc::max {*}[lmap member $share {lindex $member 1}]]
      set order  [serpentine $share $dbu [expr {abs($high_x - $tile_x) < abs($low_x - $tile_x)}]]
    }
  }
  if {[llength $order]} {
    set order [chain_tail_safe $order]
  }

  foreach member $order {
    set inst [lindex $member 0]
    take_scan_input $block [$inst findITerm SI] $net
    set net [output_net $block [$inst findITerm QN] [$inst getName]_scan_out]
    incr flops
  }

  # The tie that held scan_out low makes way for a buffer.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "stitch.tcl: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [place_buffer $block $output_master scan_out${chain}_buffer {*}[box_centre [$port getBBox]]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setDoNotTouch 1

  set length [expr {$tile_flops eq "" ? "?" : $flops + $tiles * $tile_flops}]
  dict set lengths $chain $length
  puts [format "stitch.tcl: chain %2d, %-10s %4d spine flops, %d tile chains, %s flops in all" \
          $chain [expr {$chain == $noc_chain ? "noc_clk" : "fabric_clk"}] $flops $tiles $length]
}

# Every tile chain is in use, and no tie is left on a tile's scan input
foreach tile [$block getInsts] {
  if {![[$tile getMaster] isBlock]} {
    continue
  }
  for {set slot 0} {$slot < $tile_chain_count} {incr slot} {
    set net [[$tile findITerm "scan_in\[$slot\]"] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        error "stitch.tcl: [$tile getName] scan_in\[$slot\] is still tied"
      }
    }
  }
}

# ==========================================================================
# scan_en tree
# ==========================================================================

# The port buffer drives a branch buffer under each site column and one
# under each tile column for its two tiles. Each branch drives leaves of
# about 40 scan enables in its part of the spine.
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
set tile_enables {}
set old_buffers {}
set pending [list $root_net 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {$pin ne "scan_en" || $inverted} {
        error "stitch.tcl: scan_en reaches [$inst getName]/$pin"
      }
      lappend tile_enables $iterm
    } elseif {[string match SDF* [$master getName]]} {
      if {$pin ne "SE" || $inverted} {
        error "stitch.tcl: scan_en reaches [$inst getName]/$pin"
      }
      lappend enables $iterm
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} [$master getName]]}]
    } else {
      error "stitch.tcl: scan_en reaches [$inst getName], a [$master getName]"
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set spine_flops [expr {[llength $members(fabric_clk)] + [llength $members(noc_clk)]}]
if {[llength $enables] != $spine_flops || [llength $tile_enables] != 2 * $tile_columns} {
  error "stitch.tcl: scan_en reaches [llength $enables] scan flops and [llength $tile_enables] tiles,\
    not $spine_flops and [expr {2 * $tile_columns}]"
}

set core        [$block getCoreArea]
set leaf_count  [expr {int(ceil([llength $enables] / 40.0))}]
set leaf_rows   2
set leaf_cols   [expr {int(ceil($leaf_count / double($leaf_rows)))}]
set step_x      [expr {double([$core dx]) / $leaf_cols}]
set step_y      [expr {double($spine_top - [$core yMin]) / $leaf_rows}]
set branch_cols [expr {2 * $tile_columns}]

foreach iterm $enables {
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  set column [expr {max(0, min($leaf_cols - 1, int(($x - [$core xMin]) / $step_x)))}]
  set row    [expr {max(0, min($leaf_rows - 1, int(($y - [$core yMin]) / $step_y)))}]
  lappend leaf_loads([expr {$row * $leaf_cols + $column}]) [list $iterm $x $y]
}

set leaf_master   [$db findMaster BUFx4_ASAP7_75t_R]
set branch_master [$db findMaster BUFx6f_ASAP7_75t_R]
set pair_master   [$db findMaster BUFx8_ASAP7_75t_R]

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
  set branch [expr {min($branch_cols - 1, int(($x - [$core xMin]) * $branch_cols / [$core dx]))}]
  lappend branch_loads($branch) [list [$buffer findITerm A] $x $y]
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

# Tiles of a column by the spine's top edge under their centre
for {set column 0} {$column < $tile_columns} {incr column} {
  set x [lindex [box_centre [[$block findInst u_tile_r0_c$column] getBBox]] 0]
  set buffer [place_buffer $block $pair_master scan_en_tiles${column}_buffer $x [expr {$spine_top - $dbu}]]
  set net [odb::dbNet_create $block scan_en_tiles${column}]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $root_net
  foreach row {0 1} {
    set iterm [[$block findInst u_tile_r${row}_c$column] findITerm scan_en]
    $iterm disconnect
    $iterm connect $net
    for {set slot 0} {$slot < $tile_chain_count} {incr slot} {
      [[$block findInst u_tile_r${row}_c${column}_scan_in${slot}_gate] findITerm B] connect $net
    }
  }
}
puts "stitch.tcl: scan_en drives [array size branch_loads] branches, [array size leaf_loads] leaves\
  and $tile_columns tile pairs in place of [llength $old_buffers] buffers"
