# ==========================================================================
# pin_tracks.tcl: M7 tracks kept for the row-0 centre pins' own nets
# ==========================================================================

# A row-0 tile's centre pins stand three M7 tracks apart, and each M6 stub
# covers two of them, west and east; the third is free. The wires to the
# row-1 tiles and to the cells of the channel between the rows pass over
# the row on M7, which runs north to south only. Left to choose, the router
# ran passing wires on both tracks of a stub, so that the stub's own net
# came down on the free track and reached its pin by an M6 jog, which broke
# the end-of-line and spacing rules against the next stub: 47 faults in one
# run, all on M6 and V6 in the row, and the router's mending found no
# answer in any of their windows. A third of M7 kept over the row by global
# routing left 12 to 47 of them and 3,149 tracks of overflow there.
#
# This hook runs before detailed routing, when every buffer is in, and
# blocks one track of each stub on the side that its own net does not use,
# for a short length beside the pin. A wire that passes the row needs the
# track on both sides, so none can take the blocked one, and the stub keeps
# it for its own net:
#   - a net whose other pins all lie south of the row comes from the south,
#     on the west track as a rule, which is blocked to the north;
#   - a net whose other pins all lie north of it comes from the north, on
#     the east track as a rule, which is blocked to the south;
#   - a net with pins on both sides is kept as one fed from its driver's
#     side, or from the south where the tile drives it: the router enters a
#     pin once, so the net reaches its stub on the kept track and passes the
#     row on another track like any passing wire. Left without a blockage,
#     such a net found both tracks of its stub taken by passing wires in one
#     run, and its jog from the free track left a fault in two tiles.
# Blocking the west track to the north of every stub alone left 470 faults
# in a run where most of the row-0 cfg_wdata nets were fed from buffers in
# the channel north of the row. A blockage of the least width keeps the
# least spacing.
#
# A via's M6 enclosure reaches 0.011 um past the stub's end. Where another
# pin's metal lies closer than end_room to the end that the kept track
# would use, the other track is kept: the east end of cfg_wdata[89] lies
# 0.053 um from cfg_rdata[89]'s own wire, and a via there left one fault at
# that pin in each of two tiles.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set m7     [[ord::get_db_tech] findLayer M7]
set track  [$m7 getWidth]
set gap    [expr {round(0.15 * $dbu)}]
set length [expr {round(0.40 * $dbu)}]

# Room to keep beyond a via's enclosure at a stub's end (um)
set end_room [expr {round(0.08 * $dbu)}]

# The M6 shapes of the tile's centre row, each with its pin's name
set master [[ord::get_db] findMaster $::env(TILE_MASTER)]
set row_shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6" && [$box yMin] > $dbu && [$box yMax] < [$master getHeight] - $dbu} {
        lappend row_shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Distance from a stub's west and east ends to the nearest metal of
# another pin in the row, in the master's coordinates
proc end_rooms {shapes name x_low y_low x_high y_high} {
  set west 1000000
  set east 1000000
  foreach shape $shapes {
    lassign $shape other xl yl xh yh
    if {$other eq $name || $yh <= $y_low || $yl >= $y_high} {
      continue
    }
    if {$xh <= $x_low} {
      set west [expr {min($west, $x_low - $xh)}]
    } elseif {$xl >= $x_high} {
      set east [expr {min($east, $xl - $x_high)}]
    }
  }
  return [list $west $east]
}

# Side of each pin of a net other than the stub's own, against the stub's
# y, and the side of its driver: north, south or the stub itself (own)
proc pin_sides {net own stub_y} {
  set north  0
  set south  0
  set driver own
  foreach iterm [$net getITerms] {
    if {[$iterm getId] == [$own getId]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set y [$box yMin]
    }
    set side [expr {$y > $stub_y ? "north" : "south"}]
    incr $side
    if {[$iterm isOutputSignal]} {
      set driver $side
    }
  }
  # Ports lie on the south edge
  foreach bterm [$net getBTerms] {
    incr south
    if {[$bterm getIoType] eq "INPUT"} {
      set driver south
    }
  }
  return [list $north $south $driver]
}

array set counts {south 0 north 0 through 0 turned 0}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *_r0_* [$inst getName]]} {
    continue
  }
  lassign [$inst getOrigin] origin_x origin_y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6" ||
            [$box xMin] <= $dbu || [$box xMax] >= $width - $dbu ||
            [$box yMin] <= $dbu || [$box yMax] >= $height - $dbu} {
          continue
        }
        # Stubs only: a pin's own wire beside it is narrower than two tracks
        if {[$box xMax] - [$box xMin] < 2 * $track} {
          continue
        }
        set x_low  [expr {$origin_x + [$box xMin]}]
        set x_high [expr {$origin_x + [$box xMax]}]
        set y_low  [expr {$origin_y + [$box yMin]}]
        set y_high [expr {$origin_y + [$box yMax]}]
        lassign [pin_sides $net $iterm $y_low] north south driver
        if {$north && $south} {
          incr counts(through)
          set north [expr {$driver eq "north"}]
        }
        # The kept track: west for a net from the south, east for one from
        # the north, unless that end of the stub has too little room
        set side [expr {$north ? "east" : "west"}]
        lassign [end_rooms $row_shapes [[$iterm getMTerm] getName] \
                   [$box xMin] [$box yMin] [$box xMax] [$box yMax]] west_room east_room
        if {$side eq "east" && $east_room < $end_room && $west_room > $east_room} {
          set side west
          incr counts(turned)
        } elseif {$side eq "west" && $west_room < $end_room && $east_room > $west_room} {
          set side east
          incr counts(turned)
        }
        set track_low [expr {$side eq "west" ? $x_low : $x_high - $track}]
        if {$north} {
          odb::dbObstruction_create $block $m7 $track_low [expr {$y_low - $gap - $length}] \
            [expr {$track_low + $track}] [expr {$y_low - $gap}]
          incr counts(north)
        } else {
          odb::dbObstruction_create $block $m7 $track_low [expr {$y_high + $gap}] \
            [expr {$track_low + $track}] [expr {$y_high + $gap + $length}]
          incr counts(south)
        }
      }
    }
  }
}
if {$counts(south) + $counts(north) + $counts(through) == 0} {
  error "pin_tracks.tcl: no centre stub found in the row-0 tiles"
}
puts "pin_tracks.tcl: row-0 centre stubs fed from the south $counts(south) (kept track blocked to the north),\
      from the north $counts(north) (blocked to the south), $counts(through) of them with pins on both sides;\
      $counts(turned) keep the other track for want of room at the end"
