# LONG NETS OVER THE SLEW LIMIT
# Sourced by eco.tcl when ECO_SLEW_SPLIT names a buffer. Each net that breaks the slew limit in
# sign-off's parasitics gets one or more such buffers along its routed wire, between its driver
# and the loads that miss the limit, which the last buffer then drives.
#
# The resizer sizes and buffers a net by its own estimate of the wire, not by the parasitics
# read: after the second ECO of top-8-r4, sign-off read 52 pins over the limit at ss on nets of
# 650 to 1,100 um behind buf_16 drivers, whose extracted resistance was 1.7 to 2.8 ohm/um
# against the estimate's 0.89, and repair_design left them. On top-8-r6 the nets over the limit
# ran 1,400 to 1,700 um of wire for 700 to 900 um between their pins, mostly on met1 and met2
# round the routers through the channels between them.
#
# A buffer placed halfway on the straight line between the pins (the first form, run
# top-8-r6-eco3) often fell on a router and was legalised beside it, and the wire behind it then
# went round the router once more: one such net reached 1.17 ns at its load, and its path lost
# 0.4 ns. The buffers now go on the net's own routed wire: at equal distances along the wire
# from the driver to the late loads, one for every 700 um of it (at most three), each moved
# along the wire to the nearest point outside the hardened blocks and macros.
#
# Where no load misses the limit (the driver's own pin does), the loads beyond the median
# distance from the driver move. The net's antenna diodes go: its wire is routed anew, and the
# antenna repair after routing adds what the new wire needs. Nets driven by a port or a kept
# cell are left; a macro's output keeps driving its net, whose far loads the buffers take.

#
# ECO_SLEW_SPLIT_LIMIT (ns), if set, is the slew above which a net is split, in place of the
# design's limit: a net just under the limit can pass it after the next route, which reroutes
# about a quarter of the untouched nets and adds antenna diodes (top-8-r13's third ECO split the
# nets over 0.75 ns and left 28 pins over it, on other nets of 1.0 to 2.0 mm of wire).

set split_spacing 700000
set split_most 3

proc slew_violators {} {
    set file $::env(RESULTS_DIR)/eco_slew_violators.txt
    if {[env_var_exists_and_non_empty ECO_SLEW_SPLIT_LIMIT]} {
        # The design's limit, from the layout's SDC, is set again after the report.
        set stream [open $::source_dir/6_final.sdc]
        set sdc [read $stream]
        close $stream
        if {![regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc -> design_limit]} {
            error "ECO: no design slew limit in $::source_dir/6_final.sdc"
        }
        set_max_transition $::env(ECO_SLEW_SPLIT_LIMIT) [current_design]
    }
    sta::redirect_file_begin $file
    report_check_types -max_slew -violators
    sta::redirect_file_end
    if {[info exists design_limit]} {
        set_max_transition $design_limit [current_design]
    }
    set pins {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            if {$pin ni $pins} {
                lappend pins $pin
            }
        } elseif {[string match *VIOLATED* $line]} {
            error "ECO: unread line in the slew report: $line"
        }
    }
    close $stream
    return $pins
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The routed wire as a graph: each point (x,y) with its neighbours and the distance to each.
# Vias join the layers at one point, so the layers are not told apart. A branch starts at the
# point that its junction names, a segment is cut at each point that lies on it (a branch that
# leaves it sideways), and points within 3 um of each other are joined (pieces of wire that meet
# only through a pin's shape).
proc wire_graph {wire} {
    set points [dict create]
    set segments {}
    set ids [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
            set junction [$decoder getJunctionValue]
            set previous [expr {[dict exists $ids $junction] ? [dict get $ids $junction] : ""}]
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            dict set points "$x,$y" 1
            if {$previous ne "" && $previous ne "$x,$y"} {
                lappend segments [list {*}[split $previous ,] $x $y]
            }
            set previous "$x,$y"
            dict set ids [$decoder getJunctionId] $previous
        } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            if {$previous ne ""} {
                dict set ids [$decoder getJunctionId] $previous
            }
        }
    }
    set graph [dict create]
    foreach point [dict keys $points] {
        dict set graph $point {}
    }
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        # The points on the segment, in order from its start
        set on [list [list 0 $x0 $y0] [list [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $x1 $y1]]
        foreach point [dict keys $points] {
            lassign [split $point ,] x y
            if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1))
                    || ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
                lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
            }
        }
        set on [lsort -integer -index 0 $on]
        foreach a [lrange $on 0 end-1] b [lrange $on 1 end] {
            set length [expr {[lindex $b 0] - [lindex $a 0]}]
            set pa "[lindex $a 1],[lindex $a 2]"
            set pb "[lindex $b 1],[lindex $b 2]"
            if {$pa ne $pb} {
                dict lappend graph $pa [list $pb $length]
                dict lappend graph $pb [list $pa $length]
            }
        }
    }
    # Pieces of wire that meet only through a pin's shape: points within 3 um of each other
    # are joined.
    set all [dict keys $points]
    foreach pa $all {
        lassign [split $pa ,] xa ya
        foreach pb $all {
            if {$pb <= $pa} {
                continue
            }
            lassign [split $pb ,] xb yb
            set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
            if {$length <= 3000} {
                dict lappend graph $pa [list $pb $length]
                dict lappend graph $pb [list $pa $length]
            }
        }
    }
    return $graph
}

