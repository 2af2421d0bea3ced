# ROW CROSSINGS OF THE TOP'S TIMING PATHS
# Counts, over every timing path of the placed or routed top, how often it crosses the router
# row: the path's pins are taken in order, each north or south of the row by its location (cells
# east or west of the row count for neither side), and each change between north and south is a
# crossing. The count is exact for the worst path of each kind, since it is a longest-path search
# over the netlist from every start point (register outputs, macro outputs, input ports) to every
# end point (register data and enable inputs, macro inputs, output ports). Slack comes from the
# database's own parasitics estimate at the loaded corner.
#
#   ROW_DB      the top's database (3_place.odb or later)
#   ROW_SDC     the mode's SDC
#   ROW_LIBS    the Liberty files of one corner, separated by spaces
#   ROW_REPORT  the report to write
#   PLATFORM_DIR the flow's sky130hd platform folder, for its wire RC (setRC.tcl)
#
#   openroad -exit -no_init scripts/row_crossings.tcl
#
# It stops with a non-zero status when a setting is missing, when no router or no crossing path
# is found, and when any path crosses the row more than once (seen on the layout of the injection
# before it was split by side).
foreach name {ROW_DB ROW_SDC ROW_LIBS ROW_REPORT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "row_crossings: $name is not set"
        exit 1
    }
}
foreach lib $::env(ROW_LIBS) {
    read_liberty $lib
}
read_db $::env(ROW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROW
set row_x0 1e12
set row_x1 -1e12
set row_y0 1e12
set row_y1 -1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "spike_router"} continue
    set box [$inst getBBox]
    set row_x0 [expr {min($row_x0, [$box xMin])}]
    set row_x1 [expr {max($row_x1, [$box xMax])}]
    set row_y0 [expr {min($row_y0, [$box yMin])}]
    set row_y1 [expr {max($row_y1, [$box yMax])}]
}
if {$row_x1 < $row_x0} {
    puts "row_crossings: no router in $::env(ROW_DB)"
    exit 1
}

# SIDES
# 1 north of the row, -1 south of it, 0 neither (east or west of it, or a pin on a router's
# west or east edge).
proc side_of {x y} {
    global row_x0 row_x1 row_y0 row_y1
    if {$x < $row_x0 || $x > $row_x1} {
        return 0
    }
    if {$y >= $row_y1} {
        return 1
    }
    if {$y <= $row_y0} {
        return -1
    }
    return 0
}

