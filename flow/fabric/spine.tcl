# ==========================================================================
# spine.tcl: port buffers, and the spine logic fenced below the array
# ==========================================================================

source $::env(FABRIC_PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The flow's own port buffering comes after this hook, so the buffers are
# made here and join the fence with the rest. The flow sets its list of
# cells not to use after this hook too.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

# The spine's registers drive the tiles' centre pins, and the placer pulls
# them over the tiles, where there are no rows; an unfenced trial left
# nearly 3,000 cells there. The region holds every movable cell in the
# spine. A region closes its rows to cells outside it, so placement goes by
# wire length alone (no new buffers), and placed.tcl lifts the fence.
set region [odb::dbRegion_create $block spine]
lassign $spine_area xl yl xh yh
odb::dbBox_create $region [expr {round($xl * $dbu)}] [expr {round($yl * $dbu)}] \
                          [expr {round($xh * $dbu)}] [expr {round($yh * $dbu)}]
$region setRegionType INCLUSIVE

set group [odb::dbGroup_create $region spine]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    $group addInst $inst
    incr count
  }
}
puts "spine.tcl: $count cells fenced into the spine"
