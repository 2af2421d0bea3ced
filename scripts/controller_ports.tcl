# CONTROLLER PORTS
# The delays that the top's functional constraints set on the AXI ports and i_tick, compared
# with the arrival of o_aclk at its port, at one corner a session. The controller clocks its AXI
# master and its tick flop from o_aclk through its own tree of 0 to 1.0 ns (interface, AXI
# timing), so, with A the arrival of o_aclk's rising edge at its port:
#   AXI input    latest arrival at the port    at least A + 12.0 (launch at A + 1.0, 11.0 outside)
#                earliest arrival at the port  at most A (launch at A, clock-to-output not negative)
#   AXI output   setup capture at the port     at most A - 11.0 before the next edge
#                hold capture at the port      at least A + 1.0 after the edge
#   i_tick       earliest arrival at the port  at most A
# The figures are nominal: the latency of the reference register that the constraints count from
# (the midpoint of its early and late latency) plus or less the delay set on the port, and A the
# midpoint of o_aclk's early and late arrival, as sign-off's helper takes arrivals. i_tick's
# maximum is a budget against the mean, which sign-off judges. A port fails by more than 1 ps.
#
# Run with 'openroad -exit'. Variables: CTRL_DATABASE, CTRL_SPEF (else the placement estimate
# with PLATFORM_DIR's wire RC), CTRL_LIBS (list), CTRL_SDC (the functional mode's constraints),
# CTRL_CORNER (the Liberty corner's name), CTRL_REPORT.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common timing_session.tcl]
set parasitics [open_timing_session {CTRL_DATABASE CTRL_LIBS CTRL_SDC CTRL_CORNER CTRL_REPORT} CTRL_LIBS \
    CTRL_DATABASE CTRL_SPEF]
set ::clock_tree_built 1
set SIGNOFF_CORNER $::env(CTRL_CORNER)
source $::env(CTRL_SDC)
if {![llength [get_clocks -quiet clk_axi]]} {
    error "controller_ports: $::env(CTRL_SDC) defines no clk_axi"
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        error "controller_ports: [get_name $clock] is ideal; the check needs a built tree"
    }
}
sta::worst_slack_cmd max

set tolerance 0.001
set failures {}
set rows {}

# A pin's arrival property in ns, or a failure
proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        lappend ::failures "[get_full_name $pin]: no $property"
        return ""
    }
    return $value
}

set aclk [sta::get_port_pin_error port [get_ports o_aclk]]
set aclk_early [arrival $aclk arrival_min_rise]
set aclk_late [arrival $aclk arrival_max_rise]
if {$aclk_early eq "" || $aclk_late eq ""} {
    error "controller_ports: no clock arrival at o_aclk"
}
set aclk_time [expr {($aclk_early + $aclk_late) / 2}]
set clk_mean [mean_clock_arrival clk]
set axi_mean [mean_clock_arrival clk_axi]

# One row: port, check, the figure, the bound, its kind (min: figure at least bound; max: at most)
proc judge {port check figure bound kind} {
    set pass [expr {$kind eq "min" ? $figure >= $bound - $::tolerance : $figure <= $bound + $::tolerance}]
    set result [expr {$pass ? "met" : "VIOLATED"}]
    lappend ::rows [format "%-22s %-14s %8.3f %8.3f %-2s  %s" $port $check $figure $bound \
        [expr {$kind eq "min" ? ">=" : "<="}] $result]
    if {!$pass} {
        lappend ::failures [format "%s %s: %.3f against %s %.3f ns" $port $check $figure \
            [expr {$kind eq "min" ? "at least" : "at most"}] $bound]
    }
}

# REFERENCES
# {early late} latency in ns of the register that the constraints' delays of a clock count from,
# as sign-off's helper records it when the constraints ask for it (at_mean_arrival).
proc reference_latency {clock} {
    set names [array names ::clock_arrival::chosen $clock,*]
    if {[llength $names] != 1} {
        error "controller_ports: [llength $names] reference registers recorded for $clock, not one"
    }
    set pin $::clock_arrival::chosen([lindex $names 0])
    return [list [arrival $pin arrival_min_rise] [arrival $pin arrival_max_rise]]
}

