# THE FLOW'S GLOBAL-ROUTE SLACK AGAINST SIGN-OFF'S
# A diagnostic report, not a check. It times end points of the top in one of two ways, one
# OpenROAD session each, at the corner of COR_LIBS in the mode of COR_SDC:
#
#   COR_PARASITICS=<spef>   a routed database with sign-off's SPEF of it; without COR_PINS it
#                           writes the COR_COUNT worst setup end points
#   COR_PARASITICS=global_routing
#                           the flow's global-route database (5_1_grt.odb) with the flow's own
#                           estimate from its global routes and the platform's wire RC, as the
#                           flow's repair after global routing timed it; with COR_PINS it times
#                           those end points
#
#   COR_DB        the database
#   COR_SDC       the mode's SDC
#   COR_LIBS      the Liberty files of the corner, separated by spaces
#   COR_PINS      a file of end points, one a line (the first field of a line of COR_OUT)
#   COR_COUNT     end points to list (default 20)
#   COR_OUT       the file to write: "pin setup-slack-ns" a line
#   PLATFORM_DIR  the flow's sky130hd platform folder, for its wire RC (setRC.tcl)
#
#   openroad -exit -no_init scripts/grt_vs_signoff.tcl
#
# `make top-correlation` runs both and joins them (scripts/grt_vs_signoff.py). It stops with a
# non-zero status when a setting or file is missing, when the database has no global routes
# for the estimate, and when an end point is not found or has no timed path.
foreach name {COR_DB COR_SDC COR_LIBS COR_PARASITICS COR_OUT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "grt_vs_signoff: $name is not set"
        exit 1
    }
}
foreach lib $::env(COR_LIBS) {
    read_liberty $lib
}
read_db $::env(COR_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(COR_PARASITICS) eq "global_routing"} {
    if {![grt::have_routes]} {
        puts "grt_vs_signoff: $::env(COR_DB) holds no global routes"
        exit 1
    }
    estimate_parasitics -global_routing
} else {
    if {![file exists $::env(COR_PARASITICS)]} {
        puts "grt_vs_signoff: no file $::env(COR_PARASITICS)"
        exit 1
    }
    read_spef $::env(COR_PARASITICS)
}
set clock_tree_built 1
source $::env(COR_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(COR_OUT) w]
if {[info exists ::env(COR_PINS)] && $::env(COR_PINS) ne ""} {
    set in [open $::env(COR_PINS)]
    set count 0
    foreach line [split [read $in] "\n"] {
        if {[string trim $line] eq ""} continue
        set name [lindex $line 0]
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] != 1} {
            puts "grt_vs_signoff: end point $name not found in $::env(COR_DB)"
            exit 1
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            puts "grt_vs_signoff: no timed path to $name"
            exit 1
        }
        puts $out [format "%s %.3f" $name $slack]
        incr count
    }
    close $in
    if {$count == 0} {
        puts "grt_vs_signoff: no end point in $::env(COR_PINS)"
        exit 1
    }
} else {
    set wanted 20
    if {[info exists ::env(COR_COUNT)] && $::env(COR_COUNT) ne ""} {
        set wanted $::env(COR_COUNT)
    }
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $wanted \
                          -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_full_name [$path_end pin]] [$path_end slack]]
    }
    set ends [lsort -real -index 1 $ends]
    if {[llength $ends] < $wanted} {
        puts "grt_vs_signoff: [llength $ends] end points timed, $wanted wanted"
        exit 1
    }
    foreach item [lrange $ends 0 [expr {$wanted - 1}]] {
        # PathEnd slacks are in seconds
        puts $out [format "%s %.3f" [lindex $item 0] [expr {[lindex $item 1] * 1e9}]]
    }
}
close $out
puts "grt_vs_signoff: wrote $::env(COR_OUT)"