proc nearest_point {graph x y} {
    set best {}
    set best_distance {}
    foreach point [dict keys $graph] {
        lassign [split $point ,] px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# The points of the shortest way along the wire from one point to another (Dijkstra)
proc wire_way {graph from to} {
    set distance [dict create $from 0]
    set before [dict create]
    set open [list $from]
    set done [dict create]
    while {[llength $open] > 0} {
        set best {}
        foreach point $open {
            if {$best eq "" || [dict get $distance $point] < [dict get $distance $best]} {
                set best $point
            }
        }
        set open [lsearch -all -inline -not -exact $open $best]
        dict set done $best 1
        if {$best eq $to} {
            break
        }
        foreach edge [dict get $graph $best] {
            lassign $edge next length
            if {[dict exists $done $next]} {
                continue
            }
            set through [expr {[dict get $distance $best] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                if {![dict exists $distance $next]} {
                    lappend open $next
                }
                dict set distance $next $through
                dict set before $next $best
            }
        }
    }
    if {![dict exists $done $to]} {
        return {}
    }
    set way [list $to]
    set point $to
    while {$point ne $from} {
        set point [dict get $before $point]
        set way [linsert $way 0 $point]
    }
    return $way
}

proc way_length {way} {
    set length 0
    foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
        lassign [split $a ,] ax ay
        lassign [split $b ,] bx by
        set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    }
    return $length
}

# The point at a distance along the way
proc way_point {way at} {
    set walked 0
    foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
        lassign [split $a ,] ax ay
        lassign [split $b ,] bx by
        set step [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$step > 0 && $walked + $step >= $at} {
            set part [expr {double($at - $walked) / $step}]
            return [list [expr {round($ax + ($bx - $ax) * $part)}] [expr {round($ay + ($by - $ay) * $part)}]]
        }
        set walked [expr {$walked + $step}]
    }
    lassign [split [lindex $way end] ,] x y
    return [list $x $y]
}

# The outlines of the hardened blocks and macros, 5 um larger
set split_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend split_keepouts [list [expr {[$box xMin] - 5000}] [expr {[$box yMin] - 5000}] \
            [expr {[$box xMax] + 5000}] [expr {[$box yMax] + 5000}]]
    }
}
proc in_keepout {x y} {
    foreach box $::split_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# The point on the way nearest to a distance along it that lies outside the keep-outs, looked
# for up to 400 um either side; failing that, the point at the distance itself
proc split_point {way at} {
    set length [way_length $way]
    for {set offset 0} {$offset <= 400000} {incr offset 10000} {
        foreach try [list [expr {$at - $offset}] [expr {$at + $offset}]] {
            if {$try <= 0 || $try >= $length} {
                continue
            }
            lassign [way_point $way $try] x y
            if {![in_keepout $x $y]} {
                return [list $x $y]
            }
        }
    }
    return [way_point $way $at]
}

set split_master [[ord::get_db] findMaster $::env(ECO_SLEW_SPLIT)]
if {$split_master eq "NULL"} {
    error "ECO: no cell $::env(ECO_SLEW_SPLIT)"
}
# A net driven by a hardened block's output: the block's pin carries its own wire inside the
# block (o_scan_out of spike_router: 0.15 pF in its slow view, 0.65 ns of slew with nothing
# outside), so a buffer halfway along the top's wire leaves the pin loaded by that wire and the
# buffer, and made it worse (top-8-r13's fourth ECO: 0.70 ns before, 0.90 ns after, on the
# routers' scan outputs). Such a net's first buffer goes on its wire just outside the block, the
# others at equal distances behind it. This rule holds where ECO_SLEW_SPLIT_BLOCK names the first
# buffer's cell; without it a block's net is split as any other (the second to fourth ECO).
set split_block_master $split_master
set split_block_rule [env_var_exists_and_non_empty ECO_SLEW_SPLIT_BLOCK]
if {$split_block_rule} {
    set split_block_master [[ord::get_db] findMaster $::env(ECO_SLEW_SPLIT_BLOCK)]
    if {$split_block_master eq "NULL"} {
        error "ECO: no cell $::env(ECO_SLEW_SPLIT_BLOCK)"
    }
}
set split_at_block 0
# Under the same rule, a block's net whose earlier split buffers lead to loads within 100 um of
# its pin loses those buffers and drives the loads directly: the channels between the routers
# are kept free of cells, so the buffers of a scan hop from one router to the next across its
# 40 um channel stood above or below the routers, about 200 um away (top-8-r13's fifth ECO, first
# form: 0.82 to 0.86 ns at the routers' pins, where the direct hop had read 0.65 to 0.70 ns).
set split_block_reach 100000
set unsplit_nets 0
set unsplit_buffers 0
set removed_nets [dict create]
# The split buffers behind a net and the loads that they lead to: {buffers diodes loads}
proc split_chain {net} {
    lassign [eco_net_parts $net] driver diodes loads
    set buffers {}
    set ends {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        set output NULL
        if {[string match eco_slew_split_* [$inst getName]]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} {
                    set output [$other getNet]
                }
            }
        }
        if {$output eq "NULL"} {
            lappend ends $iterm
            continue
        }
        lassign [split_chain $output] more_buffers more_diodes more_ends
        lappend buffers $inst {*}$more_buffers
        set diodes [concat $diodes $more_diodes]
        set ends [concat $ends $more_ends]
    }
    return [list $buffers $diodes $ends]
}
# The pins over the limit, by net; the ports' own nets are left
set late_pins [dict create]
set port_pins 0
foreach pin [slew_violators] {
    set sta_pin [get_pins -quiet $pin]
    if {[llength $sta_pin] != 1} {
        if {[llength [get_ports -quiet $pin]] == 1} {
            incr port_pins
            continue
        }
        error "ECO: no single pin $pin"
    }
    set net_name [get_full_name [get_nets -of_objects $sta_pin]]
    dict lappend late_pins $net_name $pin
}
set split 0
set split_index 0
set split_nets 0
set left 0
set unrouted 0
set doomed_diodes {}
dict for {net_name pins} $late_pins {
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    if {$net eq "NULL"} {
        set net [$block findNet $net_name]
    }
    if {$net eq "NULL" && [dict exists $removed_nets $net_name]} {
        continue
    }
    if {$net eq "NULL"} {
        error "ECO: no net $net_name in the database"
    }
    lassign [eco_net_parts $net] driver diodes loads
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch] || [$net getSigType] ni {SIGNAL}
            || [llength [$net getBTerms]] > 0 || [llength $loads] == 0} {
        incr left
        continue
    }
    if {$split_block_rule && [[[$driver getInst] getMaster] isBlock]} {
        lassign [split_chain $net] buffers chain_diodes ends
        lassign [iterm_center $driver] dx dy
        set near [expr {[llength $buffers] > 0 && [llength $ends] > 0}]
        foreach iterm $ends {
            lassign [iterm_center $iterm] x y
            if {abs($x - $dx) + abs($y - $dy) > $split_block_reach} {
                set near 0
            }
        }
        if {$near} {
            foreach iterm $ends {
                $iterm disconnect
                $iterm connect $net
            }
            # The net's own diodes stay; those of the nets that go are removed with them.
            foreach diode $chain_diodes {
                if {$diode ni $diodes} {
                    foreach iterm [$diode getITerms] {
                        $iterm disconnect
                    }
                    lappend doomed_diodes $diode
                }
            }
            foreach buffer $buffers {
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal]} {
                        dict set removed_nets [[$iterm getNet] getName] 1
                    }
                }
            }
            foreach buffer $buffers {
                set output NULL
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set output [$iterm getNet]
                    }
                }
                odb::dbInst_destroy $buffer
                if {$output ne "NULL"} {
                    odb::dbNet_destroy $output
                }
                incr unsplit_buffers
            }
            incr unsplit_nets
            continue
        }
    }
    set late {}
    foreach iterm $loads {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[string map {\\ {}} $name] in $pins} {
            lappend late $iterm
        }
    }
    lassign [iterm_center $driver] dx dy
    if {[llength $late] == 0} {
        set distances {}
        foreach iterm $loads {
            lassign [iterm_center $iterm] x y
            lappend distances [expr {abs($x - $dx) + abs($y - $dy)}]
        }
        set median [lindex [lsort -real $distances] [expr {[llength $distances] / 2}]]
        foreach iterm $loads distance $distances {
            if {$distance >= $median} {
                lappend late $iterm
            }
        }
    }
    set sx 0
    set sy 0
    foreach iterm $late {
        lassign [iterm_center $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $late]}]
    set cy [expr {$sy / [llength $late]}]
    # The way along the routed wire from the driver to the late loads' centre; without a wire,
    # the straight line
    set way {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set graph [wire_graph $wire]
        set way [wire_way $graph [nearest_point $graph $dx $dy] [nearest_point $graph $cx $cy]]
    }
    if {[llength $way] < 2} {
        incr unrouted
        set way [list "$dx,$dy" "$cx,$dy" "$cx,$cy"]
    }
    set length [way_length $way]
    set count [expr {max(1, min($split_most, $length / $split_spacing))}]
    set at_block [expr {$split_block_rule && [[[$driver getInst] getMaster] isBlock]}]
    set input_net $net
    for {set k 1} {$k <= $count} {incr k} {
        set master $split_master
        if {$at_block} {
            lassign [split_point $way [expr {$length * ($k - 1) / $count}]] x y
            if {$k == 1} {
                set master $split_block_master
                incr split_at_block
            }
        } else {
            lassign [split_point $way [expr {$length * $k / ($count + 1)}]] x y
        }
        # An earlier round's buffers keep their names: the number goes on to the first free one.
        while {[$block findInst "eco_slew_split_$split_index"] ne "NULL"
                || [$block findNet "eco_slew_split_${split_index}_net"] ne "NULL"} {
            incr split_index
        }
        set buffer [odb::dbInst_create $block $master "eco_slew_split_$split_index"]
        set buffer_net [odb::dbNet_create $block "eco_slew_split_${split_index}_net"]
        if {$buffer eq "NULL" || $buffer_net eq "NULL"} {
            error "ECO: eco_slew_split_$split_index could not be made"
        }
        incr split_index
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $input_net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $buffer_net
            }
        }
        set input_net $buffer_net
        incr split
    }
    foreach iterm $late {
        $iterm disconnect
        $iterm connect $input_net
    }
    set doomed_diodes [concat $doomed_diodes $diodes]
    incr split_nets
}
set renamed [eco_remove_diodes $block $doomed_diodes]
if {$split_block_rule} {
    eco_note "block nets joined again to their loads: $unsplit_nets, $unsplit_buffers split buffers removed"
}
eco_note "nets over the slew limit split: $split_nets, by $split buffers ([$split_master getName]; at a block's output [$split_block_master getName], $split_at_block) along their wires ($unrouted without a wire, on a straight way); left: $left nets and $port_pins ports; antenna diodes removed: [llength $doomed_diodes] ($renamed renamed)"
