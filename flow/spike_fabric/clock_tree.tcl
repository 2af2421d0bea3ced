source [file join [file dirname [info script]] .. common tie_padding.tcl]
source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] clock_buffers.tcl]

# ROOT
# The clock pin sits on the notch's west edge. A buffer beside it drives the trunk.
set clock_pin [$block findBTerm i_clk]
set clock_net [$clock_pin getNet]
set pin_box [$clock_pin getBBox]
set pin_x [expr {[microns [$pin_box xMin]] - 20.0}]
set pin_y [microns [$pin_box yMin]]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
    $iterm disconnect
}
set root_net [clock_buffer_at clock_root $clock_net $pin_x $pin_y]

# HELD PINS
# The routers, the AXI clock gate, the tables and the PHY join the tree after it is built, at the
# arrivals that they need (clock_sinks.tcl).
set ::held_clock_pins {}
set registers {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(sky130_sram_2kbyte_1rw1r_32x512_8|link_phy|spike_router|sky130_fd_sc_hd__sdlclkp_\d+)$} $master]} {
        lappend ::held_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    } else {
        lappend registers $iterm
    }
}
if {[llength $::held_clock_pins] != 22} {
    error "expected 16 table clock pins, the PHY's, four routers' and the AXI gate's, found [llength $::held_clock_pins]"
}

# TRUNK
# North from the pin into the band above the routers, then west to the middle of the row, in
# stages of at most 300 um.
set router_pins {}
for {set column 0} {$column < 4} {incr column} {
    set box [[[$block findInst u_router$column] findITerm i_clk] getBBox]
    lappend router_pins [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set trunk_y [expr {$router_y + $router_height + 15.0}]
set row_middle [expr {([lindex $router_pins 0] + [lindex $router_pins 3]) / 2}]
set trunk_net [clock_line clock_trunk $root_net [list $pin_x $pin_y $pin_x $trunk_y $row_middle $trunk_y]]

# BALANCED BRANCHES
# Two halves and then four columns, at equal distances, so that each column node sees the same
# delay from the pin.
set west_middle [expr {([lindex $router_pins 0] + [lindex $router_pins 1]) / 2}]
set east_middle [expr {([lindex $router_pins 2] + [lindex $router_pins 3]) / 2}]
set west_net [clock_line clock_west $trunk_net [list $row_middle $trunk_y $west_middle $trunk_y]]
set east_net [clock_line clock_east $trunk_net [list $row_middle $trunk_y $east_middle $trunk_y]]
set ::clock_columns {}
foreach column {0 1 2 3} half [list $west_net $west_net $east_net $east_net] \
        middle [list $west_middle $west_middle $east_middle $east_middle] {
    set x [lindex $router_pins $column]
    lappend ::clock_columns [clock_line clock_column$column $half [list $middle $trunk_y $x $trunk_y]]
}

# REGISTER GROUPS
# Each column has a north and a south group, and the PHY corner east of the last channel a group
# of its own. The tree builder makes a tree under each group root. A tree over both bands of a
# column crossed its router off the met4 corridors and overflowed there, so the south group's
# root is fed down the corridor nearest the router's clock pin, by a buffer on each side.
set router_master [$db findMaster spike_router]
set corridors {}
set west 0
foreach box [lsort -integer -index 0 [lmap box [$router_master getObstructions] {
        if {[[$box getTechLayer] getName] ne "met4"} continue
        list [$box xMin] [$box xMax]
    }]] {
    lassign $box box_west box_east
    if {$box_west > $west} {
        lappend corridors [expr {[microns [expr {$west + $box_west}]] / 2}]
    }
    set west [expr {max($west, $box_east)}]
}
if {[llength $corridors] == 0} {
    error "the router's abstract has no met4 corridor"
}
set south_y [expr {$router_y - 15.0}]
set ::clock_groups {}
set ::clock_group_places {}
for {set column 0} {$column < 4} {incr column} {
    set x [lindex $router_pins $column]
    set corridor_x ""
    foreach centre $corridors {
        set centre [expr {$router_x($column) + $centre}]
        if {$corridor_x eq "" || abs($centre - $x) < abs($corridor_x - $x)} {
            set corridor_x $centre
        }
    }
    set column_net [lindex $::clock_columns $column]
    lappend ::clock_groups [clock_buffer_at clock_group$column $column_net $x $trunk_y]
    lappend ::clock_group_places [list clock_group$column $x $trunk_y]
    set feed_net [clock_buffer_at clock_feed$column $column_net $corridor_x $trunk_y]
    lappend ::clock_groups [clock_buffer_at clock_group${column}_south $feed_net $corridor_x $south_y]
    lappend ::clock_group_places [list clock_group${column}_south $corridor_x $south_y]
}

# The PHY corner's node is fed from the east half back along the trunk, so that its registers
# share most of their path with the columns' and meet them with a few stages at most.
set ::clock_corner [clock_line clock_corner $east_net [list $east_middle $trunk_y $pin_x $trunk_y]]
lappend ::clock_groups [clock_buffer_at clock_group_corner $::clock_corner $pin_x $trunk_y]
lappend ::clock_group_places [list clock_group_corner $pin_x $trunk_y]

foreach iterm $registers {
    lassign [lmap value [[$iterm getInst] getLocation] {microns $value}] x y
    set group 8
    for {set column 0} {$column < 4} {incr column} {
        if {$x < $router_x($column) + $router_width + $channel_limit / 2} {
            set group [expr {2 * $column + ($y < $router_y ? 1 : 0)}]
            break
        }
    }
    $iterm connect [lindex $::clock_groups $group]
}

# TREE BUILDER
# Only the groups and the AXI gate's output get trees; the trunk stays as built here. Leaf
# clusters of at most 12 registers within 40 um aim the leaf slew at 135 ps at tt, where the
# builder's defaults reached 146 ps at a read register of table 3 (sign-off of rebuild-09deb53).
set gate_net ""
foreach held $::held_clock_pins {
    lassign $held inst_name pin
    if {$pin eq "CLK"} {
        set gate_net [[[$block findInst $inst_name] findITerm GCLK] getNet]
    }
}
set tree_nets [lmap net [concat $::clock_groups [list $gate_net]] {$net getName}]
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 40 \
    -distance_between_buffers 300 -clk_nets $tree_nets]
puts "clock tree: [llength $registers] registers in nine groups, trees on $tree_nets"
