# HELD REGISTERS FREED
# fences.tcl held them through global placement.
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
puts "held registers freed: $freed"

source [file join [file dirname [info script]] registers.tcl]

# No path may cross the router row twice (row_sides.tcl).
source [file join [file dirname [info script]] row_sides.tcl]
