# SCAN INPUT 3 OF THE TOP'S SECOND ECO
# Sourced by flow/common/eco.tcl (ECO_EDIT_TCL) before its repair, on the layout of the first
# ECO, after eco_clock.tcl. It names the cells and nets of that layout and stops the session if
# they are not there as expected.
#
# After the second ECO of top-8-r6, sign-off read -0.052 ns of setup at ss on the path from
# i_scan_in[3] to the scan input of g_lane[3].u_lane.u_receive.word[0], the first register of
# top chain 3 (func mode). The input's buffers run from the port's buffer at x = 3,821 um west
# to place19990 at x = 1,149 um and back east to the register at x = 4,473 um: about 6.3 mm of
# wire and 5.7 ns at ss, where the register stands 940 um from place19994, the second buffer
# behind the port. The register's scan input moves to the output of place19994, and the seven
# buffers behind it, with the antenna diodes on their nets, go. The repair that follows sizes
# and buffers the new net and mends the hold that the shorter path may miss.

set first [eco_clock_inst {g_lane\[3\].u_lane.u_receive.word\[0\]$_DFF_PN0_}]
set keep [eco_clock_inst place19994]
set scan_pin [$first findITerm SCD]
set source_net [eco_clock_net $keep X]
# From the register back to place19994: each net with one driver and one load besides diodes
set chain {}
set nets {}
set diodes {}
set net [$scan_pin getNet]
while {$net ne $source_net} {
    if {$net eq "NULL" || [llength $chain] > 8} {
        error "eco_scan_input: the scan input of [$first getName] does not lead back to [$keep getName]"
    }
    lassign [eco_net_parts $net] driver_pin net_diodes net_loads
    set driver [expr {$driver_pin eq "NULL" ? "NULL" : [$driver_pin getInst]}]
    set diodes [concat $diodes $net_diodes]
    if {$driver eq "NULL" || [llength $net_loads] != 1 || [llength [$net getBTerms]] > 0
            || ![string match sky130_fd_sc_hd__buf_* [[$driver getMaster] getName]]} {
        error "eco_scan_input: [$net getName] is not a buffer's net with one load"
    }
    lappend chain $driver
    lappend nets $net
    set net [[$driver findITerm A] getNet]
}
if {[llength $chain] != 7} {
    error "eco_scan_input: [llength $chain] buffers between [$keep getName] and [$first getName], not 7"
}
foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $chain
            && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        error "eco_scan_input: [$source_net getName] has another load, [[$iterm getInst] getName]"
    }
}
$scan_pin disconnect
$scan_pin connect $source_net
set names [lmap inst $chain { $inst getName }]
foreach inst $chain {
    odb::dbInst_destroy $inst
}
set renamed [eco_remove_diodes $block $diodes]
foreach net $nets {
    odb::dbNet_destroy $net
}
eco_note "scan input edit: [$first getName]/SCD moved to the output of [$keep getName]; removed buffers [join $names {, }], [llength $diodes] antenna diodes ($renamed renamed) and [llength $nets] nets"
