source [file join [file dirname [info script]] geometry.tcl]

# INJECTION PLACEMENT
# Each lookup side's registers go into the band beside its table's read port, and each inject
# merge's registers into the north band beside its router's inject pins, so that no path of the
# injection crosses the router row more than once (specification, Injection, row rule). The
# west link's slices and the port-0 stages' control registers are held on their side as well:
# left free, the placer drew the west lane's receive FIFO to router 0 and split it across the
# row, and put some port-0 control registers of the south tables in the north band (178 end
# points crossed twice on the first placement of the split injection). The units of the PHY
# region stay free: held there, they put the south split's ready loop and the AXI paths 3.5 ns
# short at placement.
# Flat synthesis keeps names on registers only. They are placed here in a grid and held (FIRM)
# through global placement, which then draws the logic between them to their side.
# post_global_place.tcl frees them again. The placer's own regions are not used: in a region it
# counts every macro of the core against the region's free area (GPL-0302, then GPL-0304).
set side_west 120.0
set side_east 560.0
set side_rows 12
set merge_west 230.0
set merge_east 550.0
set merge_rows 27
set router_top [expr {$router_y + $router_height}]

proc row_orient {y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == round($y * $dbu)} {
            return [$row getOrient]
        }
    }
    error "no row at $y"
}

proc bit_of {name} {
    if {[regexp {\\\[(\d+)\\\][^\[]*$} $name -> bit]} {
        return $bit
    }
    return -1
}

proc hold_in_band {name x0 y0 x1 rows patterns row_height site_width {order bit}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
                lappend flops [list [bit_of [$inst getName]] [$inst getName] $inst]
                break
            }
        }
    }
    if {[llength $flops] == 0} {
        error "$name: no register matches $patterns"
    }
    set flops [lsort -index 1 $flops]
    if {$order eq "bit"} {
        set flops [lsort -integer -index 0 $flops]
    }
    set columns [expr {int(ceil(double([llength $flops]) / $rows))}]
    set rows [expr {int(ceil(double([llength $flops]) / $columns))}]
    set pitch [snap [expr {($x1 - $x0) / $columns}] 0 $site_width down]
    # Odd rows sit half a pitch east, so that the flops' met1 obstructions do not stand in
    # columns through every row: in columns they left the global router 9 to 13 horizontal
    # tracks a tile across u_inject3's rows, against about 22 beside them (grt-side-3).
    set half_pitch [snap [expr {$pitch / 2}] 0 $site_width down]
    set widest 0
    set index 0
    foreach entry $flops {
        set inst [lindex $entry 2]
        set row [expr {$index % $rows}]
        set x [expr {$x0 + ($index / $rows) * $pitch + ($row % 2) * $half_pitch}]
        set y [expr {$y0 + $row * $row_height}]
        $inst setOrient [row_orient $y]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        set widest [expr {max($widest, [[$inst getMaster] getWidth] / double($dbu))}]
        incr index
    }
    if {$widest > $pitch} {
        error "$name: a register of $widest um is wider than the grid's pitch of $pitch um"
    }
    puts [format "%s: %d registers held in %d columns of %.2f um from %.2f %.2f" $name [llength $flops] $columns $pitch $x0 $y0]
}

for {set column 0} {$column < 4} {incr column} {
    set north [expr {2 * $column}]
    set south [expr {$north + 1}]
    set x0 [snap [expr {$table_x($column) + $side_west}] $core_x $site_width]
    set x1 [expr {$table_x($column) + $side_east}]
    set top [expr {[snap $north_table_y $core_y $row_height down] - $row_height}]
    hold_in_band lookup$north $x0 [expr {$top - $side_rows * $row_height}] $x1 $side_rows u_lookup$north.* \
        $row_height $site_width
    set bottom [expr {[snap $south_top $core_y $row_height up] + $row_height}]
    hold_in_band lookup$south $x0 $bottom $x1 $side_rows u_lookup$south.* \
        $row_height $site_width
    set x0 [snap [expr {$router_x($column) + $merge_west}] $core_x $site_width]
    set x1 [expr {$router_x($column) + $merge_east}]
    set bottom [expr {[snap $router_top $core_y $row_height up] + $row_height}]
    hold_in_band inject$column $x0 $bottom $x1 $merge_rows u_inject$column.* \
        $row_height $site_width
}

