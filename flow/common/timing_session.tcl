# One corner's timing session of a layout, as sign-off times it: the named variables must be set,
# the Liberty files and the database are read, and then the SPEF, which names its own hierarchy
# divider, or without one the placement estimate with PLATFORM_DIR's wire RC. Returns what the
# parasitics are. libs, database, spef: the names of the environment variables.
proc open_timing_session {required libs database spef} {
    foreach name $required {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "[file tail [info script]]: $name is not set"
        }
    }
    foreach lib $::env($libs) {
        read_liberty $lib
    }
    read_db $::env($database)
    if {[info exists ::env($spef)] && $::env($spef) ne ""} {
        set parasitics $::env($spef)
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
        read_spef $parasitics
        sta::set_path_divider /
        return $parasitics
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    return "placement estimate"
}
