# ONE PATH WITH EXTRACTED AND WITH ESTIMATED PARASITICS
# A diagnostic report, not a check: it times one path of a routed layout twice in one OpenROAD
# session, first with the SPEF that sign-off extracted, then with the flow's placement estimate
# (Steiner trees and the platform's wire RC), and prints both paths stage by stage. It shows
# where an estimate of a net, which the ECO repair may use once it has touched the net, departs
# from the routed wire. One corner, that of ESV_LIBS.
#
#   ESV_DB       the routed database (6_final.odb)
#   ESV_SPEF     sign-off's SPEF of that database for the corner of ESV_LIBS
#   ESV_SDC      the mode's SDC (constraints/spike_fabric_func.sdc)
#   ESV_LIBS     the Liberty files of the corner, separated by spaces
#   ESV_FROM     the launching register; ESV_TO the capturing pin
#   ESV_THROUGH  pins the path must pass, separated by spaces (may be empty)
#   PLATFORM_DIR the flow's sky130hd platform folder, for its wire RC (setRC.tcl)
#
#   openroad -exit -no_init scripts/estimate_vs_spef.tcl
#
# It stops with a non-zero status when a setting is missing or no path matches (seen with a pin
# that does not exist).
foreach name {ESV_DB ESV_SPEF ESV_SDC ESV_LIBS ESV_FROM ESV_TO PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "estimate_vs_spef: $name is not set"
        exit 1
    }
}
foreach lib $::env(ESV_LIBS) {
    read_liberty $lib
}
read_db $::env(ESV_DB)
read_spef $::env(ESV_SPEF)
set clock_tree_built 1
source $::env(ESV_SDC)
set_propagated_clock [all_clocks]

# Names are given as they are; get_cells and get_pins read brackets as patterns.
proc esv_exact {name} {
    return [string map {[ \\[ ] \\]} $name]
}
set through {}
if {[info exists ::env(ESV_THROUGH)]} {
    foreach pin $::env(ESV_THROUGH) {
        lappend through -through [get_pins [esv_exact $pin]]
    }
}
proc esv_report {label} {
    global through
    set from [get_cells [esv_exact $::env(ESV_FROM)]]
    set to [get_pins [esv_exact $::env(ESV_TO)]]
    sta::redirect_string_begin
    report_checks -path_delay max -from $from {*}$through -to $to -fields {cap slew} -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        puts "estimate_vs_spef: no path found with $label"
        exit 1
    }
    puts "=== $label: slack $slack ns"
    puts $text
}
esv_report "sign-off's SPEF"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
esv_report "placement estimate"
