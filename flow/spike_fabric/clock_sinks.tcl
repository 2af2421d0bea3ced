source [file join [file dirname [info script]] clock_buffers.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ARRIVALS
# Rising-edge arrivals at the slow corner, in ns, after the parasitics are estimated again and
# the timer has propagated the clocks.
proc update_clocks {} {
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
}

# Nominal arrival: the middle of the early and the late rising arrival with the SDC's derates,
# as the clock report and the router's sign-off measure them. Balancing by late arrivals alone
# put the routers' registers 0.30 ns behind the top's. With late set, the late arrival alone:
# clk_axi's early arrival is traced from the clock port and its late one through the gate's
# enable register, 6.2 ns apart at ss, so the AXI registers are balanced by late arrivals
# against the top's.
proc clock_arrival {pin_name {late 0}} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set times {}
    foreach min_max [expr {$late ? {max max} : {min max}}] {
        set paths [$vertex path_iterator rise $min_max]
        set arrival ""
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} continue
            set time [expr {[$path arrival] * 1e9}]
            if {$arrival eq "" || ($min_max eq "max" ? $time > $arrival : $time < $arrival)} {
                set arrival $time
            }
        }
        $paths finish
        if {$arrival eq ""} {
            error "no clock arrival at $pin_name"
        }
        lappend times $arrival
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# The register clock pins that a clock net reaches through the tree's buffers
proc tree_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|buf|clkdlybuf4s\d+)_\d+$} $master]} {
            set sinks [concat $sinks [tree_sinks [[$inst findITerm X] getNet]]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *sdlclkp* $master]} {
            lappend sinks "[$inst getName]/CLK"
        }
    }
    return $sinks
}

proc mean_arrival {pins {late 0}} {
    if {[llength $pins] == 0} {
        error "no registers to average"
    }
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin $late]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc centre_of {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A stage between a buffer and the net that feeds it, beside the buffer
proc add_stage {buffer name master} {
    set input [$buffer findITerm A]
    set source [$input getNet]
    $input disconnect
    set net [clock_buffer_at $name $source {*}[centre_of [$buffer getBBox]] $master]
    $input connect $net
}

# Adds stages ahead of a buffer until the arrival that measure returns reaches the target less
# 0.1 ns, since a stage adds at least about 0.13 ns at ss (0.05 left the routers' pins 0.13 ns
# late). A clkdlybuf4s50_1 adds about 1 ns at ss and serves while more than that is missing, a
# clkbuf_16 about 0.2 ns. The last stage then takes the size that lands nearest the target:
# left at the first size that reached it, a router pin stood 0.14 ns late.
proc delay_until {buffer target measure} {
    update_clocks
    set arrival [{*}$measure]
    set stages 0
    set last ""
    while {$arrival < $target - 0.1 && $stages < 20} {
        incr stages
        set master sky130_fd_sc_hd__clkbuf_16
        if {$target - $arrival > 1.2} {
            set master sky130_fd_sc_hd__clkdlybuf4s50_1
        }
        add_stage $buffer [$buffer getName]_delay$stages $master
        set last [[ord::get_db_block] findInst [$buffer getName]_delay$stages]
        update_clocks
        set arrival [{*}$measure]
    }
    if {$last ne ""} {
        set best ""
        foreach size {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s15_1 clkdlybuf4s25_1 clkdlybuf4s50_1} {
            $last swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
            update_clocks
            set miss [expr {[{*}$measure] - $target}]
            if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
                set best [list $size $miss]
            }
        }
        $last swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $best 0]]
        update_clocks
        set arrival [{*}$measure]
    }
    puts "clock sinks: [$buffer getName] with $stages stages, [format %.3f $arrival] ns for a target of [format %.3f $target] ns"
    return $arrival
}

