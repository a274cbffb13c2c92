# ==========================================================================
# channel_budget.tcl: track budget of the channel between the tile rows
# ==========================================================================

# Reads a globally routed fabric (CHANNEL_DB) and writes, for each routing
# layer, the tracks that the channel between the tile rows offers and what
# uses them by class, to CHANNEL_BUDGET as tab-separated rows.

foreach name {CHANNEL_DB CHANNEL_BUDGET} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "channel_budget.tcl: $name is not set"
  }
}
read_db $::env(CHANNEL_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Channel
# ==========================================================================

# Between the tops of the row-0 tiles and the bottoms of the row-1 tiles,
# over the core's whole width
set row0_top    ""
set row1_bottom ""
set tiles       {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[regexp {_r([01])_c(\d+)$} [$inst getName] -> row column]} {
    dict set tiles [$inst getName] [list $row $column [$box xMin] [$box xMax]]
    if {$row == 0 && ($row0_top eq "" || [$box yMax] > $row0_top)} {
      set row0_top [$box yMax]
    }
    if {$row == 1 && ($row1_bottom eq "" || [$box yMin] < $row1_bottom)} {
      set row1_bottom [$box yMin]
    }
  }
}
if {[dict size $tiles] != 8 || $row0_top eq "" || $row1_bottom eq ""} {
  error "channel_budget.tcl: found [dict size $tiles] tiles, not two rows of four"
}
set core       [$block getCoreArea]
set channel_xl [$core xMin]
set channel_xh [$core xMax]
set channel_yl $row0_top
set channel_yh $row1_bottom
set channel_y  [expr {($channel_yl + $channel_yh) / 2}]

# Windows along the channel: over each tile column, and where the channels
# between the columns cross it
set windows {}
set columns [lsort -integer -index 1 [lmap {name item} $tiles {
  expr {[lindex $item 0] == 0 ? [list $name [lindex $item 1] [lindex $item 2] [lindex $item 3]] : [continue]}
}]]
set previous $channel_xl
foreach column $columns {
  lassign $column name index xl xh
  if {$xl > $previous} {
    lappend windows [list [expr {$index == 0 ? "west_ring" : "crossing[expr {$index - 1}]"}] $previous $xl]
  }
  lappend windows [list "column$index" $xl $xh]
  set previous $xh
}
lappend windows [list east_ring $previous $channel_xh]

proc inside_channel {box} {
  expr {[$box yMax] > $::channel_yl && [$box yMin] < $::channel_yh &&
        [$box xMax] > $::channel_xl && [$box xMin] < $::channel_xh}
}

# ==========================================================================
# Cells
# ==========================================================================

# Where each standard cell stands: spine, channel (between the rows), or
# elsewhere
proc place_of {inst} {
  set box [$inst getBBox]
  if {[$box yMin] >= $::channel_yl && [$box yMax] <= $::channel_yh} {
    return channel
  }
  if {[$box yMax] <= $::spine_top} {
    return spine
  }
  return other
}

# The spine ends where the row-0 tiles begin
set spine_top [tcl::mathfunc::min {*}[lmap {name item} $tiles {
  expr {[lindex $item 0] == 0 ? [[[[ord::get_db_block] findInst $name] getBBox] yMin] : [continue]}
}]]

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# ==========================================================================
# Net classes
# ==========================================================================

# A tile pin's kind from its name
proc pin_kind {name} {
  switch -regexp -- $name {
    {^(north|south)_}   { return segment }
    {^(east|west)_}     { return edge }
    {^(cfg_|run$|rst$)} { return config }
    {^scan_}            { return scan }
    {^fabric_clk$}      { return clock }
    default             { return other }
  }
}

# The tile pins that a net reaches, through repeaters in either direction,
# as row:kind words
proc net_reach {net} {
  set seen  [dict create [$net getId] 1]
  set queue [list $net]
  set reach {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        regexp {_r([01])_} [$inst getName] -> row
        lappend reach "row$row:[pin_kind [[$iterm getMTerm] getName]]"
        continue
      }
      if {![is_repeater $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$other isInputSignal] == [$iterm isInputSignal] && $next eq $current} {
          continue
        }
        if {[$next getSigType] ni {SIGNAL CLOCK} || [dict exists $seen [$next getId]]} {
          continue
        }
        dict set seen [$next getId] 1
        lappend queue $next
      }
    }
  }
  lsort -unique $reach
}

