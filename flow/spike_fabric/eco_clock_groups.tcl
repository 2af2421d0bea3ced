# CLOCK GROUPS ON THE ROUTED LAYOUT
# Sourced by flow/common/eco.tcl (ECO_EDIT_TCL) before its repair, with sign-off's parasitics of
# the layout loaded. clock_sinks.tcl balances the nine register groups at the tree stage with
# placement parasitics. On the routed layout of top-s17 the south groups of columns 1 and 2
# arrived 0.38 to 0.45 ns after the others at ss (group means 8.449 and 8.484 ns against 7.897
# to 8.099 ns with sign-off's extraction), since their feeds down the routers' met4 corridors
# were routed with detours (clock_feed2 drives 0.337 pF, clock_feed3 0.080 pF), and sign-off
# read port registers of those groups 0.626 ns after the registers' mean (bound 0.5).
#
# Each group whose mean stands more than eco_group_tolerance from the median of the group means
# loses stages of its delay chain (clock_sinks.tcl's GROUP_delayK, about 0.2 ns each at ss) if it
# is late, or gains clkbuf_16 stages beside its root if it is early, one for every 0.2 ns. The
# stage nearest the root goes first, so that the chain's input wire stays as routed. The session
# stops if a group or its chain is not as clock_sinks.tcl builds them.

set eco_group_names {clock_group0 clock_group0_south clock_group1 clock_group1_south clock_group2
    clock_group2_south clock_group3 clock_group3_south clock_group_corner}
set eco_group_tolerance 0.15
set eco_group_stage 0.2

# Nominal rising arrival at the slow corner, in ns: the middle of the early and the late one
proc eco_group_arrival {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set times {}
    foreach min_max {min max} {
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
            error "eco_clock_groups: no clock arrival at $pin_name"
        }
        lappend times $arrival
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# The register clock pins under a net, through the tree's buffers
proc eco_group_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clkbuf|buf|clkdlybuf4s\d+)_\d+$} $master]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                set sinks [concat $sinks [eco_group_sinks $output]]
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *sdlclkp* $master]} {
            lappend sinks "[$inst getName]/CLK"
        }
    }
    return $sinks
}

proc eco_group_find {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_clock_groups: no instance $name"
    }
    return $inst
}

# {group mean} for every group, after a full timing update
proc eco_group_means {} {
    sta::worst_slack_cmd max
    set means {}
    foreach name $::eco_group_names {
        set sinks [eco_group_sinks [[[eco_group_find $name] findITerm X] getNet]]
        if {[llength $sinks] == 0} {
            error "eco_clock_groups: no registers under $name"
        }
        set total 0.0
        foreach pin $sinks {
            set total [expr {$total + [eco_group_arrival $pin]}]
        }
        lappend means $name [expr {$total / [llength $sinks]}]
    }
    return $means
}

proc eco_group_text {means} {
    set words {}
    dict for {name mean} $means {
        lappend words "$name [format %.3f $mean]"
    }
    return [join $words ", "]
}

set means [eco_group_means]
set target [lindex [lsort -real [dict values $means]] [expr {[llength $eco_group_names] / 2}]]
eco_note "clock groups before: [eco_group_text $means] ns at ss; median [format %.3f $target] ns"

set dbu [$block getDbUnitsPerMicron]
dict for {name mean} $means {
    set off [expr {$mean - $target}]
    if {abs($off) <= $eco_group_tolerance} continue
    set root [eco_group_find $name]
    set count [expr {max(1, int(round(abs($off) / $eco_group_stage)))}]
    if {$off > 0} {
        # The chain: source -> GROUP_delay1 -> ... -> GROUP_delayN -> GROUP
        set stages {}
        for {set k 1} {[$block findInst ${name}_delay$k] ne "NULL"} {incr k} {
            lappend stages [$block findInst ${name}_delay$k]
        }
        if {[llength $stages] == 0} {
            eco_note "clock groups: $name is [format %.3f $off] ns late and has no delay stage; left"
            continue
        }
        set count [expr {min($count, [llength $stages])}]
        for {set k 0} {$k < $count} {incr k} {
            set stage [lindex $stages end-$k]
            set input_net [[$stage findITerm A] getNet]
            set output_net [[$stage findITerm X] getNet]
            # after each removal the root hangs on the stage before
            set next $root
            if {[[$next findITerm A] getNet] ne $output_net} {
                error "eco_clock_groups: [$stage getName] does not drive [$next getName]"
            }
            set loads 0
            foreach iterm [$output_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads != 1} {
                error "eco_clock_groups: [$stage getName] drives $loads pins"
            }
            [$next findITerm A] disconnect
            [$stage findITerm A] disconnect
            [$stage findITerm X] disconnect
            [$next findITerm A] connect $input_net
            set stage_name [$stage getName]
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $output_net
            eco_note "clock groups: $name [format %+.3f $off] ns, stage $stage_name removed"
        }
    } else {
        lassign [$root getLocation] x y
        for {set k 1} {$k <= $count} {incr k} {
            set stage_name ${name}_eco_delay$k
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $stage_name]
            set net [odb::dbNet_create $block ${stage_name}_net]
            $net setSigType CLOCK
            set input [$root findITerm A]
            set source [$input getNet]
            $input disconnect
            [$inst findITerm A] connect $source
            [$inst findITerm X] connect $net
            $input connect $net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            eco_note "clock groups: $name [format %+.3f $off] ns, stage $stage_name added"
        }
    }
}

set means [eco_group_means]
eco_note "clock groups after (changed nets without parasitics until the repair estimates them): [eco_group_text $means] ns at ss"