# GROUP ROOTS
# In the runs before the groups were split, some group roots stood in the south band after the
# clock tree step, under their own trees' roots in the north band, so their nets crossed a router
# off its corridors. Each root goes back to where clock_tree.tcl put it.
set dbu [$block getDbUnitsPerMicron]
foreach place $::clock_group_places {
    lassign $place name x y
    set inst [$block findInst $name]
    lassign [$inst getLocation] old_x old_y
    if {abs($old_x - $x * $dbu) + abs($old_y - $y * $dbu) > 10 * $dbu} {
        puts "clock sinks: $name moved back from [expr {$old_x / $dbu}] [expr {$old_y / $dbu}] to $x $y"
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
}

# REGISTERS ON THE TREES' INNER NETS
# The tree builder hangs some registers on the nets between its own levels, beside the leaf
# buffers that those nets drive, where they arrive a leaf buffer early and see that net's whole
# wire. On the tree of this flow's first build with the table feeds below (tree stage, placement
# parasitics), 29 registers hung on 24 such nets; 22 register clock pins had over 150 ps of slew
# at tt, up to 298 ps, all on such nets of 200 to 700 um, and the port register farthest from
# the mean, 0.474 ns early at ss, was one of them. Each such register moves to the nearest leaf
# of its own tree (a net that drives registers alone, beside the builder's dummy loads) that has
# fewer than leaf_room registers. The AXI gate's tree is left as the builder made it.
set leaf_room 16
proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__(clkbuf|buf|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                set nets [concat $nets [tree_nets $output]]
            }
        }
    }
    return $nets
}
set inner_moves 0
set inner_farthest 0.0
foreach root_net $::clock_groups {
    set leaves {}
    set inner {}
    foreach net [tree_nets $root_net] {
        set registers {}
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__(clkbuf|buf|clkdlybuf4s\d+|clkinv)_\d+$} $master]} {
                # The tree builder's dummy loads (clkload*) drive nothing.
                set output [$inst findITerm [expr {[string match *clkinv* $master] ? "Y" : "X"}]]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    incr buffers
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *sdlclkp* $master]} {
                lappend registers $iterm
            }
        }
        if {[llength $registers] == 0} continue
        if {$buffers == 0} {
            lappend leaves [list $net {*}[centre_of [[[$net getFirstOutput] getInst] getBBox]] [llength $registers]]
        } else {
            set inner [concat $inner $registers]
        }
    }
    # A tree with more than a few such registers is not the builder's usual output: stop there.
    if {[llength $inner] > 50} {
        error "[llength $inner] registers on inner nets of [$root_net getName]'s tree"
    }
    foreach iterm $inner {
        lassign [centre_of [[$iterm getInst] getBBox]] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y count
            if {$count >= $leaf_room} continue
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $net $distance]
            }
        }
        if {$best eq ""} {
            error "no leaf with room for [[$iterm getInst] getName] under [$root_net getName]"
        }
        lassign $best net distance
        set index [lsearch -exact -index 0 $leaves $net]
        lset leaves $index 3 [expr {[lindex $leaves $index 3] + 1}]
        $iterm disconnect
        $iterm connect $net
        incr inner_moves
        set inner_farthest [expr {max($inner_farthest, $distance)}]
        puts "clock sinks: [[$iterm getInst] getName] to [$net getName], [format %.0f $distance] um"
    }
}
puts "clock sinks: $inner_moves registers moved from inner tree nets to leaves, the farthest [format %.0f $inner_farthest] um from its leaf"

update_clocks

# ROUTER PINS
# A router's registers lie its internal insertion behind its clock pin. Its sign-off gives their
# mean arrival at ss, 0.08 ns more than its Liberty's latest clock tree path. Each pin hangs on
# its column node by a buffer beside the pin.
if {![info exists ::env(ROUTER_SIGNOFF)] || ![file exists $::env(ROUTER_SIGNOFF)]} {
    error "the router's sign-off report (ROUTER_SIGNOFF) is missing"
}
set stream [open $::env(ROUTER_SIGNOFF)]
set text [read $stream]
close $stream
if {![regexp {"clock_arrival_clk_func_ss_100C_1v60_ns":\s*([0-9.eE+-]+)} $text -> router_insertion]} {
    error "no ss register arrival in $::env(ROUTER_SIGNOFF)"
}
puts "clock sinks: router registers [format %.3f $router_insertion] ns behind the pin at ss, from its sign-off"
for {set column 0} {$column < 4} {incr column} {
    set iterm [[$block findInst u_router$column] findITerm i_clk]
    set net [clock_buffer_at u_router${column}_clock [lindex $::clock_columns $column] {*}[centre_of [$iterm getBBox]]]
    $iterm connect $net
}
update_clocks
set router_floor 0.0
for {set column 0} {$column < 4} {incr column} {
    set router_floor [expr {max($router_floor, [clock_arrival u_router$column/i_clk] + $router_insertion)}]
}

