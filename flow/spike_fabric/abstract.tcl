source $::env(SCRIPTS_DIR)/util.tcl

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set corner $::env(ABSTRACT_CORNER)
set mode $::env(ABSTRACT_MODE)
read_db $::env(RESULTS_DIR)/6_final.odb

# LIBRARIES
# The kit's cells, the tables' typical view, the PHY view and the router's view of the corner,
# one corner a session: with several loaded, the fast view gets the slow clock-to-output.
foreach library $::env(ABSTRACT_LIBS) {
    read_liberty $library
}

# PARASITICS AND CONSTRAINTS
# Sign-off's extraction of the corner, so that the model times the nets that sign-off judges. The
# SPEF goes first, as in sign-off, because the port budgets are placed at the mean clock arrival.
read_spef $::env(ABSTRACT_SPEF)
set clock_tree_built 1
source $root/constraints/spike_fabric_$mode.sdc
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    error "[file tail $::env(ABSTRACT_SPEF)] does not annotate the routed top: $annotation"
}

# MODE CONSTRAINTS
# Written from this session, so that they stand without the sign-off helpers that they source.
if {[env_var_exists_and_non_empty ABSTRACT_SDC_OUT]} {
    write_sdc -digits 4 $::env(ABSTRACT_SDC_OUT)
}

# TIMING VIEW
# write_timing_model makes arcs only to clocks defined on ports, and clk_axi is defined at the
# AXI clock gate's output. The AXI clock and its forwarded copy are removed for the model, so that
# clk reaches the AXI registers and o_aclk through the gate with the same latency, and the AXI
# ports get arcs to i_clk. The checks keep their latency, not their period.
if {[env_var_exists_and_non_empty ABSTRACT_LIBERTY]} {
    delete_generated_clock [get_clocks -quiet {clk_axi clk_axi_out}]
    set_clock_latency -source 0 [get_clocks clk]
    write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(ABSTRACT_LIBERTY)
}

if {![env_var_exists_and_non_empty ABSTRACT_LEF]} {
    exit
}

# LEF
set lef $::env(ABSTRACT_LEF)
write_abstract_lef -bloat_occupied_layers $lef

# PIN ANTENNA AREAS
# write_abstract_lef leaves them out, and the chip's antenna repair would then miss the gates
# behind the pins. Each pin gets the gate and diffusion areas of the cell pins on its net.
set areas {}
set stream [open $::env(SC_LEF)]
while {[gets $stream line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
        continue
    }
    if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind value]} {
        dict set areas $macro/$pin $kind $value
    }
}
close $stream

set block [ord::get_db_block]
set port_areas {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set sums {GATE 0.0 DIFF 0.0}
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $areas $key]} {
            dict for {kind value} [dict get $areas $key] {
                dict set sums $kind [expr {[dict get $sums $kind] + $value}]
            }
        }
    }
    dict set port_areas [$bterm getName] $sums
}

# OUTLINE WITHOUT THE NOTCH
# The die is the rectilinear outline, and the controller sits in its notch. The kit has no
# overlap layer, so every obstruction is cut into bands of the outline: each band runs between
# two successive y values of the outline's corners and spans the outline's extent in x there.
set dbu [$block getDbUnitsPerMicron]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point getX] [$point getY]]
}
set levels [lsort -integer -unique [lmap point $corners {lindex $point 1}]]
set bands {}
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    foreach from $corners to [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
        lassign $from x0 y0
        lassign $to x1 y1
        if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
            lappend crossings $x0
        }
    }
    foreach {west east} [lsort -integer -unique $crossings] {
        lappend bands [list $west $low $east $high]
    }
}

# The block's met5 supply straps stay open, so that the chip's grid can reach them on met5.
set straps {}
foreach name {vccd1 vssd1} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "met5"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

proc cut {rects hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set kept {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
            lappend kept $rect
            continue
        }
        if {$hy1 < $y1} {
            lappend kept [list $x0 $hy1 $x1 $y1]
        }
        if {$hy0 > $y0} {
            lappend kept [list $x0 $y0 $x1 $hy0]
        }
        if {$hx0 > $x0} {
            lappend kept [list $x0 [expr {max($y0, $hy0)}] $hx0 [expr {min($y1, $hy1)}]]
        }
        if {$hx1 < $x1} {
            lappend kept [list $hx1 [expr {max($y0, $hy0)}] $x1 [expr {min($y1, $hy1)}]]
        }
    }
    return $kept
}

set met5_rects $bands
foreach strap $straps {
    set met5_rects [cut $met5_rects $strap]
}

# REWRITE
set stream [open $lef]
set lines [split [read $stream] \n]
close $stream
set stream [open $lef w]
set pin ""
set obs_layer ""
set in_obs 0
foreach line $lines {
    if {[regexp {^\s+OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s+END\s*$} $line]} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^\s+LAYER (\S+)} $line -> obs_layer]} {
    } elseif {$in_obs && [regexp {^\s+RECT } $line]} {
        foreach rect [expr {$obs_layer eq "met5" ? $met5_rects : $bands}] {
            puts $stream [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
        }
        continue
    }
    puts $stream $line
    if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s+DIRECTION } $line] && [dict exists $port_areas $pin]} {
        dict for {kind value} [dict get $port_areas $pin] {
            if {$value > 0} {
                puts $stream [format "    ANTENNA%sAREA %.4f ;" $kind $value]
            }
        }
    }
}
close $stream
