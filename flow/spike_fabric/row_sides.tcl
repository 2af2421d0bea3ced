# ROW SIDES
# No timing path may cross the router row more than once (the specification's row rule, checked
# by scripts/row_crossings.tcl). The placer's buffer trees and shared gates broke it: on
# top-side-12, the AXI write request's inverter and its buffers sat south of the row while the
# path had already visited the north and went on to the north tables and the register file.
#
# Each cell gets the sides of the cells and end points after it (register data and enable
# inputs, macro and port inputs, by their location; the row's ends count for neither side) and
# the sides of the cells and start points before it. A cell on one side whose paths both come from and go
# on to the other side is moved: across the row at the same x if that side is free of the
# conflict, else (its paths come from and go on to both sides) east of the row, where a cell
# counts for neither side. Cells are decided in
# topological order, so that each sees its drivers' final sides. The legaliser then places them.
#
# Sourced after global placement and again after the placement's setup repair, before detailed
# placement.
proc row_sides_fix {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x0 1e12; set x1 -1e12; set y0 1e12; set y1 -1e12
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "spike_router"} continue
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set x1 [expr {max($x1, [$box xMax])}]
        set y0 [expr {min($y0, [$box yMin])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$x1 < $x0} {
        error "row_sides: no router in the block"
    }
    set ::row_sides_box [list $x0 $y0 $x1 $y1]
    set ::row_sides_out [dict create]
    set ::row_sides_vis [dict create]
    set ::row_sides_moves {across 0 east 0}
    set ::row_sides_margin [expr {round(5.0 * $dbu)}]

    # Global placement leaves some cells over the row, where the routers and their hard-blocked
    # channels stand and where they count for neither side; the legaliser then puts them at the
    # nearer edge. On the first placement with this hook, the buffers of the AXI write request's
    # tree and the repair's wire buffers that were left there ended 95 paths with a second
    # crossing. Such cells go to the nearer edge first, at the same x, and are judged there.
    set snapped 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $x0 || $x > $x1 || $y <= $y0 || $y >= $y1} continue
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$y - $y0 < $y1 - $y} {
            $inst setLocation [$box xMin] [expr {$y0 - $::row_sides_margin - $height}]
        } else {
            $inst setLocation [$box xMin] [expr {$y1 + $::row_sides_margin}]
        }
        incr snapped
    }
    puts "row_sides: $snapped cells over the row put at its nearer edge"

    foreach inst [$block getInsts] {
        if {[row_sides_is_start $inst]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        row_sides_vis $inst
    }
    set bad 0
    foreach inst [$block getInsts] {
        if {[row_sides_is_start $inst]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set t [row_sides_bit [row_sides_inst_xy $inst]]
        set v [dict get $::row_sides_vis $inst]
        set o [row_sides_out $inst]
        if {$t != 0 && ($v & (3 - $t)) && ($o & (3 - $t))} {
            incr bad
        }
    }
    puts "row_sides: moved [dict get $::row_sides_moves across] across the row and\
[dict get $::row_sides_moves east] east of it; cells left between two crossings: $bad"
    if {$bad} {
        error "row_sides: $bad cells are still between two crossings"
    }
}

# 1 north of the row, 2 south of it, 0 neither
proc row_sides_bit {xy} {
    lassign $::row_sides_box x0 y0 x1 y1
    lassign $xy x y
    if {$x < $x0 || $x > $x1} { return 0 }
    if {$y >= $y1} { return 1 }
    if {$y <= $y0} { return 2 }
    return 0
}

proc row_sides_inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc row_sides_iterm_bit {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set found [$iterm getAvgXY]
        if {[lindex $found 0]} {
            return [row_sides_bit [lrange $found 1 2]]
        }
    }
    return [row_sides_bit [row_sides_inst_xy $inst]]
}

# Registers, latches, clock gates and macros start and end paths.
proc row_sides_is_start {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {__(sdf|df|edf|sedf|dlx|dlr|dll|sdlclkp|dlclkp)} [$master getName]]
}

proc row_sides_signal {net} {
    return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL"}]
}

proc row_sides_out {inst} {
    if {[dict exists $::row_sides_out $inst]} {
        return [dict get $::row_sides_out $inst]
    }
    dict set ::row_sides_out $inst 0
    set mask 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {![row_sides_signal $net]} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            if {[row_sides_is_start $other]} {
                if {[[$load getMTerm] getName] in {CLK CLK_N RESET_B SET_B GATE_N}} continue
                set mask [expr {$mask | [row_sides_iterm_bit $load]}]
            } else {
                set mask [expr {$mask | [row_sides_out $other] \
                    | [row_sides_bit [row_sides_inst_xy $other]]}]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set mask [expr {$mask | [row_sides_bit [list [$box xMin] [$box yMin]]]}]
        }
    }
    dict set ::row_sides_out $inst $mask
    return $mask
}

# Sides visited before the cell, decided after its drivers, then the cell's own side.
proc row_sides_vis {inst} {
    if {[dict exists $::row_sides_vis $inst]} {
        return [dict get $::row_sides_vis $inst]
    }
    dict set ::row_sides_vis $inst 0
    set mask 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {![row_sides_signal $net]} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set other [$driver getInst]
            if {[row_sides_is_start $other]} {
                set mask [expr {$mask | [row_sides_iterm_bit $driver]}]
            } else {
                row_sides_vis $other
                set mask [expr {$mask | [dict get $::row_sides_vis $other] \
                    | [row_sides_bit [row_sides_inst_xy $other]]}]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set mask [expr {$mask | [row_sides_bit [list [$box xMin] [$box yMin]]]}]
        }
    }
    dict set ::row_sides_vis $inst $mask
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        return $mask
    }
    set out [row_sides_out $inst]
    set side [row_sides_bit [row_sides_inst_xy $inst]]
    if {$side == 0 || !(($mask & (3 - $side)) && ($out & (3 - $side)))} {
        return $mask
    }
    lassign $::row_sides_box x0 y0 x1 y1
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set other [expr {3 - $side}]
    if {!(($mask & $side) && ($out & $side))} {
        # across the row, at the same x
        set y [expr {$other == 1 ? $y1 + $::row_sides_margin : $y0 - $::row_sides_margin - $height}]
        $inst setLocation [$box xMin] $y
        dict incr ::row_sides_moves across
    } else {
        # east of the row, at the row's mid height
        $inst setLocation [expr {$x1 + $::row_sides_margin}] [expr {($y0 + $y1) / 2}]
        dict incr ::row_sides_moves east
    }
    return $mask
}

row_sides_fix