# GROUPS
# The latest group sets the registers' arrival, unless the routers' registers come later even
# with their pins on their column nodes directly: then every group is delayed to meet them.
# Aimed at the groups alone, the routers' registers came 0.42 ns after the top's.
set group_roots {}
set group_sinks {}
foreach net $::clock_groups {
    set root [[$net getFirstOutput] getInst]
    lappend group_roots $root
    lappend group_sinks [tree_sinks $net]
}
set means [lmap sinks $group_sinks {mean_arrival $sinks}]
puts "clock sinks: group means [lmap mean $means {format %.3f $mean}] ns before balancing, routers' registers [format %.3f $router_floor] ns at the earliest"
set latest [tcl::mathfunc::max {*}$means $router_floor]
foreach root $group_roots sinks $group_sinks mean $means {
    if {$mean < $latest - 0.05} {
        delay_until $root $latest [list mean_arrival $sinks]
    }
}
set all_sinks [concat {*}$group_sinks]
set register_mean [mean_arrival $all_sinks]
puts "clock sinks: [llength $all_sinks] registers, mean arrival [format %.3f $register_mean] ns at ss"

# PORT REGISTERS
# Sign-off holds the registers on port paths to 0.5 ns of the registers' mean arrival at every
# corner. The tree builder balances each group's tree only coarsely: sign-off of top-s16a-eco2
# read a register of u_lookup5's fire buffer 0.654 ns after the mean at ss. A port register
# more than port_skew_aim from the mean here moves to the leaf within leaf_reach of it whose
# registers arrive nearest the mean, if that leaf is nearer by 0.1 ns and has room. The aim
# leaves room for the routed wires and their extraction, which this estimate does not see.
set port_skew_aim 0.25
set leaf_reach 80.0
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set port_inputs {}
set port_outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $clock_sources || [get_property $port slack_max] eq "INF"} continue
    if {[get_property $port direction] eq "input"} {
        lappend port_inputs $port
    } else {
        lappend port_outputs $port
    }
}
# The database escapes the brackets in the flat names (u_lookup1.g_core\[0\]...), and the timer's
# full names do not.
set sink_names [dict create]
foreach pin $all_sinks {
    set name [file dirname $pin]
    dict set sink_names [string map {\\ {}} $name] $name
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
        [get_fanin -to $port_outputs -startpoints_only -flat]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $sink_names $name]} {
        dict set port_registers [dict get $sink_names $name] 1
    }
}
if {[dict size $port_registers] < 100} {
    error "only [dict size $port_registers] port registers found among the tree's registers"
}
# Leaves: {net name} -> {x y arrival count}, the arrival the mean of the net's registers
set arrival_of [dict create]
set leaf_pins [dict create]
foreach pin $all_sinks {
    dict set arrival_of $pin [clock_arrival $pin]
    set net [[[$block findInst [file dirname $pin]] findITerm CLK] getNet]
    dict lappend leaf_pins [$net getName] $pin
}
set leaves [dict create]
dict for {net_name pins} $leaf_pins {
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver eq "NULL"} continue
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [dict get $arrival_of $pin]}]
    }
    dict set leaves $net_name [list {*}[centre_of [[$driver getInst] getBBox]] \
        [expr {$total / [llength $pins]}] [llength $pins]]
}
set moved 0
set left {}
foreach name [dict keys $port_registers] {
    set pin $name/CLK
    set off [expr {[dict get $arrival_of $pin] - $register_mean}]
    if {abs($off) <= $port_skew_aim} continue
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set own [[$clock_pin getNet] getName]
    lassign [centre_of [$inst getBBox]] x y
    set best ""
    dict for {net_name leaf} $leaves {
        lassign $leaf leaf_x leaf_y leaf_arrival count
        if {$net_name eq $own || $count >= $leaf_room} continue
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $leaf_reach} continue
        set new_off [expr {$leaf_arrival - $register_mean}]
        if {abs($new_off) < abs($off) - 0.1 && ($best eq "" || abs($new_off) < abs([lindex $best 1]))} {
            set best [list $net_name $new_off]
        }
    }
    if {$best eq ""} {
        lappend left "$name [format %+.3f $off]"
        continue
    }
    lassign $best net_name new_off
    $clock_pin disconnect
    $clock_pin connect [$block findNet $net_name]
    dict set leaves $net_name [lreplace [dict get $leaves $net_name] 3 3 \
        [expr {[lindex [dict get $leaves $net_name] 3] + 1}]]
    incr moved
    puts "clock sinks: port register $name from $own ([format %+.3f $off] ns) to $net_name ([format %+.3f $new_off] ns)"
}
puts "clock sinks: [dict size $port_registers] port registers, $moved moved to another leaf, [llength $left] left over [format %.2f $port_skew_aim] ns: $left"
update_clocks
set register_mean [mean_arrival $all_sinks]
set worst 0.0
foreach name [dict keys $port_registers] {
    set worst [expr {max($worst, abs([clock_arrival $name/CLK] - $register_mean))}]
}
puts "clock sinks: registers' mean [format %.3f $register_mean] ns at ss, port registers at most [format %.3f $worst] ns from it"

