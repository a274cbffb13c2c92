# ==========================================================================
# route.tcl: laypnr's layer ranges for nets that a level names
# ==========================================================================

# A level's hook lists nets in ::route_layer_nets, a dict of layer range
# and net names. The routers and repairs keep each net to its range, and
# the nets of buffers that repairs add take the range over.
dict for {layers names} $::route_layer_nets {
  set_net_routing -layers $layers [get_nets $names]
}
