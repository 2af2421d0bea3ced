set root [file dirname [file dirname [file normalize [info script]]]]
set level $::env(CLOCK_LEVEL)
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)

# LIBRARIES
# One corner per session, because with several loaded a generated clock's latency mixes them.
set corner_names {ss ss_100C_1v60 ff ff_n40C_1v95}
set view_suffixes {ss slow ff fast}
if {![dict exists $corner_names $corner]} {
    error "corner $corner is neither ss nor ff"
}
set corner_name [dict get $corner_names $corner]
set view_suffix [dict get $view_suffixes $corner]

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner_name}.lib
if {$level eq "spike_fabric"} {
    set router_views $::env(CLOCK_ROUTER_VIEWS)
    set router_liberty $router_views/spike_router_${view_suffix}.lib
    read_liberty $root/build/flow/spike_fabric/views/sky130_sram_2kbyte_1rw1r_32x512_8_${view_suffix}.lib
    read_liberty $root/views/link_phy_${corner_name}.lib
    read_liberty $router_liberty
} elseif {$level ne "spike_router"} {
    error "level $level is neither spike_fabric nor spike_router"
}

# DATABASE, CONSTRAINTS AND PARASITICS
# The SDC that the flow wrote beside the database names lib cells of the other corner too. Those
# few lines only warn.
read_db $database
read_sdc [file rootname $database].sdc

# The flow's SDC has no mode, so the functional mode's case analysis is taken from that mode's SDC.
set mode_text [read [set channel [open $root/constraints/${level}_func.sdc]]][close $channel]
foreach {line value port} [regexp -all -inline {set_case_analysis\s+(\S+)\s+\[get_ports\s+([^\]]+)\]} $mode_text] {
    set_case_analysis $value [get_ports $port]
}

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    set parasitics $::env(CLOCK_SPEF)
    read_spef $parasitics
} else {
    set parasitics "placement estimate"
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

# An SDC written before the clock tree leaves its clocks ideal. The clocks are then propagated
# over the bare clock nets, so that every step below still runs, and the report fails at the end.
set failures {}
set ideal {}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        lappend ideal [get_name $clock]
    }
}
if {[llength $ideal]} {
    lappend failures "no clock tree: the SDC leaves [join $ideal {, }] ideal, so every arrival below is a bare net's"
}
set_propagated_clock [all_clocks]

# Full timing update, which the path iterators below need
sta::worst_slack_cmd max

# CLOCK ARRIVALS
# {{clock source_edge} {early late early_pins late_pins}} of one transition at a pin, in ns after
# the clock's source edge, with the SDC's derates. early_pins and late_pins list the clock path
# from the pin back to the clock's source.
proc arrivals {pin transition} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} continue
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
            set key [list $clock $edge]
            if {![dict exists $found $key]} {
                dict set found $key [list $time $time [$path pins] [$path pins]]
            }
            lassign [dict get $found $key] early late early_pins late_pins
            if {$side eq "min" && $time < $early} {
                dict set found $key [list $time $late [$path pins] $late_pins]
            } elseif {$side eq "max" && $time > $late} {
                dict set found $key [list $early $time $early_pins [$path pins]]
            }
        }
        $paths finish
    }
    return $found
}

proc nominal {timing} {
    lassign $timing early late
    return [expr {($early + $late) / 2}]
}

# The derates' spread on the clock path that two pins share, which is no skew between them
proc shared_spread {late_timing early_timing key} {
    set late_path [lreverse [lindex $late_timing 3]]
    set early_path [lreverse [lindex $early_timing 2]]
    set common ""
    foreach late_pin $late_path early_pin $early_path {
        if {$late_pin eq "" || $late_pin ne $early_pin} break
        set common $late_pin
    }
    if {$common eq ""} {
        return 0.0
    }
    foreach transition {rise fall} {
        set found [arrivals $common $transition]
        if {[dict exists $found $key]} {
            lassign [dict get $found $key] early late
            return [expr {$late - $early}]
        }
    }
    return 0.0
}

proc ns {value} {
    return [format %.3f $value]
}

# REGISTER CLOCK PINS
# Macros are no registers of this level. A flop clocked on CLK_N or a latch on GATE_N acts on
# the falling transition at its pin.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] [$inst getName]
    }
}