# ROUTERS
# Each pin is delayed to the router's insertion before the registers' mean.
for {set column 0} {$column < 4} {incr column} {
    delay_until [$block findInst u_router${column}_clock] [expr {$register_mean - $router_insertion}] \
        [list clock_arrival u_router$column/i_clk]
}

# AXI CLOCK GATE
# The gate hangs on the PHY corner's node, delayed until the AXI registers behind it meet the
# registers' mean. Its drive 1 took 1.3 ns at ss into its tree and o_aclk, more than the node
# leaves, so it is upsized first.
foreach held $::held_clock_pins {
    lassign $held inst_name pin
    if {$pin ne "CLK"} continue
    set gate [$block findInst $inst_name]
    $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    set name [string map {. _} $inst_name]_clock
    set net [clock_buffer_at $name $::clock_corner {*}[centre_of [[$gate findITerm CLK] getBBox]]]
    [$gate findITerm CLK] connect $net
    delay_until [$block findInst $name] [mean_arrival $all_sinks 1] \
        [list mean_arrival [tree_sinks [[$gate findITerm GCLK] getNet]] 1]
}

# The flops that the nets reach through at most depth cells of logic
proc flops_reached {nets depth} {
    set flops {}
    set seen [dict create]
    for {set level 0} {$level <= $depth} {incr level} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst findITerm CLK] ne "NULL"} {
                    lappend flops $inst
                } elseif {![[$inst getMaster] isBlock]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $flops]
}

