# FILL AFTER THE ECO ROUTE
# A session of its own after eco_route.tcl: fill cells in every free site of 6_1_fill.odb, the
# supply connections, and the placement check. eco_route.tcl removes the diodes that its antenna
# rounds took off their nets after its last detailed route, but its own fill step still saw
# their sites as taken (the placer's grid from the antenna repair's legalisation), and the gaps
# it left split the n-well: on top-8-r6 sign-off's LVS found vccd1 in two pieces, the smaller
# one eight diodes at the start of a row whose tap lay beyond a gap. A fresh session sees the
# free sites.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set added [expr {[llength [$block getInsts]] - $before}]
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
set report [open $::env(RESULTS_DIR)/eco_report.txt a]
puts $report "fill cells added after the route: $added"
close $report
puts "ECO: fill cells added after the route: $added"
