# ==========================================================================
# clock.tcl: fabric_clk trunk to the tiles, ahead of the spine's trees
# ==========================================================================

# fabric_clk enters at the middle of the south edge. A root buffer there
# drives the trunk up the central channel to a buffer where it meets the
# channel between the tile rows, which spreads it to one driver for each
# tile column. Each driver feeds the clock pins of its two tiles, half a
# tile below and half a tile above the channel, over equal wires. The
# drivers stand in the windows of the channel's grid, where M5 straps feed
# their rails: the rails of the channel elsewhere are fed only from the side
# rings, and a driver far from them would drop some 60 mV. The drivers of
# columns 0 and 1 share the west window, those of 2 and 3 the east one.
#
# The tree builder then builds the trees of the root's net and of noc_clk
# alone. On the root's net the trunk counts as one sink, with the delay
# behind it down to the tiles' registers, so the spine's fabric_clk flops
# are balanced to the tiles' registers and not to their pins.

source $::env(FABRIC_PLAN)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um. The spine's trees run on
# M4 and M5 at some 19 ohm/um, so they are built to M5's values.
set_wire_rc -clock -layer M5

# ==========================================================================
# Procedures
# ==========================================================================

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A free spot for a cell of the master in the box {xl yl xh yh} (dbu),
# nearest its centre: {x y orient}
proc free_spot {block master box} {
  lassign $box xl yl xh yh
  set width [$master getWidth]
  set centre_x [expr {($xl + $xh) / 2}]
  set centre_y [expr {($yl + $yh) / 2}]
  set best {}
  set best_distance {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $yl || [$row_box yMax] > $yh} {
      continue
    }
    set site [[$row getSite] getWidth]
    set taken {}
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      if {[$inst_box yMin] < [$row_box yMax] && [$inst_box yMax] > [$row_box yMin] &&
          [$inst_box xMax] > $xl && [$inst_box xMin] < $xh} {
        lappend taken [list [$inst_box xMin] [$inst_box xMax]]
      }
    }
    set first [expr {[$row_box xMin] + (($xl - [$row_box xMin] + $site - 1) / $site) * $site}]
    for {set x $first} {$x + $width <= min($xh, [$row_box xMax])} {incr x $site} {
      set clear 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      set distance [expr {abs($x + $width / 2 - $centre_x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $centre_y)}]
      if {$clear && ($best eq "" || $distance < $best_distance)} {
        set best [list $x [$row_box yMin] [$row getOrient]]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "clock.tcl: no room for a [$master getName] in ([join $box {, }])"
  }
  return $best
}

proc place_clock_buffer {block master name box} {
  lassign [free_spot $block $master $box] x y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  return $inst
}

proc scaled {values dbu} {
  lmap value $values {expr {round($value * $dbu)}}
}

# ==========================================================================
# Trunk cells
# ==========================================================================

set root_master   [$db findMaster BUFx24_ASAP7_75t_SL]
set spread_master [$db findMaster BUFx24_ASAP7_75t_SL]
set column_master [$db findMaster BUFx24_ASAP7_75t_SL]

set port     [$block findBTerm fabric_clk]
set port_net [$port getNet]
lassign [box_centre [$port getBBox]] port_x port_y

# Root in the spine's lowest rows above the pin
set core [$block getCoreArea]
set reach [expr {3 * $dbu}]
set root [place_clock_buffer $block $root_master fabric_clk_root_buffer \
  [list [expr {$port_x - $reach}] [$core yMin] [expr {$port_x + $reach}] [expr {[$core yMin] + $reach}]]]

# Windows from west to east; the middle one takes the spreading buffer
set windows [lsort -real -index 0 $grid_windows(M5)]
if {[llength $windows] != 3} {
  error "clock.tcl: the channel between the tile rows has [llength $windows] windows, not 3"
}
set spread [place_clock_buffer $block $spread_master fabric_clk_spread_buffer [scaled [lindex $windows 1] $dbu]]

set drivers {}
foreach column {0 1 2 3} window {0 0 2 2} {
  dict set drivers $column [place_clock_buffer $block $column_master fabric_clk_column${column}_buffer \
    [scaled [lindex $windows $window] $dbu]]
}

# ==========================================================================
# Trunk nets
# ==========================================================================

# The port's loads move to the root's output, the tiles' pins to their
# column's driver.
set root_net [odb::dbNet_create $block fabric_clk_root]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net

set spread_net [odb::dbNet_create $block fabric_clk_spread]
[$spread findITerm Y] connect $spread_net

dict for {column driver} $drivers {
  [$driver findITerm A] connect $spread_net
  set net [odb::dbNet_create $block fabric_clk_column$column]
  [$driver findITerm Y] connect $net
  foreach row {0 1} {
    set pin [[$block findInst u_tile_r${row}_c$column] findITerm fabric_clk]
    if {[$pin getNet] ne $root_net} {
      error "clock.tcl: u_tile_r${row}_c$column is not clocked from fabric_clk"
    }
    $pin disconnect
    $pin connect $net
  }
}
[$spread findITerm A] connect $root_net

# Anything else on the root's net is a spine register
set others {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $spread && ![$iterm isOutputSignal] && ![string match SDF* [[$inst getMaster] getName]]} {
    lappend others [$inst getName]
  }
}
if {[llength $others]} {
  error "clock.tcl: fabric_clk also reaches [llength $others] cells that are no flops, first [lindex $others 0]"
}

# The trunk keeps its cells, and its wires their double width and spacing.
set trunk_cells [concat [list $spread] [dict values $drivers]]
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [concat [list $spread_net] [lmap driver [dict values $drivers] {[$driver findITerm Y] getNet}]] {
  set_dont_touch [get_nets [$net getName]]
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [list fabric_clk_spread] [lmap column {0 1 2 3} {string cat fabric_clk_column $column}]] {
  assign_ndr -ndr clock_trunk -net $net
}
puts "clock.tcl: fabric_clk trunk of [expr {[llength $trunk_cells] + 1}] buffers,\
  [llength [$root_net getITerms]] pins on the root's net"

# ==========================================================================
# Trees to build
# ==========================================================================

set noc_net [[$block findBTerm noc_clk] getNet]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {fabric_clk_root [$noc_net getName]}"
