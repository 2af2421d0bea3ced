# ANTENNAS
# Repaired after global routing with a margin on the ratio, since every repair after detailed
# routing costs another detailed route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# SLEW AND CAPACITANCE
# The reroutes after timing repair and the diodes lengthen and load some nets past their
# driver's limits, so these are repaired again on the final global routes. The diodes leave
# their nets marked stale in the parasitics estimator, which stops repair_design (EST-0104),
# and only an estimate from placement clears that mark before the one from the routes.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
# A level that sets ::reroute_after_repair routes every net again after the repair, with the
# first route's congestion iterations, where the incremental route may leave overflow.
if {[info exists ::reroute_after_repair] && $::reroute_after_repair} {
    global_route -end_incremental -allow_congestion
    global_route -congestion_iterations 30 -verbose
    # The new routes no longer follow the ones that the first antenna repair judged: on run
    # top-s14a the flow's check after detailed routing found 773 nets over the ratio and added
    # 1,999 diodes, and every such round costs another detailed route. The antennas are repaired
    # again on the final global routes; on top-s15d the same check then found 297 nets and added
    # 638 diodes.
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
} else {
    global_route -end_incremental
}
global_connect
