# ECO ON THE ROUTED LAYOUT: DETAILED ROUTE
# The second session of the ECO (eco.tcl writes its input): detailed routing of the nets that
# the repair touched, antenna repair, fill and supplies. Writes 6_1_fill.odb and 6_1_fill.sdc
# into RESULTS_DIR, from which the flow's final report and GDS stages go on, and adds to
# eco_report.txt.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(ECO_SOURCE)
set report [open $::env(RESULTS_DIR)/eco_report.txt a]
proc eco_note {text} {
    puts $::report $text
    flush $::report
    puts "ECO: $text"
}

read_db $::env(RESULTS_DIR)/eco_repaired.odb
read_sdc $source_dir/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_diodes.tcl]
eco_note "antenna diodes renamed to close holes in their names: [eco_close_diode_holes $block]"

# PINS WITHOUT ACCESS
# An earlier attempt may have stopped on a pin without an access point (DRT-1231), on a net that
# the repair did not touch: the cells that legalisation put beside it leave its old wire in the
# way. The rule that runs this script lists such pins in eco_route_clear.txt, and their nets lose
# their wires here and are routed again.
set clear_file $::env(RESULTS_DIR)/eco_route_clear.txt
if {[file exists $clear_file]} {
    set stream [open $clear_file]
    set cleared 0
    while {[gets $stream pin] >= 0} {
        if {$pin eq ""} {
            continue
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "ECO: no instance for pin $pin"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "ECO: pin $pin is not connected"
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    close $stream
    eco_note "wires removed for pins without access in an earlier attempt: $cleared"
}

# DETAILED ROUTE
# Antenna rounds after detailed routing, five at most. The flow's repair adds no diode to a net
# that has one already (GRT-0243): on the layout of top-8-r4 one net kept a met1 ratio of 732
# (limit 400) at a buffer's input after three rounds, its diode sitting at the other sink. With
# ECO_ANTENNA_STRIP=1, a net that still breaks the rule with diodes on it loses them and its
# wire before the next repair, so that it is routed again and, if it still breaks the rule,
# repaired from the start. That served top-8-r6 to top-8-r8, but stopped the detailed route
# after the first round in top-8-r10, top-8-r12 and the first ECO of the rebuild of commit
# b7bb7c5 from an empty clone: one such net was left with pins unconnected (DRT-0206). It is
# off by default; top-8-r13 routed without it, and its antenna check passed.
set strip_diodes [expr {[env_var_exists_and_non_empty ECO_ANTENNA_STRIP] && $::env(ECO_ANTENNA_STRIP)}]
proc eco_antenna_nets {file} {
    set nets {}
    set stream [open $file]
    set net ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
            set net $name
        } elseif {[string match *VIOLATED* $line]} {
            if {$net eq ""} {
                error "ECO: a violation before any net in $file"
            }
            if {$net ni $nets} {
                lappend nets $net
            }
        }
    }
    close $stream
    return $nets
}
set route_args [list -output_drc $::env(RESULTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set antenna_file $::env(RESULTS_DIR)/eco_antennas_round.log
# Diodes taken off their nets stay in place, unconnected, until the last detailed route: removed
# at once, they left holes in the diode names, and renaming diodes to close them between two
# detailed routes of one session broke the router's connectivity check on four nets (run
# top-8-r6).
set detached_diodes {}
set stripped [dict create]
set rounds 0
while {[check_antennas -report_file $antenna_file] && $rounds < 5} {
    set violating [eco_antenna_nets $antenna_file]
    if {[llength $violating] == 0} {
        error "ECO: check_antennas found violations that its report does not name"
    }
    foreach name $violating {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: no net $name"
        }
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                lappend diodes [$iterm getInst]
            }
        }
        # Once a net: if the repair's own diodes do not mend it either, taking them off again
        # would only repeat the round (nets into the tables, top-8-r4 with the third ECO).
        if {!$strip_diodes || [llength $diodes] == 0 || [dict exists $stripped $name]} {
            continue
        }
        dict set stripped $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        foreach diode $diodes {
            foreach iterm [$diode getITerms] {
                if {[$iterm getNet] eq $net} {
                    $iterm disconnect
                }
            }
            lappend detached_diodes $diode
        }
        eco_note "antenna round [expr {$rounds + 1}]: $name loses [llength $diodes] diodes and its wire"
    }
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
eco_note "antenna rounds after routing: $rounds"
if {[llength $detached_diodes] > 0} {
    set renamed [eco_remove_diodes $block $detached_diodes]
    eco_note "diodes taken off their nets removed: [llength $detached_diodes] ($renamed renamed)"
}
check_antennas -report_file $::env(RESULTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    error "ECO: the layout has unrouted nets"
}

# Untouched nets whose wires the detailed router changed all the same
set untouched 0
set rerouted 0
set lengths [open $::env(RESULTS_DIR)/eco_untouched.txt]
while {[gets $lengths line] >= 0} {
    lassign $line name length
    incr untouched
    set net [$block findNet $name]
    set wire [expr {$net eq "NULL" ? "NULL" : [$net getWire]}]
    set now [expr {$wire eq "NULL" ? 0 : [$wire count]}]
    if {$now != $length} {
        incr rerouted
    }
}
close $lengths
eco_note "untouched nets with changed wires: $rerouted of $untouched"

# FILL AND SUPPLIES
# ECO_FINAL_TCL is the level's own last edit of the layout, if it has one.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {[env_var_exists_and_non_empty ECO_FINAL_TCL]} {
    source $::env(ECO_FINAL_TCL)
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
eco_note "written: $::env(RESULTS_DIR)/6_1_fill.odb"
close $report
