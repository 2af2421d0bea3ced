# ANTENNA DIODE NAMES
# Sourced by eco.tcl and eco_route.tcl. The flow's antenna repair names each new diode
# ANTENNA_<n>, counting on from the first free n from 1, and does not look again: with a hole in
# the names, the first taken name after it gives a null instance, and the repair stops with a
# segmentation fault in RepairAntennas::setDiodeLoc (second ECO of top-8-r6, after four nets had
# lost their diodes). eco_remove_diodes removes diodes and fills each hole with the highest name.
# Renaming between two detailed routes of one session broke the router's connectivity check, so
# eco_route.tcl renames only before its first detailed route and after its last.

proc eco_diode_index {inst} {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index]} {
        return $index
    }
    return ""
}

# Moves the highest-numbered names into the holes until ANTENNA_1 to ANTENNA_<count> are taken.
proc eco_close_diode_holes {block} {
    set taken [dict create]
    foreach inst [$block getInsts] {
        set index [eco_diode_index $inst]
        if {$index ne "" && $index >= 1} {
            dict set taken $index $inst
        }
    }
    set indices [lsort -integer -decreasing [dict keys $taken]]
    set count [llength $indices]
    set moved 0
    set next 1
    foreach top $indices {
        if {$top <= $count} {
            break
        }
        while {[dict exists $taken $next]} {
            incr next
        }
        [dict get $taken $top] rename ANTENNA_$next
        dict unset taken $top
        dict set taken $next 1
        incr moved
    }
    return $moved
}

proc eco_remove_diodes {block diodes} {
    foreach diode $diodes {
        odb::dbInst_destroy $diode
    }
    return [eco_close_diode_holes $block]
}

# A net's driving pin (NULL without one), its antenna diodes and its other pins
proc eco_net_parts {net} {
    set driver NULL
    set diodes {}
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            lappend diodes $inst
        } else {
            lappend loads $iterm
        }
    }
    return [list $driver $diodes $loads]
}
