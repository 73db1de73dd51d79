# the router's own net setting keeps the trunk nets on the clock layers in detailed routing as well,
# where set_routing_layers binds only the global route
if {[llength $::clock_trunk]} {
    set_net_routing -layers M6-M7 [get_nets $::clock_trunk]
}
