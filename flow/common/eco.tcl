# ECO ON THE ROUTED LAYOUT
# Slew, capacitance, setup and hold repair on a level's routed and filled layout, then
# incremental routing of the nets that the repair touched. Cells that the repair did not add or
# resize keep their places; their wires stay unless the detailed router moves them.
#
# Reads ECO_SOURCE/6_final.odb and 6_final.sdc, and ss_100C_1v60.spef and ff_n40C_1v95.spef from
# the folder ECO_PARASITICS (sign-off's parasitics of that layout), which give the figures before
# the repair. ECO_PARASITICS_MODE says what the repair times with:
#   estimate  every net estimated from a fresh global route (the top's first ECO);
#   hybrid    sign-off's parasitics on every net, and estimates from placement on each net that
#             the repair makes or changes. The global-route estimate reads the flow's typical
#             layer RC, and on the top's long wires it was 0.78 ns short of sign-off's extraction
#             at maximum RC on the worst path (run top-8-eco2, -0.216 against -0.993 ns in the
#             flow's own session), so the repair chased paths that were not the worst.
# Before the repair, the scripts of ECO_EDIT_TCL (if set), in order, make the level's own edits,
# and ECO_PORT_PLAN (if set) names the files of port_hold.tcl: each port gets the largest number
# of delay cells that any of them asks for. ECO_KEEP names cells of an earlier round that the
# repair leaves alone, and ECO_SLEW_SPLIT a buffer for the nets over the slew limit in
# sign-off's parasitics (both below). The layout is not extracted here: the flow's extraction
# rewrites every wire in an order that the detailed router then misreads (DRT-1010,
# non-orthogonal wires on nets that the repair did not touch). Writes eco_repaired.odb into
# RESULTS_DIR, which eco_route.tcl routes and fills, and eco_report.txt beside it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] port_cells.tcl]

set source_dir $::env(ECO_SOURCE)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set parasitics_mode estimate
if {[env_var_exists_and_non_empty ECO_PARASITICS_MODE]} {
    set parasitics_mode $::env(ECO_PARASITICS_MODE)
}
if {$parasitics_mode ni {estimate hybrid}} {
    error "ECO: unknown parasitics mode $parasitics_mode"
}
# The slew and capacitance margins of the repair, in percent of the limits (20 unless
# ECO_SLEW_MARGIN and ECO_CAP_MARGIN say otherwise): the route after the repair lengthens some
# nets and adds antenna diodes, so a last round leaves more room.
set slew_margin 20
set cap_margin 20
if {[env_var_exists_and_non_empty ECO_SLEW_MARGIN]} {
    set slew_margin $::env(ECO_SLEW_MARGIN)
}
if {[env_var_exists_and_non_empty ECO_CAP_MARGIN]} {
    set cap_margin $::env(ECO_CAP_MARGIN)
}
set report_file $::env(RESULTS_DIR)/eco_report.txt
set report [open $report_file w]
proc eco_note {text} {
    puts $::report $text
    flush $::report
    puts "ECO: $text"
}

read_db $source_dir/6_final.odb
read_sdc $source_dir/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_diodes.tcl]

# PARASITICS
# The flow's corners are slow and fast; sign-off names them by the Liberty corner.
proc load_parasitics {} {
    foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95} {
        set spef $::env(ECO_PARASITICS)/$name.spef
        if {![file exists $spef]} {
            error "ECO: no parasitics $spef"
        }
        read_spef -corner $corner $spef
    }
    eco_note "parasitics: $::env(ECO_PARASITICS)"
}

proc slack_summary {label} {
    foreach corner {slow fast} {
        set setup [format %.3f [worst_slack -corner $corner -max]]
        set tns [format %.2f [total_negative_slack -corner $corner -max]]
        set hold [format %.3f [worst_slack -corner $corner -min]]
        eco_note "$label, $corner: worst setup $setup ns, setup TNS $tns ns, worst hold $hold ns"
    }
    eco_note "$label: pins over their slew limit [sta::max_slew_violation_count], over their capacitance limit [sta::max_capacitance_violation_count]"
}

load_parasitics
slack_summary "before"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# SNAPSHOT
# Master and place of every cell, and the pins on every signal net, before the repair.
remove_fillers
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
# The number of entries in a net's wire encoding, which changes with any rerouting
proc wire_entries {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    return [$wire count]
}
set pins_before [dict create]
set lengths_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set pins_before [$net getName] [net_pins $net]
    dict set lengths_before [$net getName] [wire_entries $net]
}

