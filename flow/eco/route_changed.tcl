# ==========================================================================
# route_changed.tcl: the changed nets routed, every other wire held
# ==========================================================================

# The router also moves wires of nets that it was not asked to route, the
# clock's among them, and the tile's hold margin is a few ps. In this
# scratch design every other net is made special, with its wires as
# special wires, so that it stays as it is and only the changed nets are
# routed. Their wiring then goes back into the reconnected design.

set work $::env(ECO_WORK)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $work/reconnected.def
set block [ord::get_db_block]

set handle [open $work/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed $name 1
}
close $handle

# Held nets
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO: $held nets held, [dict size $changed] to route"

# Routing, with the released layout's layers and effort
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $work/route_drc.rpt
set faults [check_wiring]
puts "ECO: check_wiring finds $faults faults"

write_def $work/routed.def
