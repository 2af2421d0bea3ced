# MACRO OUTPUTS OVER THEIR CAPACITANCE LIMIT
# Sourced by flow/common/eco.tcl (ECO_EDIT_TCL) before its repair, with sign-off's parasitics of
# the layout loaded. The tables' read-data pins may drive 27.56 fF (their Liberty's limit and the
# end of its delay tables). The repair leaves a macro's output net over that limit: on top-s17's
# routed layout u_table6.u_sram/dout1[13] drove 28.88 fF in sign-off's extraction, and the first
# ECO round's repair read it still over the limit after repair_design. Here each macro output
# pin over its limit gets a buffer beside it, which takes the pin's loads and wire. The session
# stops on a report line that it cannot read, and when it finds no macro output net.

set macro_load_buffer sky130_fd_sc_hd__buf_4

# Each macro output net is judged on its own (report_check_types -net, worst over the corners).
# The violator lists (report_check_types -violators, sta::max_capacitance_violation_count) leave
# such a pin out: on top-s17's first-round layout they named no pin while the same session's
# report of the net read u_table6.u_sram/dout1[13] at 28.49 fF against 27.56 (VIOLATED), as
# sign-off did.
proc macro_load_violators {} {
    set pins {}
    set file $::env(RESULTS_DIR)/eco_capacitance_macro_nets.txt
    set log [open $file w]
    set judged 0
    foreach cell [get_cells *] {
        if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            sta::redirect_string_begin
            report_check_types -max_capacitance -net $net -digits 6 -no_line_splits
            set text [sta::redirect_string_end]
            puts $log $text
            incr judged
            foreach line [split $text \n] {
                if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\((VIOLATED|MET)\)} $line -> name state]} {
                    if {$state eq "VIOLATED" && $name ni $pins} {
                        lappend pins $name
                    }
                } elseif {![regexp {^\s*$|^max capacitance$|^Pin\s+Limit\s+Cap\s+Slack$|^-+$} $line]} {
                    close $log
                    error "eco_macro_loads: unread line in the capacitance report of [get_full_name $net]: $line"
                }
            }
        }
    }
    close $log
    if {$judged == 0} {
        error "eco_macro_loads: no macro output net found"
    }
    eco_note "macro loads: $judged macro output nets judged, [llength $pins] over their capacitance limit"
    return $pins
}

proc macro_load_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro_load_split 0
set macro_load_left {}
foreach pin [macro_load_violators] {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
        error "eco_macro_loads: no instance $inst_name"
    }
    if {![[$inst getMaster] isBlock]} {
        # not a macro's pin: repair_design and the slew splits see to it
        continue
    }
    set driver [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$driver eq "NULL"} {
        error "eco_macro_loads: no pin $pin"
    }
    set net [$driver getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        lappend macro_load_left $pin
        continue
    }
    # A buffer beside the pin takes every load (antenna diodes stay), so that the pin drives
    # only its short wire to the buffer; the buffer drives the net's old wire.
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
        lappend loads $iterm
    }
    if {[llength $loads] == 0} {
        lappend macro_load_left $pin
        continue
    }
    lassign [macro_load_centre $driver] dx dy
    set name eco_macro_load_$macro_load_split
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_load_buffer] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
    }
    # legalisation moves it to the nearest free site outside the macro
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    eco_note "macro loads: $pin over its capacitance limit; its [llength $loads] loads moved to $name"
    incr macro_load_split
}
eco_note "macro loads: $macro_load_split macro output nets split; left: [llength $macro_load_left] $macro_load_left"
