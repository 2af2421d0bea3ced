source [file join [file dirname [info script]] .. common tie_padding.tcl]

# LAYER ADJUSTMENTS
# Far lower than in the router. The top's logic sits in bands between macros, and its buses
# cross the router row in the routers' met4 corridors and the channels, where every track
# counts. On one placement, global routing overflowed by 24,007 at the router's adjustments and
# by 5,905 at 0.3, 0.3, 0.15, 0.1 and 0.1. At 0.2, 0.2, 0.1, 0.05 and 0.05 the final placement
# still swung between 385 and 1,097 from the fifteenth iteration on, in the corridors of
# u_router1 and along the north port-0 strips.
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0
set_global_routing_layer_adjustment met5 0

# INCREMENTAL ROUTES
# Global routing ends with overflow on the north tables' port-0 edge (see the configuration).
# The flow's incremental routes after each repair pass no -allow_congestion, and each call of
# global_route sets that option again, so they stopped on the same overflow (GRT-0232). Here
# every call allows it.
if {[info commands ::grt_global_route] eq ""} {
    rename ::global_route ::grt_global_route
    proc ::global_route {args} {
        ::grt_global_route -allow_congestion {*}$args
    }
}
