source [file join [file dirname [info script]] .. common tie_padding.tcl]
source [file join [file dirname [info script]] .. common port_cells.tcl]

# LAYER ADJUSTMENTS
# Far lower than in the router. The top's logic sits in bands between macros, and its buses
# cross the router row in the routers' met4 corridors and the channels, where every track
# counts. On one placement, global routing overflowed by 24,007 at the router's adjustments and
# by 5,905 at 0.3, 0.3, 0.15, 0.1 and 0.1. At 0.2, 0.2, 0.1, 0.05 and 0.05 the final placement
# still swung between 385 and 1,097 from the fifteenth iteration on, and at 0.15, 0.15, 0.05, 0
# and 0 it settled at 189 until the north tables aligned their port-0 edge. With the injection
# split by side, the inject merges' and lookup sides' register grids leave the north band about
# 14 horizontal tracks a tile over columns 2 and 3: on the tree of top-side-10, 30 iterations
# at 0.15, 0.15 and 0.05 on met1 to met3 swung between 466 and 2,355, at 0.10, 0.10 and 0 came
# to 111 at the 25th, and at 0.05, 0.05 and 0 to 69 at the 25th and 53 in a second round after
# the router dropped a clock net's rule (runs/spike_fabric_routing.rst).
set_global_routing_layer_adjustment met1 0.05
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0
set_global_routing_layer_adjustment met4 0
set_global_routing_layer_adjustment met5 0


# AXI PORT DELAYS
# The hold cells that the port plan (port_hold.tcl on the tree's layout, one corner and mode a
# session) asks for at the AXI ports, legalised before the routes.
if {[env_var_exists_and_non_empty PORT_PLAN]} {
    insert_port_cells $::env(PORT_PLAN) $::env(PORT_CELL) port_hold
    detailed_placement
    global_connect
}

# ROUTE AGAIN AFTER THE ANTENNA AND SLEW REPAIR
# The incremental route after that repair (post_global_route.tcl) left two tiles over by one
# track on a placement whose first route had converged (run top-s14a: x 1,456 um, y 1,111 um and
# x 2,346 um, y 1,139 um), and the flow stopped. Every net is routed again there instead, with
# the first route's 30 congestion iterations. The diodes stay, and the antennas are repaired
# again on the new routes (post_global_route.tcl).
set ::reroute_after_repair 1