# PORTS
# Inputs: the port's earliest arrival counts from the reference's early latency and its latest
# from the late one, so the delays set are those arrivals less these latencies. Outputs: the
# delays set are the margins of the worst output-delay paths.
set ports [concat [get_ports i_axi_*] [get_ports i_tick] [get_ports o_axi_*]]
set timed 0
foreach port $ports {
    set name [get_full_name $port]
    lassign [reference_latency [expr {$name eq "i_tick" ? "clk" : "clk_axi"}]] early_latency late_latency
    set reference [expr {($early_latency + $late_latency) / 2}]
    if {[get_property $port direction] eq "input"} {
        if {![llength [find_timing_paths -from $port -path_delay min_max]]} {
            lappend rows [format "%-22s untimed: reaches no register" $name]
            continue
        }
        set pin [sta::get_port_pin_error port $port]
        set earliest [tcl::mathfunc::min [arrival $pin arrival_min_rise] [arrival $pin arrival_min_fall]]
        set latest [tcl::mathfunc::max [arrival $pin arrival_max_rise] [arrival $pin arrival_max_fall]]
        incr timed
        judge $name "earliest" [expr {$reference + $earliest - $early_latency}] $aclk_time max
        if {$name ne "i_tick"} {
            judge $name "latest" [expr {$reference + $latest - $late_latency}] [expr {$aclk_time + 12.0}] min
        }
        continue
    }
    set delays {}
    foreach delay {max min} {
        foreach end [find_timing_paths -to $port -path_delay $delay -group_path_count 1] {
            if {[$end is_unconstrained]} continue
            if {![$end is_output_delay]} {
                lappend failures "$name: a $delay path ends at no output delay"
                continue
            }
            dict set delays $delay [sta::time_sta_ui [expr {$delay eq "max" ? [$end margin] : -[$end margin]}]]
        }
    }
    if {[dict size $delays] != 2} {
        lappend rows [format "%-22s untimed: no path from a register" $name]
        continue
    }
    incr timed
    judge $name "setup capture" [expr {$reference - [dict get $delays max]}] [expr {$aclk_time - 11.0}] max
    judge $name "hold capture" [expr {$reference - [dict get $delays min]}] [expr {$aclk_time + 1.0}] min
}
if {!$timed} {
    lappend failures "no AXI port or i_tick is timed"
}

set report {}
lappend report "controller ports of the top, corner $::env(CTRL_CORNER)"
lappend report "database $::env(CTRL_DATABASE)"
lappend report "constraints $::env(CTRL_SDC)"
lappend report "parasitics $parasitics"
lappend report [format "o_aclk rising edge at the port %.3f ns (early %.3f, late %.3f)" $aclk_time $aclk_early $aclk_late]
lappend report [format "mean register arrival: clk %.3f ns, clk_axi %.3f ns; o_aclk less clk_axi mean %.3f ns, less clk mean %.3f ns" \
    $clk_mean $axi_mean [expr {$aclk_time - $axi_mean}] [expr {$aclk_time - $clk_mean}]]
lappend report "nominal times in ns after the clock's source edge; output captures against their own edge"
lappend report ""
lappend report [format "%-22s %-14s %8s %8s %-2s  %s" port check figure bound "" result]
lappend report {*}$rows
lappend report ""
if {[llength $failures]} {
    lappend report "FAIL: [llength $failures]"
    lappend report {*}$failures
} else {
    lappend report "PASS"
}
set stream [open $::env(CTRL_REPORT) w]
puts $stream [join $report \n]
close $stream
puts [join $report \n]
if {[llength $failures]} {
    error "controller_ports: [llength $failures] failures, see $::env(CTRL_REPORT)"
}
