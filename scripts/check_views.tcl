set step $env(VIEWS_CHECK_STEP)
set report_file $env(VIEWS_CHECK_REPORT)
set failures {}
set compared 0
set rows {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# Each compared figure is a row of the report. The tolerance is sign-off's 2% of the reference,
# with a floor of 2 ps for figures near zero.
proc compare {port arc model reference} {
    incr ::compared
    set tolerance [expr {max(0.02 * abs($reference), 0.002)}]
    set difference [expr {$model - $reference}]
    set verdict [expr {abs($difference) <= $tolerance ? "MATCH" : "MISMATCH"}]
    lappend ::rows [format "%s %s %s model %.5f reference %.5f difference %+.5f" $verdict $port $arc $model $reference $difference]
    if {$verdict eq "MISMATCH"} {
        fail "$port $arc: model [format %.5f $model] ns, routed top [format %.5f $reference] ns"
    }
}

proc finish {} {
    file mkdir [file dirname $::report_file]
    set stream [open $::report_file w]
    foreach row $::rows {
        puts $stream $row
    }
    foreach message $::failures {
        puts $stream "FAIL $message"
    }
    close $stream
    set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
    puts "views check $::step $::label: $verdict, $::compared figures compared, [llength $::failures] failures ([file tail $::report_file])"
    exit [expr {[llength $::failures] > 0}]
}

proc require {files} {
    foreach file $files {
        if {![file readable $file] || [file size $file] == 0} {
            fail "missing $file"
        }
    }
    if {[llength $::failures]} {
        finish
    }
}

if {$step eq "timing"} {
    set label $env(VIEWS_CHECK_CORNER)
    set corner $env(VIEWS_CHECK_CORNER)
    set liberty $env(VIEWS_CHECK_LIBERTY)
    set root [file dirname [file dirname [file normalize [info script]]]]
    set sdc $root/constraints/spike_fabric_func.sdc
    require [concat $liberty $env(VIEWS_CHECK_LIBS) $env(VIEWS_CHECK_NETLIST) $env(VIEWS_CHECK_SPEF) $sdc]

    # LIBERTY UNDER TEST
    # Read line by line in the form that write_timing_model writes. A line of any other form
    # fails, so that no arc is skipped unseen. The cell's area is written without its semicolon.
    set pins {}
    set library_name ""
    set nominal {}
    set stack {}
    set number 0
    set stream [open $liberty]
    while {[gets $stream line] >= 0} {
        incr number
        set group [lindex $stack end]
        if {[regexp {^\s*$} $line]} {
            continue
        } elseif {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> kind name]} {
            lappend stack [list $kind $name]
            switch -- $kind {
                library { set library_name $name }
                pin { set pin $name; set direction ""; set capacitance ""; set arcs {} }
                timing { set arc {} }
                cell_rise - cell_fall - rise_constraint - fall_constraint { set table {} }
            }
        } elseif {[regexp {^\s*\}\s*$} $line]} {
            if {![llength $stack]} {
                fail "unparsed line $number of [file tail $liberty]: a brace closes no group"
                break
            }
            set kind [lindex $group 0]
            set stack [lrange $stack 0 end-1]
            set parent [lindex [lindex $stack end] 0]
            switch -- $kind {
                pin { dict set pins $pin [list direction $direction capacitance $capacitance arcs $arcs] }
                timing { lappend arcs $arc }
                cell_rise - cell_fall - rise_constraint - fall_constraint {
                    if {$parent eq "timing"} {
                        dict set arc $kind $table
                    }
                }
            }
        } elseif {[regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;?\s*$} $line -> key value]} {
            set kind [lindex $group 0]
            if {$kind eq "library" && $key in {nom_voltage nom_temperature}} {
                dict set nominal $key $value
            } elseif {$kind eq "pin" && $key eq "direction"} {
                set direction $value
            } elseif {$kind eq "pin" && $key eq "capacitance"} {
                set capacitance $value
            } elseif {$kind eq "timing" && $key in {related_pin timing_type timing_sense}} {
                dict set arc $key $value
            }
        } elseif {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> key value]} {
            if {$key in {index_1 values} && [lindex $group 0] in {cell_rise cell_fall rise_constraint fall_constraint}} {
                set numbers [split [string map {\" "" " " ""} $value] ,]
                foreach item $numbers {
                    if {![string is double -strict $item]} {
                        fail "unparsed line $number of [file tail $liberty]: $line"
                    }
                }
                dict set table $key $numbers
            }
        } else {
            fail "unparsed line $number of [file tail $liberty]: [string trim $line]"
        }
    }
    close $stream
    if {[llength $stack] && ![llength $failures]} {
        fail "[file tail $liberty] ends inside a group"
    }

    # The model must be of this corner.
    set voltage [dict get {ss_100C_1v60 1.60 tt_025C_1v80 1.80 ff_n40C_1v95 1.95} $corner]
    set temperature [dict get {ss_100C_1v60 100 tt_025C_1v80 25 ff_n40C_1v95 -40} $corner]
    if {$library_name ne "spike_fabric_$corner"} {
        fail "the library is '$library_name', not spike_fabric_$corner"
    }
    if {![dict exists $nominal nom_voltage] || abs([dict get $nominal nom_voltage] - $voltage) > 1e-6
        || ![dict exists $nominal nom_temperature] || abs([dict get $nominal nom_temperature] - $temperature) > 1e-6} {
        fail "nominal conditions $nominal are not those of $corner"
    }
    if {[llength $failures]} {
        finish
    }

    # ROUTED TOP
    foreach library $env(VIEWS_CHECK_LIBS) {
        read_liberty $library
    }
    read_verilog $env(VIEWS_CHECK_NETLIST)
    link_design spike_fabric
    read_spef $env(VIEWS_CHECK_SPEF)
    set clock_tree_built 1
    source $sdc
    set_propagated_clock [all_clocks]

    # The model is written without the port delays, external loads and derates. The check takes
    # the data delay from each port, so the port delays may stay, and removes the rest. The SPEF is
    # read again after the loads change.
    unset_timing_derate
    set_load 0 [all_outputs]
    read_spef $env(VIEWS_CHECK_SPEF)

    # PORTS
    set design_ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
    set model_ports [lsort [dict keys $pins]]
    foreach port $design_ports {
        if {![dict exists $pins $port]} {
            fail "port $port of the routed top is not in the model"
        }
    }
    # The netlist has no supply ports, and the model's supply pins carry no arcs.
    foreach port $model_ports {
        if {[lsearch -exact -sorted $design_ports $port] >= 0} {
            continue
        }
        if {[llength [dict get $pins $port arcs]]} {
            fail "model pin $port is not a port of the routed top"
        } else {
            lappend rows "SUPPLY $port in the model only, without arcs"
        }
    }
    set inputs [get_ports {i_core_* i_tick i_axi_*}]
    set outputs [get_ports {o_core_* o_axi_*}]
    foreach group {i_core_* i_tick i_axi_* o_core_* o_axi_* o_aclk} {
        if {![llength [get_ports -quiet $group]]} {
            fail "no port of the routed top matches $group"
        }
    }
    if {[llength $failures]} {
        finish
    }

    proc model_arc {port type} {
        set found {}
        foreach arc [dict get $::pins $port arcs] {
            if {[dict exists $arc timing_type] && [dict get $arc timing_type] eq $type
                && [dict exists $arc related_pin] && [dict get $arc related_pin] eq "i_clk"} {
                lappend found $arc
            }
        }
        if {[llength $found] != 1} {
            fail "$port has [llength $found] $type arcs to i_clk in the model, not one"
            return ""
        }
        return [lindex $found 0]
    }

    proc table_value {port arc kind load} {
        if {![dict exists $arc $kind values]} {
            fail "$port: no $kind table in the model"
            return ""
        }
        set values [dict get $arc $kind values]
        if {[llength $values] == 1} {
            return [lindex $values 0]
        }
        if {![dict exists $arc $kind index_1] || [llength [dict get $arc $kind index_1]] != [llength $values]} {
            fail "$port: the $kind table has no index of its length"
            return ""
        }
        # Linear in load between the two nearest points, and beyond the ends along the end segment.
        set index [dict get $arc $kind index_1]
        set upper 1
        while {$upper < [llength $index] - 1 && [lindex $index $upper] < $load} {
            incr upper
        }
        set x0 [lindex $index [expr {$upper - 1}]]
        set x1 [lindex $index $upper]
        set y0 [lindex $values [expr {$upper - 1}]]
        set y1 [lindex $values $upper]
        return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    }

    # INPUTS
    # For each input transition, the worst over every register check that the port reaches: setup
    # is the data delay less the capture clock's latency plus the setup time, hold the latency
    # less the data delay plus the hold time. Latencies count from the clock port and include
    # clk_axi's insertion up to its gate and a router's own clock tree path, so they compare with
    # the model's arcs to i_clk.
    foreach port $inputs {
        set name [get_full_name $port]

        # An input that reaches no register (the AXI byte offsets) must have no arc either.
        if {![llength [dict get $pins $name arcs]] && ![llength [find_timing_paths -from $port -path_delay min_max]]} {
            lappend rows "UNTIMED $name no arc in the model and no register check in the routed top"
            continue
        }
        set setup_arc [model_arc $name setup_rising]
        set hold_arc [model_arc $name hold_rising]
        foreach rf {rise fall} {
            foreach delay {max min} check {setup hold} {
                set worst ""
                foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
                    if {[$end is_path_delay]} {
                        continue
                    }
                    if {![$end is_check]} {
                        fail "$name $check: a path to [get_full_name [get_property $end endpoint]] ends at no register check"
                        continue
                    }
                    if {[[$end target_clk_edge] transition] ne "^"} {
                        fail "$name $check: [get_full_name [get_property $end endpoint]] is captured on a falling edge"
                        continue
                    }
                    set path [$end path]
                    set data [expr {1e9 * ([$path arrival] - [[$path start_path] arrival])}]
                    set latency [expr {1e9 * [$end target_clk_delay]}]
                    set margin [expr {1e9 * [$end margin]}]
                    set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
                    if {$worst eq "" || $value > $worst} {
                        set worst $value
                    }
                }
                set arc [expr {$check eq "setup" ? $setup_arc : $hold_arc}]
                if {$worst eq ""} {
                    fail "$name $check $rf: no register check in the routed top"
                } elseif {$arc ne ""} {
                    set model [table_value $name $arc ${rf}_constraint 0]
                    if {$model ne ""} {
                        compare $name ${check}_rising.${rf}_constraint $model $worst
                    }
                }
            }
        }
    }

    # OUTPUTS
    # The latest arrival of each transition after the launching edge, with no external load. The
    # model's table is read at its own pin capacitance, which is the net's load.
    foreach port $outputs {
        set name [get_full_name $port]

        # A constant output (bit 0 of each AXI response) must have no arc either.
        if {![llength [dict get $pins $name arcs]] && ![llength [find_timing_paths -to $port -path_delay min_max]]} {
            lappend rows "UNTIMED $name no arc in the model and no path in the routed top"
            continue
        }
        set arc [model_arc $name rising_edge]
        foreach rf {rise fall} kind {cell_rise cell_fall} {
            set worst ""
            foreach end [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 100 -endpoint_path_count 20] {
                set path [$end path]
                if {![regexp {\s(\S+) ([\^v]) clk_src } [$path tag] -> clock edge]} {
                    fail "$name: unparsed path tag '[$path tag]'"
                    continue
                }
                if {$edge ne "^"} {
                    fail "$name: a path launched on a falling edge of $clock"
                    continue
                }
                set launch [expr {1e9 * [lindex [[get_clocks $clock] waveform] 0]}]
                set arrival [expr {1e9 * [$path arrival] - $launch}]
                if {$worst eq "" || $arrival > $worst} {
                    set worst $arrival
                }
            }
            if {$worst eq ""} {
                fail "$name $rf: no path in the routed top"
            } elseif {$arc ne ""} {
                set model [table_value $name $arc $kind [dict get $pins $name capacitance]]
                if {$model ne ""} {
                    compare $name rising_edge.$kind $model $worst
                }
            }
        }
    }

    # FORWARDED CLOCK
    # Only the rising edge of o_aclk is a path of the design: the gate passes every other pulse of
    # clk, and the model's other three entries come from clk's falling edge or from no path.
    set arc [model_arc o_aclk rising_edge]
    set pin [sta::get_port_pin [get_ports o_aclk]]
    set reference [get_property $pin arrival_max_rise]
    if {![string is double -strict $reference]} {
        fail "o_aclk: no clock arrival in the routed top"
    } elseif {$arc ne ""} {
        set model [table_value o_aclk $arc cell_rise [dict get $pins o_aclk capacitance]]
        if {$model ne ""} {
            compare o_aclk rising_edge.cell_rise $model $reference
        }
    }

    finish
}