set register_pins {}
set register_timing {}
foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    if {[dict exists $macros [get_property $inst ref_name]]} continue
    set transition [expr {[string match *_N [get_property $pin lib_pin_name]] ? "fall" : "rise"}]
    dict set register_pins $inst_name $pin
    dict set register_timing $inst_name [arrivals $pin $transition]
    if {![dict size [dict get $register_timing $inst_name]]} {
        lappend failures "no clock reaches $inst_name"
    }
}
if {![dict size $register_pins]} {
    error "no register clock pins in $database"
}

# The registers among the instances of pins
proc registers_of {pins} {
    set registers {}
    foreach pin $pins {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $::register_pins $name]} {
            lappend registers $name
        }
    }
    return [lsort -unique $registers]
}

set report {}
lappend report "clock report of $level, stage $stage, corner $corner_name"
lappend report "database $database"
lappend report "parasitics $parasitics"
lappend report "arrivals in ns after the clock's source edge, nominal as the mean of early and late with the SDC's derates"
lappend report ""

# INSERTION AND SKEW
set means {}
set by_clock {}
dict for {name timing} $register_timing {
    dict for {key values} $timing {
        dict lappend by_clock $key [list [nominal $values] $name]
    }
}

lappend report "INSERTION AND SKEW"
lappend report [format "%-12s %-5s %9s %8s %8s %8s %8s" clock edge registers min mean max skew]
foreach key [lsort [dict keys $by_clock]] {
    set times [lmap entry [dict get $by_clock $key] {lindex $entry 0}]
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $key $mean
    lappend report [format "%-12s %-5s %9d %8s %8s %8s %8s" {*}$key [llength $times] \
        [ns $minimum] [ns $mean] [ns $maximum] [ns [expr {$maximum - $minimum}]]]
}
lappend report ""

# PORT REGISTERS
# Sign-off judges these against its skew bound. We only list how far they sit from the mean.
# Ports that carry a clock, are held constant or have no constraint (slack INF) start or end no
# port path.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set constrained_inputs {}
set constrained_outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $clock_ports || [get_property $port slack_max] eq "INF"} continue
    if {[get_property $port direction] eq "input"} {
        lappend constrained_inputs $port
    } else {
        lappend constrained_outputs $port
    }
}
set port_registers [lsort -unique [concat \
    [registers_of [get_fanout -from $constrained_inputs -endpoints_only -flat]] \
    [registers_of [get_fanin -to $constrained_outputs -startpoints_only -flat]]]]

if {[dict size $macros]} {
    set bound "3% of the period or 500 ps (a level with macros)"
} else {
    set bound "2% of the period or 300 ps"
}
lappend report "PORT REGISTERS"
lappend report "[llength $constrained_inputs] inputs and [llength $constrained_outputs] outputs with constraints; sign-off bound $bound"
lappend report [format "%-12s %-5s %9s %8s %8s  %s" clock edge registers earliest latest "farthest register"]
foreach key [lsort [dict keys $means]] {
    set offsets {}
    foreach name $port_registers {
        set timing [dict get $register_timing $name]
        if {[dict exists $timing $key]} {
            lappend offsets [list [expr {[nominal [dict get $timing $key]] - [dict get $means $key]}] $name]
        }
    }
    if {![llength $offsets]} continue
    set sorted [lsort -real -index 0 $offsets]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set farthest [expr {abs([lindex $earliest 0]) > abs([lindex $latest 0]) ? $earliest : $latest}]
    lappend report [format "%-12s %-5s %9d %8s %8s  %s" {*}$key [llength $offsets] \
        [ns [lindex $earliest 0]] [ns [lindex $latest 0]] [lindex $farthest 1]]
}
lappend report ""

