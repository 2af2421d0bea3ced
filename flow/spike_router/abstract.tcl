source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# CI takes its views from the placed database, so that the top can be synthesized and checked
# without a routed router. Those views have placement parasitics and an ideal clock.
set stage 6_final
if {[env_var_exists_and_non_empty ABSTRACT_STAGE]} {
    set stage $::env(ABSTRACT_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb

# TIMING VIEW
# One corner a session, because with both loaded the fast view gets the slow clock-to-output.
set ::abstract_view 1
read_sdc $::env(DESIGN_SDC)
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
    set_propagated_clock [all_clocks]
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
if {[env_var_exists_and_non_empty CORNERS]} {
    set corner $::env(CORNERS)
    write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
        $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
} else {
    write_timing_model -library_name $::env(DESIGN_NAME)_typ $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_typ.lib
}

# LEF
set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

# PIN ANTENNA AREAS
# write_abstract_lef leaves them out, and the top's antenna repair would then miss the gates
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

set port_areas {}
foreach bterm [[ord::get_db_block] getBTerms] {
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

# MET4 CORRIDORS
# The routed router keeps its wires out of the met4 obstructions that its routing hook made, so
# the obstruction on met4 covers only the strips between them and the top can route there.
set met4_rects {}
set die [[ord::get_db_block] getDieArea]
set corridors {}
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "met4"} {
        lappend corridors [list [$box xMin] [$box xMax]]
    }
}
if {[llength $corridors] > 0} {
    set west [$die xMin]
    foreach corridor [lsort -integer -index 0 $corridors] {
        lappend met4_rects [list $west [lindex $corridor 0]]
        set west [lindex $corridor 1]
    }
    lappend met4_rects [list $west [$die xMax]]
}

set stream [open $lef]
set lines [split [read $stream] \n]
close $stream
set stream [open $lef w]
set pin ""
set obs_layer ""
set in_obs 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach line $lines {
    if {[regexp {^\s+OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s+END\s*$} $line]} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^\s+LAYER (\S+)} $line -> obs_layer]} {
    } elseif {$in_obs && $obs_layer eq "met4" && [llength $met4_rects] > 0 && [regexp {^\s+RECT } $line]} {
        foreach strip $met4_rects {
            puts $stream [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([lindex $strip 0]) / $dbu}] \
                [expr {double([$die yMin]) / $dbu}] [expr {double([lindex $strip 1]) / $dbu}] \
                [expr {double([$die yMax]) / $dbu}]]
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