# REPAIR
# Buffer removal and pin swapping stay off, so that every cell that was there stays, with the
# same pins on the same nets, unless it was resized. The global router follows the repair
# incrementally (without it, its database callbacks crashed the first resize). It routes every
# net afresh first: the saved routes miss the antenna diodes added after detailed routing, and
# buffering stopped on them (RSZ-0074, a route to 3 of 4 pins). That route may end congested,
# since it serves only as the repair's estimate and as guides for the nets routed again.
# The level's own edits and the port delays come first: they change the database directly, and
# after the first incremental step the estimator kept their nets as invalid, on which the
# resizer's commands stop (EST-0104), estimated again or not.
if {[env_var_exists_and_non_empty ECO_EDIT_TCL]} {
    foreach script $::env(ECO_EDIT_TCL) {
        source $script
    }
}
# PORT DELAYS
# Delay cells at the ports that ECO_PORT_PLAN's plans name (port_cells.tcl). (insert_buffer
# stopped here with a floating-point exception in the detailed placer, which this session has
# not set up.)
if {[env_var_exists_and_non_empty ECO_PORT_PLAN]} {
    set port_hold_cells [insert_port_cells $::env(ECO_PORT_PLAN) $::env(ECO_PORT_CELL) eco_port_hold]
    eco_note "port delays: [llength $port_hold_cells] $::env(ECO_PORT_CELL) from $::env(ECO_PORT_PLAN)"
}
# KEPT CELLS
# ECO_KEEP (glob patterns) names cells of an earlier round that the repair leaves as they are:
# the AXI ports' delay cells, which the repair cannot time (port_hold.tcl), and the clock edits.
set kept_cells {}
if {[env_var_exists_and_non_empty ECO_KEEP]} {
    foreach inst [$block getInsts] {
        foreach pattern $::env(ECO_KEEP) {
            if {[string match $pattern [$inst getName]]} {
                $inst setDoNotTouch 1
                lappend kept_cells $inst
                break
            }
        }
    }
    if {[llength $kept_cells] == 0} {
        error "ECO: no cell matches ECO_KEEP ($::env(ECO_KEEP))"
    }
    eco_note "cells kept from the repair: [llength $kept_cells]"
}
# LONG NETS OVER THE SLEW LIMIT
# With ECO_SLEW_SPLIT set, buffers of that cell along the routed wire of each net over the slew
# limit in sign-off's parasitics (eco_slew_split.tcl).
if {[env_var_exists_and_non_empty ECO_SLEW_SPLIT]} {
    source [file join [file dirname [info script]] eco_slew_split.tcl]
}

global_route -allow_congestion
global_route -start_incremental
# The repair estimates nets from the global routes. With sign-off's parasitics loaded and no
# estimate, the nets that the repair made had none at all: in the first run it drove a new 900 um
# wire from a buf_1 and left 840 pins over the slew limit and setup at -4.15 ns (sign-off of
# top-8-eco). In the hybrid mode sign-off's parasitics are read again over the estimate: the
# resizer then estimates only the nets that it makes or changes.
# In the hybrid mode the nets that the repair makes or changes are estimated from placement
# (Steiner trees): with global-route estimates under sign-off's parasitics, the first slew repair
# stopped on a net whose global route reached one of its two pins (RSZ-0074, run top-8-r2).
if {$parasitics_mode eq "hybrid"} {
    estimate_parasitics -placement
    load_parasitics
} else {
    estimate_parasitics -global_routing
}
slack_summary "repair's view ($parasitics_mode)"
eco_note "margins of the slew and capacitance repair: $slew_margin% and $cap_margin%"

# Slew and capacitance first: the antenna diodes added after detailed routing load their nets.
# With ECO_REPAIR=none the round makes its edits alone: the repair's view reads the AXI read
# paths from clk_axi 0.3 to 0.5 ns worse than sign-off (no clock reconvergence credit with both
# corners loaded), and a round that only mends a few nets should not change others.
if {[env_var_exists_and_non_empty ECO_REPAIR] && $::env(ECO_REPAIR) eq "none"} {
    eco_note "repair: none (ECO_REPAIR)"
} else {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -match_cell_footprint -verbose
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal \
        -skip_pin_swap -match_cell_footprint -verbose
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -skip_buffer_removal \
        -match_cell_footprint -verbose
}
slack_summary "after the repair"
# The delay cells may move in legalisation like the repair's own cells; kept cells stay locked
# there as every unchanged cell does.
if {[info exists port_hold_cells]} {
    foreach cell $port_hold_cells {
        $cell setDoNotTouch 0
    }
}
foreach cell $kept_cells {
    $cell setDoNotTouch 0
}

# Only added and resized cells move: the others are locked around legalisation. Tie cells keep
# a site free on each side, as in the flow (npc.2 beside some cells).
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $name
        }
    } else {
        lappend changed $name
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose
eco_note "cells added or resized: [llength $changed]"

# NETS TO ROUTE AGAIN
# Every net on an added, resized or moved cell, and every net whose pins changed.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $places_before $name]
        || [dict get $places_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]}]
    if {$moved || $name in $changed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
# GLOBAL ROUTE
# The incremental global route may end congested: its guides only lead the detailed router,
# which judges the wires itself. The detailed route runs in a session of its own
# (eco_route.tcl).
# The incremental route can stop inside the tool's maze router (GRT-0183, heap underflow, runs
# top-8-r9 and top-8-r11), a fault of the installed OpenROAD. A fresh global route of every net
# after it did not serve: in top-8-r10 the detailed route then left a net open (DRT-0206), and in
# top-8-r11 the fresh route stopped too (GRT-0172). The session stops there.
global_route -end_incremental -allow_congestion

# The touched nets lose whatever wire they have only now: before the incremental global route
# they had none, but after it some had wires that the detailed router refused as non-orthogonal
# (DRT-1010).
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
eco_note "nets routed again: [dict size $touched] ($destroyed had wires after the global route)"

# The wire of every untouched net, so that the detailed route's changes to them show
set lengths [open $::env(RESULTS_DIR)/eco_untouched.txt w]
# Nets that the level's own edits removed are left out.
foreach name [dict keys $lengths_before] {
    if {![dict exists $touched $name] && [$block findNet $name] ne "NULL"} {
        puts $lengths "$name [dict get $lengths_before $name]"
    }
}
close $lengths
write_db $::env(RESULTS_DIR)/eco_repaired.odb
eco_note "written: $::env(RESULTS_DIR)/eco_repaired.odb"
close $report