if {$level eq "spike_fabric"} {
    # TABLE READ REGISTERS
    # The SRAM makes its read data unknown shortly after the next rising edge at its clock pin,
    # which timing analysis never sees. Each register that takes a port's read data must be
    # clocked 0.2 ns before that port's clock pin: the register's late arrival against the pin's
    # early one, less the derates' spread on the path they share.
    set tables {}
    dict for {master names} $macros {
        if {[string match sky130_sram_* $master]} {
            lappend tables {*}$names
        }
    }
    set tables [lsort $tables]
    if {![llength $tables]} {
        lappend failures "no SRAM in the database"
    }

    lappend report "TABLE READ REGISTERS (rule: register late arrival + 0.2 <= SRAM pin early arrival)"
    lappend report [format "%-26s %9s %8s %8s %8s %8s  %-8s  %s" "SRAM pin" registers pin latest gap margin result \
        "worst register"]
    foreach table $tables {
        foreach port {0 1} {
            set clock_pin [get_pins $table/clk$port]
            set pin_timing [arrivals $clock_pin rise]
            if {![dict size $pin_timing]} {
                lappend failures "no clock reaches $table/clk$port"
                continue
            }
            set readers [registers_of [get_fanout -from [get_pins $table/dout$port*] -endpoints_only -flat]]
            if {![llength $readers]} {
                lappend failures "no read register found for $table/dout$port"
                continue
            }
            set worst ""
            set latest ""
            foreach reader $readers {
                dict for {key reader_timing} [dict get $register_timing $reader] {
                    if {![dict exists $pin_timing $key]} {
                        lappend failures "$reader is not clocked like $table/clk$port"
                        continue
                    }
                    set table_timing [dict get $pin_timing $key]
                    set margin [expr {[lindex $table_timing 0] - [lindex $reader_timing 1] \
                        + [shared_spread $reader_timing $table_timing $key] - 0.2}]
                    if {$worst eq "" || $margin < [lindex $worst 0]} {
                        set worst [list $margin $reader [nominal $table_timing]]
                    }
                    if {$latest eq "" || [nominal $reader_timing] > $latest} {
                        set latest [nominal $reader_timing]
                    }
                }
            }
            if {$worst eq ""} continue
            lassign $worst margin reader table_time
            set result [expr {$margin >= 0 ? "met" : "VIOLATED"}]
            lappend report [format "%-26s %9d %8s %8s %8s %8s  %-8s  %s" $table/clk$port [llength $readers] \
                [ns $table_time] [ns $latest] [ns [expr {$table_time - $latest}]] [ns $margin] $result $reader]
            if {$margin < 0} {
                lappend failures "$table/clk$port: $reader is clocked [ns [expr {-$margin}]] ns too late"
            }
        }
    }
    lappend report "pin and latest are nominal arrivals and gap is their difference"
    lappend report "margin is the pin's early arrival less the worst register's late one and 0.2 ns, with the shared path's spread given back"
    lappend report ""

    # PHY BALANCE
    # The PHY's clock pin gets no credit for the PHY's internal insertion, so it is compared as it
    # is with the registers that drive its transmit pins and take its receive pins.
    set phy_names [expr {[dict exists $macros link_phy] ? [dict get $macros link_phy] : {}}]
    if {[llength $phy_names] != 1} {
        lappend failures "expected one link_phy, found [llength $phy_names]"
    }
    foreach phy $phy_names {
        set phy_clock ""
        foreach pin [all_registers -clock_pins] {
            if {[get_full_name [get_cells -of_objects $pin]] eq $phy} {
                set phy_clock $pin
            }
        }
        set phy_timing [expr {$phy_clock eq "" ? {} : [arrivals $phy_clock rise]}]
        if {![dict size $phy_timing]} {
            lappend failures "no clock reaches the clock pin of $phy"
            continue
        }
        set phy_inputs {}
        foreach pin [get_pins -of_objects [get_cells $phy] -filter "direction == input"] {
            if {$pin ne $phy_clock} {
                lappend phy_inputs $pin
            }
        }
        set transmit [registers_of [get_fanin -to $phy_inputs -startpoints_only -flat]]
        set receive [registers_of [get_fanout -from [get_pins -of_objects [get_cells $phy] \
            -filter "direction == output"] -endpoints_only -flat]]
        set phy_key [lindex [dict keys $phy_timing] 0]
        set phy_time [nominal [dict get $phy_timing $phy_key]]

        lappend report "PHY BALANCE (rule: |register - PHY clock pin| <= 0.1, nominal)"
        lappend report "[get_full_name $phy_clock] at [ns $phy_time]"
        lappend report [format "%-10s %9s %8s %8s %8s  %s" group registers earliest latest worst result]
        foreach group {transmit receive} {
            set registers [set $group]
            if {![llength $registers]} {
                lappend failures "no $group registers found at $phy"
                continue
            }
            set offsets {}
            foreach register $registers {
                set timing [dict get $register_timing $register]
                if {![dict exists $timing $phy_key]} {
                    lappend failures "$register is not clocked by [lindex $phy_key 0] like the PHY"
                    continue
                }
                lappend offsets [list [expr {[nominal [dict get $timing $phy_key]] - $phy_time}] $register]
            }
            if {![llength $offsets]} continue
            set sorted [lsort -real -index 0 $offsets]
            set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $offsets {
                list [expr {abs([lindex $entry 0])}] [lindex $entry 1]
            }]] 0]
            # The rule is judged on the routed layout only. It guards the PHY's setup and hold,
            # which exist only with routed wires, and on one tree the placement estimate read
            # 0.122 ns where the same tree routed read 0.072 ns (top-8-r13-eco5).
            set result [expr {[lindex $worst 0] <= 0.1 ? "met" : "VIOLATED"}]
            if {$::env(CLOCK_STAGE) eq "cts" && $result ne "met"} {
                set result "over (judged on the routed layout)"
            }
            lappend report [format "%-10s %9d %8s %8s %8s  %s" $group [llength $offsets] \
                [ns [lindex $sorted 0 0]] [ns [lindex $sorted end 0]] [ns [lindex $worst 0]] $result]
            if {[lindex $worst 0] > 0.1 && $::env(CLOCK_STAGE) ne "cts"} {
                lappend failures "$group register [lindex $worst 1] is [ns [lindex $worst 0]] ns off the PHY clock pin"
            }
        }
        lappend report "earliest and latest are register less PHY clock pin"
        lappend report ""
    }

    # ROUTERS
    # The router's own mean register arrival at this corner from its sign-off run, else the
    # middle of its Liberty clock tree paths.
    set liberty_text [read [set channel [open $router_liberty]]][close $channel]
    if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $liberty_text -> tree_min]
        || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $liberty_text -> tree_max]} {
        error "no clock tree path in $router_liberty"
    }
    set internal [expr {($tree_min + $tree_max) / 2}]
    set internal_source "middle of the Liberty clock tree paths"
    if {[info exists ::env(CLOCK_ROUTER_SIGNOFF)] && [file exists $::env(CLOCK_ROUTER_SIGNOFF)]} {
        set signoff_text [read [set channel [open $::env(CLOCK_ROUTER_SIGNOFF)]]][close $channel]
        if {[regexp "\"clock_arrival_clk_func_${corner_name}_ns\":\\s*(\[-0-9.eE\]+)" $signoff_text -> mean]} {
            set internal $mean
            set internal_source "mean register arrival of the router's sign-off, $::env(CLOCK_ROUTER_SIGNOFF)"
        }
    }
    set router_names [expr {[dict exists $macros spike_router] ? [lsort [dict get $macros spike_router]] : {}}]
    if {![llength $router_names]} {
        lappend failures "no spike_router in the database"
    }

    lappend report "ROUTERS (report only)"
    lappend report "Liberty clock tree paths [ns $tree_min] to [ns $tree_max] ns"
    lappend report "internal insertion [ns $internal] ns, the $internal_source"
    lappend report [format "%-12s %-5s %8s %8s %8s %8s" router clock pin internal total "to mean"]
    foreach router $router_names {
        set router_timing [arrivals [get_pins $router/i_clk] rise]
        dict for {key timing} $router_timing {
            set total [expr {[nominal $timing] + $internal}]
            lappend report [format "%-12s %-5s %8s %8s %8s %8s" $router [lindex $key 0] [ns [nominal $timing]] \
                [ns $internal] [ns $total] [ns [expr {$total - [dict get $means $key]}]]]
        }
    }
    lappend report "to mean is the router's registers against the mean arrival of the top's registers"
    lappend report ""
}

# VERDICT
if {[llength $failures]} {
    lappend report "FAIL"
    foreach failure $failures {
        lappend report "  $failure"
    }
} else {
    lappend report "PASS"
}

set out_folder $root/build/clock_report
file mkdir $out_folder
set out_file $out_folder/$level.$stage.$corner.txt
set channel [open $out_file w]
puts $channel [join $report \n]
close $channel
foreach line $report {
    puts $line
}
puts "written $out_file"

exit [expr {[llength $failures] ? 1 : 0}]
