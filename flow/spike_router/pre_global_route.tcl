source [file join [file dirname [info script]] .. common pre_global_route.tcl]

# MET4 CORRIDORS
# The top's nets between its north and south bands cross the router row on met4, and the router
# otherwise leaves its wires all over that layer. Six corridors, each over two gaps between the
# supply straps and the strap between them, are kept clear of the router's own routing, and the
# abstract leaves them open. The global router counts a partly covered tile as blocked, so only
# corridors several tiles wide add tracks at the top.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met4 [[ord::get_db_tech] findLayer met4]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met4} continue
            if {[$box getDY] < [$box getDX]} continue
            lappend straps [list [$box xMin] [$box xMax]]
        }
    }
}
set straps [lsort -unique -integer -index 0 $straps]
set clearance [expr {round(3.0 * $dbu)}]
set die [$block getDieArea]
set corridors 0
for {set strap 1} {$strap + 2 < [llength $straps]} {incr strap 5} {
    set west [expr {[lindex $straps $strap 1] + $clearance}]
    set east [expr {[lindex $straps [expr {$strap + 2}] 0] - $clearance}]
    odb::dbObstruction_create $block $met4 $west [$die yMin] $east [$die yMax]
    puts [format "met4 corridor %.2f to %.2f um" [expr {double($west) / $dbu}] [expr {double($east) / $dbu}]]
    incr corridors
}
if {$corridors != 6} {
    error "expected six met4 corridors, made $corridors"
}
