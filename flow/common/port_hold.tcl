# PORT HOLD PLAN
# Hold at a level's ports, timed as sign-off times it: one corner and one mode in a session, with
# the mode's own SDC and sign-off's parasitics of the layout, or on the tree's layout before
# routing with the placement estimate. The flow cannot time these paths
# itself where a generated clock is involved, since with both corners loaded OpenSTA gives a
# generated clock the slow corner's latency at the fast corner too.
#
# For each port that PLAN_PORTS names and whose hold slack lies under PLAN_MARGIN, delay cells
# (PLAN_CELL) go in one at a time where the ECO inserts them, until the slack reaches the margin
# or PLAN_MAX cells stand there: between an input and its buffer, and in front of an output's
# buffer, which keeps driving the port's wire (behind it, the ECO's slew repair made the last
# delay cell a buffer, run top-8-r2). The session writes one line
# per timed port to PLAN_OUT: the port, the number of cells, and the slack before and after in ns.
# A port that stays under the margin is written with the word 'short', and the session fails.
# The nets that the cells make have no parasitics here; a delay cell's own delay is most of the
# change.
#
# Run with 'openroad -exit'. Variables: PLAN_ODB, PLAN_SPEF (or PLATFORM_DIR), PLAN_LIBS (list), PLAN_SDC,
# PLAN_CORNER (the Liberty corner's name), PLAN_PORTS (patterns), PLAN_CELL, PLAN_MARGIN (ns),
# PLAN_MAX, PLAN_OUT.

source [file join [file dirname [info script]] timing_session.tcl]
open_timing_session {PLAN_ODB PLAN_LIBS PLAN_SDC PLAN_CORNER PLAN_PORTS PLAN_CELL PLAN_MARGIN PLAN_MAX
    PLAN_OUT} PLAN_LIBS PLAN_ODB PLAN_SPEF
set ::clock_tree_built 1
set SIGNOFF_CORNER $::env(PLAN_CORNER)
source $::env(PLAN_SDC)

set margin $::env(PLAN_MARGIN)
set cell [get_lib_cells */$::env(PLAN_CELL)]
if {[llength $cell] == 0} {
    error "port_hold: no cell $::env(PLAN_CELL)"
}
set cell [lindex $cell 0]

# The worst hold slack at a port in ns, or an empty string if no hold check reaches it
proc port_hold {port} {
    if {[get_property $port direction] eq "output"} {
        set paths [sta::find_timing_paths -path_delay min -to $port -group_path_count 1]
    } else {
        set paths [sta::find_timing_paths -path_delay min -from $port -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
        if {[$path is_unconstrained]} {
            continue
        }
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set ports [get_ports $::env(PLAN_PORTS)]
if {[llength $ports] == 0} {
    error "port_hold: no port matches $::env(PLAN_PORTS)"
}
set out [open $::env(PLAN_OUT) w]
set timed 0
set short 0
foreach port $ports {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port_hold: no terminal $name in the database"
    }
    set before [port_hold $port]
    if {$before eq ""} {
        continue
    }
    incr timed
    set slack $before
    set count 0
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        error "port_hold: port $name has [llength $iterms] cells on its net, not one"
    }
    set port_inst [[lindex $iterms 0] getInst]
    while {$slack < $margin && $count < $::env(PLAN_MAX)} {
        if {[get_property $port direction] eq "output"} {
            set buffer_input [get_pins -of_objects [get_cells [$port_inst getName]] -filter "direction == input"]
            if {[llength $buffer_input] != 1} {
                error "port_hold: the cell of $name has [llength $buffer_input] inputs, not one"
            }
            insert_buffer -load_pins $buffer_input -buffer_cell $cell -buffer_name port_hold \
                -net_name port_hold_net
        } else {
            set net [get_nets [[$bterm getNet] getName]]
            insert_buffer -net $net -buffer_cell $cell -buffer_name port_hold -net_name port_hold_net
        }
        incr count
        set slack [port_hold $port]
    }
    set line [format "%s %d %.3f %.3f" $name $count $before $slack]
    if {$slack < $margin} {
        append line " short"
        incr short
    }
    puts $out $line
}
close $out
puts "port_hold: $timed ports timed, [llength $ports] named, $short short of the margin"
if {$timed == 0} {
    error "port_hold: no hold check reaches the named ports"
}
if {$short > 0} {
    error "port_hold: $short ports stay under the margin of $margin ns"
}