# TABLE CLOCK PINS
# Each SRAM clock pin hangs on a delay cell behind the latest leaf of the registers that capture
# that port's read data. The SRAM changes its read data shortly after the next rising edge, so
# the specification wants those registers clocked at least 0.2 ns before the pin at every corner.
# clkdlybuf4s50_1 gives about 0.35 ns at ff and 1 ns at ss, which the table read path, a half
# cycle with 3.7 ns to spare, absorbs.
# The delay cell stands at the SRAM's pin, up to some hundred microns from the leaf. Its input
# wire on the leaf's own net slowed that leaf's edges: sign-off of top-s16a-eco2 read 361 ps of
# clock slew at tt (limit 150) on 48 pins, the worst a read register of u_table0's port 0. The
# delay cell is therefore fed by a buffer of its own, of the leaf's size, beside the leaf and on
# the leaf's input net, and the leaf drives its registers alone.
foreach held $::held_clock_pins {
    lassign $held inst_name pin
    if {$pin ni {clk0 clk1}} continue
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set port [string index $pin end]
    set outputs {}
    foreach output [$inst getITerms] {
        if {[string match dout${port}* [[$output getMTerm] getName]] && [$output getNet] ne "NULL"} {
            lappend outputs [$output getNet]
        }
    }
    set latest ""
    foreach flop [flops_reached $outputs 3] {
        set arrival [clock_arrival [$flop getName]/CLK]
        if {$latest eq "" || $arrival > [lindex $latest 1]} {
            set latest [list [[$flop findITerm CLK] getNet] $arrival]
        }
    }
    if {$latest eq ""} {
        error "no read registers found for $inst_name/$pin"
    }
    set name [string map {. _} $inst_name]_${pin}_delay
    set leaf [[[lindex $latest 0] getFirstOutput] getInst]
    set leaf_input [$leaf findITerm A]
    if {$leaf_input eq "NULL" || [$leaf_input getNet] eq "NULL"
            || ![regexp {__clkbuf_\d+$} [[$leaf getMaster] getName]]} {
        error "the leaf [$leaf getName] of $inst_name/$pin's read registers is no clock buffer"
    }
    set feed [clock_buffer_at ${name}_feed [$leaf_input getNet] {*}[centre_of [$leaf getBBox]] \
        [[$leaf getMaster] getName]]
    $iterm connect [clock_buffer_at $name $feed {*}[centre_of [$iterm getBBox]] \
        sky130_fd_sc_hd__clkdlybuf4s50_1]
    puts "clock sinks: $inst_name/$pin behind [$leaf getName]'s input, by ${name}_feed and $name"
}

# PHY CLOCK PIN
# The PHY gets no credit for its internal insertion. Its pin hangs on a buffer beside the leaf
# buffer of most of its transmit flops, fed from the same net, and that buffer's size is chosen
# to meet the mean of the transmit and receive flops.
foreach held $::held_clock_pins {
    lassign $held inst_name pin
    if {$pin ne "clk"} continue
    set phy [$block findInst $inst_name]
    set flops {}
    set count [dict create]
    foreach iterm [$phy getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[string match tx_data* $name]} {
            set driver [[$iterm getNet] getFirstOutput]
            while {$driver ne "NULL" && [[$driver getInst] findITerm CLK] eq "NULL"} {
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            if {$driver ne "NULL"} {
                lappend flops [$driver getInst]
                dict incr count [[[[$driver getInst] findITerm CLK] getNet] getName]
            }
        } elseif {[string match rx_data* $name]} {
            set flops [concat $flops [flops_reached [list [$iterm getNet]] 1]]
        }
    }
    if {[dict size $count] == 0} {
        error "no transmit flops found for $inst_name"
    }
    set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]]
    set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
    set target [mean_arrival [lmap flop [lsort -unique $flops] {string cat [$flop getName] /CLK}]]
    set iterm [$phy findITerm clk]
    $iterm connect [clock_buffer_at u_phy_clock $parent {*}[centre_of [$iterm getBBox]]]
    set buffer [$block findInst u_phy_clock]
    set best ""
    foreach size {16 8 4 2 1} {
        $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
        update_clocks
        set miss [expr {[clock_arrival $inst_name/clk] - $target}]
        if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
            set best [list $size $miss]
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_[lindex $best 0]]
    puts "clock sinks: $inst_name/clk on clkbuf_[lindex $best 0] from [$parent getName], [format %+.3f [lindex $best 1]] ns from its flops' mean"
}

detailed_placement
global_connect
update_clocks
foreach held $::held_clock_pins {
    lassign $held inst_name pin
    puts "clock sinks: $inst_name/$pin arrives at [format %.3f [clock_arrival $inst_name/$pin]] ns at ss"
}

source [file join [file dirname [info script]] .. common post_cts.tcl]