if {$step eq "pins"} {
    set label pins
    set lef $env(VIEWS_CHECK_LEF)
    require [list $lef $env(VIEWS_CHECK_DATABASE)]

    # LEF UNDER TEST
    # Read line by line in the form that write_abstract_lef and the abstract script write.
    set lef_pins {}
    set obstructions {}
    set size ""
    set context ""
    set number 0
    set stream [open $lef]
    while {[gets $stream line] >= 0} {
        incr number
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        if {![llength $words]} {
            continue
        } elseif {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE|FOREIGN|CLASS|ORIGIN|SYMMETRY|SHAPE)$} $first]
                  && [lindex $words end] eq ";"} {
        } elseif {$line in {UNITS {END UNITS} {END LIBRARY}}} {
        } elseif {$first eq "MACRO" && [llength $words] == 2} {
            set context macro
        } elseif {$first eq "SIZE" && [llength $words] == 5 && [lindex $words 2] eq "BY"} {
            set size [list [lindex $words 1] [lindex $words 3]]
        } elseif {$first eq "PIN" && [llength $words] == 2} {
            set pin [lindex $words 1]
            set context pin
            dict set lef_pins $pin {direction "" use "" rects {}}
        } elseif {$context eq "pin" && $first in {DIRECTION USE} && [llength $words] == 3} {
            dict set lef_pins $pin [string tolower $first] [lindex $words 1]
        } elseif {$context eq "pin" && [regexp {^ANTENNA(GATE|DIFF)AREA$} $first] && [llength $words] == 3} {
        } elseif {$first eq "PORT" && [llength $words] == 1 && $context eq "pin"} {
            set context port
        } elseif {$first eq "OBS" && [llength $words] == 1} {
            set context obs
        } elseif {$first eq "LAYER" && [llength $words] == 3 && $context in {port obs}} {
            set layer [lindex $words 1]
        } elseif {$first eq "RECT" && [llength $words] == 6 && $context in {port obs}
                  && [string is double -strict [lindex $words 1]] && [string is double -strict [lindex $words 4]]} {
            set rect [lmap value [lrange $words 1 4] {expr {round($value * 1000)}}]
            if {$context eq "port"} {
                dict with lef_pins $pin {
                    lappend rects [concat $layer $rect]
                }
            } else {
                lappend obstructions [concat $layer $rect]
            }
        } elseif {$first eq "END" && [llength $words] == 1 && $context eq "port"} {
            set context pin
        } elseif {$first eq "END" && [llength $words] == 1 && $context eq "obs"} {
            set context macro
        } elseif {$first eq "END" && [llength $words] == 2 && $context in {pin macro}} {
            set context [expr {$context eq "pin" ? "macro" : ""}]
        } else {
            fail "unparsed line $number of [file tail $lef]: [string trim $line]"
        }
    }
    close $stream
    if {[llength $failures]} {
        finish
    }

    # ROUTED TOP
    read_db $env(VIEWS_CHECK_DATABASE)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set outline {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        lappend outline [list [$point getX] [$point getY]]
    }
    if {$size ne [list [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
        && [lmap value $size {expr {round($value * 1000)}}] ne [list [$die dx] [$die dy]]} {
        fail "SIZE $size is not the die's [$die dx] by [$die dy] nm"
    }

    # A rectangle lies inside the rectilinear outline when its centre does and no corner of the
    # outline lies strictly inside it.
    proc inside_outline {x y} {
        set crossings 0
        foreach from $::outline to [concat [lrange $::outline 1 end] [lrange $::outline 0 0]] {
            lassign $from x0 y0
            lassign $to x1 y1
            if {$x0 == $x1 && $x0 > $x && $y > min($y0, $y1) && $y < max($y0, $y1)} {
                incr crossings
            }
        }
        return [expr {$crossings % 2}]
    }
    proc rect_inside {rect} {
        lassign $rect layer x0 y0 x1 y1
        if {![inside_outline [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]} {
            return 0
        }
        foreach corner $::outline {
            lassign $corner x y
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                return 0
            }
        }
        return 1
    }

    # PINS
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        incr compared
        if {![dict exists $lef_pins $name]} {
            fail "port $name of the routed top has no pin in the LEF"
            lappend rows "MISMATCH pin $name missing"
            continue
        }
        set expected {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set found [dict get $lef_pins $name rects]
        set direction [dict get $lef_pins $name direction]
        set use [dict get $lef_pins $name use]
        set problems {}
        if {[lsort $expected] ne [lsort $found]} {
            lappend problems "shapes [lsort $found] in the LEF, [lsort $expected] in the database"
        }
        if {$direction ne [$bterm getIoType]} {
            lappend problems "direction $direction in the LEF, [$bterm getIoType] in the database"
        }
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        if {$supply ? $use ne [$bterm getSigType] : $use in {POWER GROUND}} {
            lappend problems "use $use in the LEF, [$bterm getSigType] in the database"
        }
        foreach rect $found {
            if {![rect_inside $rect]} {
                lappend problems "shape $rect outside the outline"
            }
        }
        if {[llength $problems]} {
            lappend rows "MISMATCH pin $name [join $problems {; }]"
            fail "pin $name: [join $problems {; }]"
        } else {
            lappend rows "MATCH pin $name [llength $found] shapes"
        }
    }
    foreach name [dict keys $lef_pins] {
        if {[$block findBTerm $name] eq "NULL"} {
            fail "LEF pin $name is not a port of the routed top"
        }
    }

    # OBSTRUCTIONS
    # None may reach into the notch, which the controller uses on every layer.
    foreach rect $obstructions {
        incr compared
        if {![rect_inside $rect]} {
            fail "obstruction $rect reaches outside the outline"
        }
    }
    if {![llength $obstructions]} {
        fail "the LEF has no obstructions"
    }

    finish
}

set label ""
fail "VIEWS_CHECK_STEP is timing or pins, not '$step'"
finish