proc net_class {net} {
  if {[$net getSigType] eq "CLOCK" || [string match fabric_clk* [$net getName]] || [string match noc_clk* [$net getName]]} {
    return clock
  }
  set own_tiles 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set own_tiles 0
    }
  }
  set reach [net_reach $net]
  if {$own_tiles && [llength [$net getBTerms]] == 0 &&
      "row0:segment" in $reach && "row1:segment" in $reach} {
    return row_to_row_segment
  }
  foreach row {row1 row0} {
    foreach kind {config scan clock edge segment other} {
      if {"$row:$kind" in $reach} {
        return "top_to_${row}_$kind"
      }
    }
  }
  return top_other
}

# ==========================================================================
# Tracks
# ==========================================================================

# Each routing layer's tracks in the channel: along it for horizontal
# layers, across it for vertical ones, as positions
proc layer_tracks {layer} {
  set block [ord::get_db_block]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return {}
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [lmap y [$grid getGridY] {expr {$y > $::channel_yl && $y < $::channel_yh ? $y : [continue]}}]
  }
  return [lmap x [$grid getGridX] {expr {$x > $::channel_xl && $x < $::channel_xh ? $x : [continue]}}]
}

# Supply shapes in the channel, per layer, as boxes
set supply_boxes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || ![inside_channel $sbox]} {
        continue
      }
      dict lappend supply_boxes [[$sbox getTechLayer] getName] \
        [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

# Length of a horizontal track (at y) or vertical track (at x) that supply
# shapes cover, with the layer's spacing around them, in the channel
proc covered_length {layer position} {
  set name  [$layer getName]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set spans {}
  if {![dict exists $::supply_boxes $name]} {
    return 0
  }
  foreach box [dict get $::supply_boxes $name] {
    lassign $box xl yl xh yh
    if {[$layer getDirection] eq "HORIZONTAL"} {
      if {$position > $yl - $reach && $position < $yh + $reach} {
        lappend spans [list [expr {max($xl, $::channel_xl)}] [expr {min($xh, $::channel_xh)}]]
      }
    } elseif {$position > $xl - $reach && $position < $xh + $reach} {
      lappend spans [list [expr {max($yl, $::channel_yl)}] [expr {min($yh, $::channel_yh)}]]
    }
  }
  set covered 0
  set end -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$high <= $end} {
      continue
    }
    set covered [expr {$covered + $high - max($low, $end)}]
    set end $high
  }
  return $covered
}

# ==========================================================================
# Use
# ==========================================================================

proc add {dictionary_name args} {
  upvar 1 $dictionary_name dictionary
  set keys  [lrange $args 0 end-1]
  set value [lindex $args end]
  if {[dict exists $dictionary {*}$keys]} {
    set value [expr {[dict get $dictionary {*}$keys] + $value}]
  }
  dict set dictionary {*}$keys $value
}

set routing_layers [lmap layer [$tech getLayers] {
  expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 &&
        [$layer getRoutingLevel] <= 7 ? $layer : [continue]}
}]

# Gcell columns of the channel
# Before global routing there is no grid nor any guide: columns of 15 M2
# pitches then serve the empty tables.
set grid [$block getGCellGrid]
if {$grid ne "NULL"} {
  set gcell_x [lmap x [$grid getGridX] {expr {$x >= $channel_xl && $x < $channel_xh ? $x : [continue]}}]
} else {
  set gcell_x {}
  for {set x $channel_xl} {$x < $channel_xh} {incr x [expr {15 * [[$tech findLayer M2] getPitch]}]} {
    lappend gcell_x $x
  }
}
set gcell_width [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]

# Horizontal layers: per gcell column, the guides that run through it along
# the channel. Vertical layers: the guides that cross the channel's middle.
# A guide of one gcell alone is a via's and counts apart.
set along    [dict create]
set across   [dict create]
set vias     [dict create]
set net_use  [dict create]
set classes  {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set guides [lmap guide [$net getGuides] {expr {[inside_channel [$guide getBox]] ? $guide : [continue]}}]
  if {![llength $guides]} {
    continue
  }
  set class [net_class $net]
  lappend classes $class
  add net_use $class 1
  foreach guide $guides {
    set box   [$guide getBox]
    set layer [$guide getLayer]
    set name  [$layer getName]
    if {[$box dx] <= $gcell_width && [$box dy] <= $gcell_width} {
      add vias $name $class 1
      continue
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set first [expr {max(0, ([$box xMin] - [lindex $gcell_x 0]) / $gcell_width)}]
      set last  [expr {min([llength $gcell_x] - 1, ([$box xMax] - [lindex $gcell_x 0]) / $gcell_width - 1)}]
      for {set column $first} {$column <= $last} {incr column} {
        add along $name $column $class 1
      }
    } elseif {[$box yMin] < $channel_y && [$box yMax] > $channel_y} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach window $windows {
        lassign $window window_name wl wh
        if {$x >= $wl && $x < $wh} {
          add across $name $window_name $class 1
        }
      }
    }
  }
}
set classes [lsort -unique $classes]

