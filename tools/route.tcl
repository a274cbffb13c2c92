# ==========================================================================
# route.tcl: laypnr's settings for the routing of a level with blocks
# ==========================================================================

# Repairs cure no net for what switching neighbours would do to it, which
# no limit asks for. After the fabric's global routing they buffered the
# nets into and over its tiles by the tens of thousands:
#   [INFO RSZ-9972] Found 9343 net(s) into or over blocks that need sharper edges.
#   [INFO RSZ-0038] Inserted 58235 buffers in 39131 nets.
set_signoff_parts -noise_cures 0

# A level's hook lists nets in ::route_layer_nets, a dict of layer range
# and net names. The routers and repairs keep each net to its range, and
# the nets of buffers that repairs add take the range over.
dict for {layers names} $::route_layer_nets {
  set_net_routing -layers $layers [get_nets $names]
}

# It may list nets in ::route_length_nets too, a dict of greatest length in
# um and net names. Such nets are routed first and give way last.
if {[info exists ::route_length_nets]} {
  dict for {length names} $::route_length_nets {
    set_net_routing -max_length $length [get_nets $names]
  }
}
