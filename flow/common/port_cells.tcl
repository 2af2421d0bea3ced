# PORT DELAY CELLS
# Delay cells between each planned port and its own cell, made in the database directly, beside
# that cell, joined to the supplies, and kept from repair (dont_touch). Legalisation places them
# with the other new cells. Every file that plans matches (port_hold.tcl's) holds a line per port: the port, the
# number of cells, and the slack before and after. Each port gets the largest number that any
# plan asks for. An input's net drives the chain, whose last cell drives the input's buffer. An
# output's buffer keeps driving the port's wire, and the chain goes in front of it: behind it,
# the slew repair made the last delay cell a buffer (run top-8-r2). Returns the cells.
proc insert_port_cells {plans cell_name prefix} {
    set block [ord::get_db_block]
    set plan_files [lsort [glob -nocomplain {*}$plans]]
    if {[llength $plan_files] == 0} {
        error "port cells: no port plan matches $plans"
    }
    set port_cells [dict create]
    foreach file $plan_files {
        set stream [open $file]
        while {[gets $stream line] >= 0} {
            if {[llength $line] < 4 || ![string is integer -strict [lindex $line 1]]} {
                error "port cells: unreadable line in $file: $line"
            }
            lassign $line port count
            if {![dict exists $port_cells $port] || [dict get $port_cells $port] < $count} {
                dict set port_cells $port $count
            }
        }
        close $stream
    }
    set delay_master [[ord::get_db] findMaster $cell_name]
    if {$delay_master eq "NULL"} {
        error "port cells: no cell $cell_name"
    }
    set cells {}
    set ports 0
    dict for {port count} $port_cells {
        if {$count == 0} {
            continue
        }
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "port cells: no port $port"
        }
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] != 1} {
            error "port cells: port $port has [llength $iterms] cells on its net, not one"
        }
        set port_iterm [lindex $iterms 0]
        lassign [[$port_iterm getInst] getLocation] x y
        incr ports
        if {[$bterm getIoType] eq "OUTPUT"} {
            set inputs {}
            foreach iterm [[$port_iterm getInst] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                error "port cells: the cell of port $port has [llength $inputs] inputs, not one"
            }
            set end_iterm [lindex $inputs 0]
        } else {
            set end_iterm $port_iterm
        }
        set previous [$end_iterm getNet]
        for {set k 0} {$k < $count} {incr k} {
            set cell [odb::dbInst_create $block $delay_master "${prefix}_${ports}_$k"]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $previous
            set previous [odb::dbNet_create $block "${prefix}_${ports}_${k}_net"]
            [$cell findITerm X] connect $previous
            lappend cells $cell
        }
        $end_iterm disconnect
        $end_iterm connect $previous
    }
    # Supplies first: global_connect passes don't-touch cells by, and on top-s16a the 155 cells
    # made don't-touch at once kept their 620 supply pins on no net (sign-off's grid and drop).
    global_connect
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "port cells: [$cell getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
        $cell setDoNotTouch 1
    }
    puts "port cells: [llength $cells] $cell_name on $ports ports from [llength $plan_files] plans"
    return $cells
}