proc iterm_side {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set found [$iterm getAvgXY]
        if {[lindex $found 0]} {
            return [side_of [lindex $found 1] [lindex $found 2]]
        }
    }
    set box [$inst getBBox]
    return [side_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_side {bterm} {
    set box [$bterm getBBox]
    return [side_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {master} {
    return [regexp {__(sdf|df|edf|sedf|dlx|dlr|dll|sdlclkp|dlclkp)} [$master getName]]
}

# LONGEST PATHS
# A state maps the side of the last pin that had one (1, -1, or 0 for none yet) to the most
# crossings of any path that reaches the pin so. States are memoized per output pin.
# Each count carries the net it came from and that net's side, for tracing.
proc step {state side {through ""}} {
    set next {}
    dict for {last value} $state {
        lassign $value count
        set to $last
        if {$side != 0} {
            set count [expr {$last == -$side ? $count + 1 : $count}]
            set to $side
        }
        if {![dict exists $next $to] || [lindex [dict get $next $to] 0] < $count} {
            dict set next $to [list $count $through $last]
        }
    }
    return $next
}

proc merge {a b} {
    dict for {last value} $b {
        if {![dict exists $a $last] || [lindex [dict get $a $last] 0] < [lindex $value 0]} {
            dict set a $last $value
        }
    }
    return $a
}

# The state at the driver of a net, as it leaves the driver's pin.
proc net_state {net} {
    global memo
    if {[dict exists $memo $net]} {
        return [dict get $memo $net]
    }
    dict set memo $net {}
    set state {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set state [merge $state [step {0 {0}} [bterm_side $bterm]]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set side [iterm_side $iterm]
        if {[$master isBlock] || [is_register $master] || [$master getType] ne "CORE"} {
            set state [merge $state [step {0 {0}} $side]]
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set source [$input getNet]
            if {$source eq "NULL"} continue
            set state [merge $state [step [net_state $source] $side $source]]
        }
    }
    dict set memo $net $state
    return $state
}

proc most {state} {
    set best -1
    dict for {last value} $state {
        set best [expr {max($best, [lindex $value 0])}]
    }
    return $best
}

# The nets of the path that gives the most crossings, from the end point back to its start, each
# with the side of the cell that drives it
proc trace {net side} {
    global memo
    set state [step [net_state $net] $side]
    set last ""
    dict for {key value} $state {
        if {$last eq "" || [lindex $value 0] > [lindex [dict get $state $last] 0]} {
            set last $key
        }
    }
    set nets {}
    lassign [dict get $state $last] count through last
    while {$net ne "" && [llength $nets] < 200} {
        set driver [$net getFirstOutput]
        set where [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName] [iterm_side $driver]"}]
        lappend nets "[$net getName] ($where)"
        set value [dict get [dict get $memo $net] $last]
        lassign $value count net last
    }
    return $nets
}

set memo {}
set endpoints {}
set traces {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_register $master]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk clk0 clk1 GCLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set count [most [step [net_state $net] [iterm_side $iterm]]]
        if {$count >= 1} {
            lappend endpoints [list "[$inst getName]/[$mterm getName]" $count pin]
        }
        if {$count > 1} {
            lappend traces [list "[$inst getName]/[$mterm getName]" [trace $net [iterm_side $iterm]]]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set count [most [step [net_state $net] [bterm_side $bterm]]]
    if {$count >= 1} {
        lappend endpoints [list [$bterm getName] $count port]
    }
}

# SLACK
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(ROW_SDC)
estimate_parasitics -placement
set once {}
set more {}
foreach endpoint $endpoints {
    lassign $endpoint name count kind
    # Database names carry their brackets escaped already, as the timing commands want them.
    set object [expr {$kind eq "port" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {[llength $object] != 1} {
        puts "row_crossings: no timing object for $name"
        exit 1
    }
    set slack [get_property $object slack_max]
    if {$count == 1} {
        lappend once [list $name $slack]
    } else {
        lappend more [list $name $count $slack]
    }
}

# REPORT
set stream [open $::env(ROW_REPORT) w]
puts $stream "database $::env(ROW_DB)"
puts $stream "corner libraries $::env(ROW_LIBS)"
puts $stream "endpoints reached by a path that crosses the row once: [llength $once]"
puts $stream "endpoints reached by a path that crosses it more than once: [llength $more]"
set finite [lsort -real -index 1 [lmap entry $once {if {[string is double -strict [lindex $entry 1]]} {set entry} else continue}]]
if {[llength $finite]} {
    puts $stream [format "worst setup slack at an endpoint crossed once: %.3f ns (%s)" [lindex $finite 0 1] [lindex $finite 0 0]]
}
puts $stream "worst endpoints crossed once:"
foreach entry [lrange $finite 0 19] {
    puts $stream [format "  %8.3f  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts $stream "endpoints crossed more than once:"
foreach entry [lsort -integer -decreasing -index 1 $more] {
    puts $stream [format "  %2d  %8s  %s" {*}[lrange $entry 1 1] [lindex $entry 2] [lindex $entry 0]]
}
puts $stream "paths of the first ten, from the end point back (net, driving cell, its side: 1 north, -1 south, 0 neither):"
foreach entry [lrange $traces 0 9] {
    puts $stream "  [lindex $entry 0]"
    foreach net [lindex $entry 1] {
        puts $stream "    $net"
    }
}
close $stream
puts "row_crossings: [llength $once] endpoints crossed once, [llength $more] crossed more than once"
if {[llength $once] == 0} {
    puts "row_crossings: no path crosses the row, which the floorplan cannot give"
    exit 1
}
if {[llength $more] > 0} {
    exit 1
}
