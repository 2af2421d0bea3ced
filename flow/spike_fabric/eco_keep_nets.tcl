# NETS OF THE KEPT CELLS
# Sourced by flow/common/eco.tcl (ECO_EDIT_TCL) before its repair. The cells that ECO_KEEP names
# (the AXI ports' delay cells) are don't-touch during the repair, and the resizer stops with
# RSZ-3006 when it would put a buffer before one of their pins; it skips a don't-touch net. With
# the second round's margins (40% below the slew limit) repair_design chose such a net on
# top-s17's first-round layout (net8737 into port_hold_79_0/A) and stopped. So every signal net
# on a pin of a kept cell is don't-touch during the repair too, and is released when the
# session reports its figures after the repair (a trace on eco.tcl's slack_summary), so that the
# routed layout carries no such mark. The nets are listed in eco_keep_nets.txt with their worst
# slew in sign-off's parasitics; the session stops when ECO_KEEP is unset or names no cell.

if {![env_var_exists_and_non_empty ECO_KEEP]} {
    error "eco_keep_nets: ECO_KEEP names no cells"
}
set keep_nets {}
foreach inst [$block getInsts] {
    set kept 0
    foreach pattern $::env(ECO_KEEP) {
        if {[string match $pattern [$inst getName]]} {
            set kept 1
            break
        }
    }
    if {!$kept} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        if {$net ni $keep_nets} {
            lappend keep_nets $net
        }
    }
}
if {[llength $keep_nets] == 0} {
    error "eco_keep_nets: no signal net on a cell that ECO_KEEP ($::env(ECO_KEEP)) names"
}
set keep_stream [open $::env(RESULTS_DIR)/eco_keep_nets.txt w]
foreach net $keep_nets {
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
        error "eco_keep_nets: the timer has no net [$net getName]"
    }
    set worst 0.0
    foreach pin [get_pins -of_objects $sta_net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    puts $keep_stream "[$net getName] [format %.4f $worst]"
    $net setDoNotTouch 1
}
close $keep_stream
eco_note "kept cells' nets held from the repair: [llength $keep_nets] (eco_keep_nets.txt)"

proc eco_keep_nets_release {command code result op} {
    if {[lindex $command 1] ne "after the repair"} {
        return
    }
    foreach net $::keep_nets {
        $net setDoNotTouch 0
    }
    eco_note "kept cells' nets released after the repair: [llength $::keep_nets]"
}
trace add execution slack_summary leave eco_keep_nets_release