# ==========================================================================
# Report
# ==========================================================================

set out [open $::env(CHANNEL_BUDGET) w]
puts $out "# channel x [expr {$channel_xl / double($dbu)}] to [expr {$channel_xh / double($dbu)}] um, y [expr {$channel_yl / double($dbu)}] to [expr {$channel_yh / double($dbu)}] um"
puts $out [join [list layer direction window tracks supply_tracks free_tracks demand_peak demand_mean peak_x_um {*}$classes] \t]
foreach layer $routing_layers {
  set name      [$layer getName]
  set tracks    [layer_tracks $layer]
  set direction [string tolower [$layer getDirection]]
  if {$direction eq "horizontal"} {
    # Tracks along the channel, less those that supply shapes cover for
    # more than half its length
    set supply 0
    foreach y $tracks {
      if {[covered_length $layer $y] > ($channel_xh - $channel_xl) / 2} {
        incr supply
      }
    }
    foreach window $windows {
      lassign $window window_name wl wh
      set peak 0
      set peak_column ""
      set total 0
      set count 0
      for {set column 0} {$column < [llength $gcell_x]} {incr column} {
        set x [lindex $gcell_x $column]
        if {$x < $wl || $x + $gcell_width > $wh} {
          continue
        }
        set demand 0
        if {[dict exists $along $name $column]} {
          set demand [tcl::mathop::+ 0 {*}[dict values [dict get $along $name $column]]]
        }
        incr total $demand
        incr count
        if {$demand > $peak || $peak_column eq ""} {
          set peak $demand
          set peak_column $column
        }
      }
      set row [list $name along $window_name [llength $tracks] $supply [expr {[llength $tracks] - $supply}] $peak \
                 [format %.1f [expr {$count ? double($total) / $count : 0}]] \
                 [format %.2f [expr {([lindex $gcell_x $peak_column] + $gcell_width / 2) / double($dbu)}]]]
      foreach class $classes {
        lappend row [expr {[dict exists $along $name $peak_column $class] ? [dict get $along $name $peak_column $class] : 0}]
      }
      puts $out [join $row \t]
    }
  } else {
    foreach window $windows {
      lassign $window window_name wl wh
      set window_tracks [lmap x $tracks {expr {$x >= $wl && $x < $wh ? $x : [continue]}}]
      set supply 0
      foreach x $window_tracks {
        if {[covered_length $layer $x] > ($channel_yh - $channel_yl) / 2} {
          incr supply
        }
      }
      set demand 0
      if {[dict exists $across $name $window_name]} {
        set demand [tcl::mathop::+ 0 {*}[dict values [dict get $across $name $window_name]]]
      }
      set row [list $name across $window_name [llength $window_tracks] $supply \
                 [expr {[llength $window_tracks] - $supply}] $demand $demand -]
      foreach class $classes {
        lappend row [expr {[dict exists $across $name $window_name $class] ? [dict get $across $name $window_name $class] : 0}]
      }
      puts $out [join $row \t]
    }
  }
}

# Via guides (gcells where a net changes layer) in the channel
foreach layer $routing_layers {
  set name [$layer getName]
  set row [list $name vias all - - - - - -]
  foreach class $classes {
    lappend row [expr {[dict exists $vias $name $class] ? [dict get $vias $name $class] : 0}]
  }
  puts $out [join $row \t]
}

# Nets with guides in the channel
set row [list nets count all - - - - - -]
foreach class $classes {
  lappend row [dict get $net_use $class]
}
puts $out [join $row \t]

# Cells in the channel, by the class of the net that they drive, and their
# signal pins
set cell_use [dict create]
set pin_use  [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [place_of $inst] ne "channel"} {
    continue
  }
  set driven ""
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    if {[$iterm isOutputSignal]} {
      set driven [net_class [$iterm getNet]]
    }
  }
  if {$driven eq ""} {
    set driven none
  }
  add cell_use $driven 1
  add pin_use $driven $pins
}
# Cells drive classes that may have no guide, so these rows name them.
foreach {label table} [list cells $cell_use pins $pin_use] {
  set row [list $label count channel - - - - - -]
  foreach class [lsort [dict keys $table]] {
    lappend row "$class=[dict get $table $class]"
  }
  puts $out [join $row \t]
}
close $out
puts "channel_budget.tcl: wrote $::env(CHANNEL_BUDGET)"

# The database as DEF, for the picture of the channel
if {[info exists ::env(CHANNEL_DEF)] && $::env(CHANNEL_DEF) ne ""} {
  write_def $::env(CHANNEL_DEF)
}
