# ==========================================================================
# reconnect.tcl: multiplexer inputs of the released tile rewired
# ==========================================================================

set work $::env(ECO_WORK)
read_db $::env(RELEASED_RESULTS)/6_final.odb
set block [ord::get_db_block]

# Each row of the netlist patch moves one input pin from its old net to
# its new one.
set changed [dict create]
set moved 0
set handle [open $work/changes.tsv]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line "\t"] instance pin old_name new_name
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "ECO: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$block findNet $old_name]
  set new_net [$block findNet $new_name]
  if {$iterm eq "NULL" || $old_net eq "NULL" || $new_net eq "NULL"} {
    error "ECO: $instance/$pin, $old_name or $new_name is missing"
  }
  if {[[$iterm getNet] getName] ne $old_name} {
    error "ECO: $instance/$pin is on [[$iterm getNet] getName], not $old_name"
  }
  $iterm disconnect
  $iterm connect $new_net
  dict set changed $old_name 1
  dict set changed $new_name 1
  incr moved
}
close $handle

# The changed nets lose their wires and are routed again alone.
set handle [open $work/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $handle $name
}
close $handle
puts "ECO: $moved pins moved, [dict size $changed] nets unrouted"

write_def $work/reconnected.def