# PORT-0 CONTROL
# Each stage's control registers beside the table's west edge, at the rows of csb0 and web0.
# registers.tcl moves the stage's registers at SRAM pins beside their pins afterwards.
set pin_offset 45.0
for {set table 0} {$table < 8} {incr table} {
    set column [expr {$table / 2}]
    set x0 [snap [expr {$table_x($column) - 70.0}] $core_x $site_width]
    set x1 [expr {$table_x($column) - 8.0}]
    if {$table % 2 == 0} {
        set pin_y [expr {$north_table_y + $table_height - $pin_offset}]
    } else {
        set pin_y [expr {$south_table_y + $pin_offset}]
    }
    set y0 [snap [expr {$pin_y - 4 * $row_height}] $core_y $row_height]
    set prefix u_table$table.u_port0
    hold_in_band port$table $x0 $y0 $x1 8 [list $prefix.go* $prefix.write* $prefix.read_in_flight* \
        $prefix.o_done*] $row_height $site_width name
}

# WEST LINK
# Its two register stages in each direction in the south band, in the top rows between the south
# lookup sides of columns 1 and 2 (the stages next to u_router0: u_west_tx_slice0 and
# u_west_rx_slice1) and of columns 2 and 3 (the stages next to the lane: u_west_tx_slice1 and
# u_west_rx_slice0). u_router0 takes the link's receive data on the south half of its west edge.
# Held in the north band with slice 0 of both directions at the west stage, the receive bus ran
# the band three times and the band's east-west nets doubled (453 at x = 2,150 um against 215
# before the split): global routing did not converge (grt-side-1 and grt-side-2).
set slice_rows 12
set slice_top [expr {[snap $router_y $core_y $row_height down] - $row_height}]
set slice_bottom [expr {$slice_top - $slice_rows * $row_height}]
foreach stage {west east} column {1 2} patterns {
    {u_west_tx_slice0.* u_west_rx_slice1.*}
    {u_west_tx_slice1.* u_west_rx_slice0.*}
} {
    set x0 [snap [expr {$table_x($column) + $side_east + 30.0}] $core_x $site_width]
    set x1 [expr {$table_x([expr {$column + 1}]) + $side_west - 30.0}]
    hold_in_band link_$stage $x0 $slice_bottom $x1 $slice_rows $patterns $row_height $site_width
}

# LANE RECEIVERS
# The receivers of lanes 0 and 2 in the neck, east of u_router3 and south of the notch's corner,
# where a path counts on neither side of the row. Both feed units in the south band (the west
# link's east stage and the south split). Left free, the placer drew lane 2's receiver 300 um
# into the bands and split it across the row: 240 end points of its FIFO were crossed three
# times on the first placement with the west link in the south band (attempt 8).
set neck_x0 [snap [expr {$router_x(3) + $router_width + 4.0}] $core_x $site_width up]
set neck_x1 [expr {$notch_x - 6.0}]
set lane_rows 39
set lane_bottom [expr {[snap $south_top $core_y $row_height up] + $row_height}]
foreach lane {2 0} {
    set pattern [string map [list @ $lane] {g_lane\\\[@\\\].u_lane.u_receive.*}]
    hold_in_band lane$lane $neck_x0 $lane_bottom $neck_x1 $lane_rows [list $pattern] \
        $row_height $site_width
    set lane_bottom [expr {$lane_bottom + ($lane_rows + 2) * $row_height}]
}

# REGISTER FILE
# North of the band, east of u_table6, where the band meets the neck. Left free, 263 of its 458
# registers stood in the north band around u_inject3 and u_lookup6, the band's most crowded
# stretch (the global-route probe of attempt 8 put 583 of the band's 959 overflow between
# x = 3,000 and 3,400 um).
set file_x0 [snap [expr {$table_x(3) + $table_width + 8.0}] $core_x $site_width up]
set file_x1 [expr {$notch_x + 96.0}]
# In 30 rows (top-side-14) the grid's bottom rows and the logic that gathered at them reached
# 0.72 to 0.95 of the sites in 20 um bins, and detailed routing was left with about 490 shorts
# and spacing faults between x = 3,600 and 3,720 um, y = 1,180 and 1,225 um, under the grid's
# south-west corner, from its 14th iteration on. 45 rows take the flops from 43% to 29% of the
# grid's area.
set file_rows 45
set file_bottom [expr {[snap $north_table_y $core_y $row_height up] + $row_height}]
hold_in_band register_file $file_x0 $file_bottom $file_x1 $file_rows [list u_register_file.*] \
    $row_height $site_width
