source [file join [file dirname [info script]] .. common tie_padding.tcl]
source [file join [file dirname [info script]] .. common port_cells.tcl]

# CLOCK NETS' RULES
# The tree builder gives the root net of each tree and the trunk's group nets a non-default
# rule. With those rules the antenna repair's reroute in the global route stage stopped in the
# tool's maze router on top-s18, twice in the same way (GRT-0183, heap underflow, on
# clknet_0_clock_group2_net), as an ECO's incremental route had stopped on top-8-r9 right after
# the router dropped such a rule for congestion. The rules come off here, before any route, and
# the clock nets route at the default width and spacing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "pre_global_route: non-default rules taken off $ndr_nets nets"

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

# THE CORNER EAST OF U_TABLE6'S BOTTOM EDGE
# The register file's grid meets u_table6's bottom-east corner there, and routes between the
# grid, the band below the table and the strip east of it all pass the corner. On top-s15d's
# global route, 104 nets had met1 or met2 guides in the 20 um tile south-west of the corner and
# 132 in the tile east of it, the most of any tile of the die, though cells cover only 29% of the
# sites there; the detailed route held its last violations there (met1 and met2 shorts and
# spacing, some to the table's own outline) for 13 iterations before it converged, and for over
# 25 after its antenna round. Half the met1 and met2 capacity of the tiles within 25 um south and
# east of the corner sends the routes that only pass it round it. The two regions keep 7 um (one
# 6.9 um tile) off the table: a region over the table's tiles, whose capacity is 0, wraps the
# capacity round to 65,527 tracks (GRT-0113, seen when one region reached 10 um into the table).
set corner_table [[ord::get_db_block] findInst u_table6.u_sram]
if {$corner_table eq "NULL"} {
    error "pre_global_route: no instance u_table6.u_sram"
}
set corner_box [$corner_table getBBox]
set corner_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set corner_x [expr {[$corner_box xMax] / double($corner_dbu)}]
set corner_y [expr {[$corner_box yMin] / double($corner_dbu)}]
set corner_regions [list \
    [list [expr {$corner_x - 10.0}] [expr {$corner_y - 25.0}] [expr {$corner_x + 25.0}] [expr {$corner_y - 7.0}]] \
    [list [expr {$corner_x + 7.0}] [expr {$corner_y - 25.0}] [expr {$corner_x + 25.0}] [expr {$corner_y + 10.0}]]]
foreach region $corner_regions {
    foreach layer {met1 met2} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 0.5
    }
}
puts "pre_global_route: met1 and met2 at half capacity in $corner_regions"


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
