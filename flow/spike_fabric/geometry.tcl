set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Rounds a coordinate onto a grid that starts at origin: down, up or to the nearest step.
proc snap {value origin step {direction nearest}} {
    set steps [expr {($value - $origin) / $step}]
    switch $direction {
        down { set steps [expr {floor($steps + 1e-6)}] }
        up { set steps [expr {ceil($steps - 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$origin + $steps * $step}]
}

# OUTLINE
# The notch corner is the inner vertex of the die outline, at a fifth of the length and half the
# height from the south-east corner.
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set notch_x $die_width
set notch_y $die_height
set outline [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [odb::Points_size $outline]} {incr i} {
    set x [microns [[odb::Points_get $outline $i] getX]]
    set y [microns [[odb::Points_get $outline $i] getY]]
    if {$x > 0 && $x < $notch_x} { set notch_x $x }
    if {$y > 0 && $y < $notch_y} { set notch_y $y }
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_x [microns [[$block getCoreArea] xMin]]
set core_y [microns [[$block getCoreArea] yMin]]
set rows_top $core_y
foreach row [$block getRows] {
    set rows_top [expr {max($rows_top, [microns [[$row getBBox] yMax]])}]
}

# MACRO MASTERS
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [master_size spike_router] router_width router_height
lassign [master_size sky130_sram_2kbyte_1rw1r_32x512_8] table_width table_height
lassign [master_size link_phy] phy_width phy_height

# COLUMNS
# Four routers in a west-east row, 40 um apart at most, and the neck of about 150 um between
# u_router3 and the PHY region, which starts at the notch's west edge.
set channel_limit 40.0
set neck 150.0
set column_pitch [snap [expr {$router_width + $channel_limit}] 0 $site_width down]
set row_length [expr {3 * $column_pitch + $router_width}]
set first_column [snap [expr {$notch_x - $neck - $row_length}] $core_x $site_width]
set table_inset [snap [expr {($router_width - $table_width) / 2}] 0 $site_width]
for {set r 0} {$r < 4} {incr r} {
    set router_x($r) [expr {$first_column + $r * $column_pitch}]
    set table_x($r) [expr {$router_x($r) + $table_inset}]
}

# MACRO ROWS
# Each table leaves a strip of 15 rows (40.8 um) to the die edge for its port-0 stage. A table
# edge 0.8 um past a line of the 6.9 um routing grid routes cleanly, and both edges cannot be,
# since a table is 416.54 um high. The south table aligns the edge that faces the router. The
# north table aligns its port-0 edge, which faces the strip that also carries the AXI bus:
# aligned to the router instead, that edge lay 1.74 um past a line and kept 189 of overflow.
# The router sits near the middle between the two tables.
set strip_rows 15
set routing_grid 6.9
set grid_offset 0.8
set south_top [snap [expr {$core_y + $strip_rows * $row_height + $table_height - $grid_offset}] 0 $routing_grid up]
set south_top [expr {$south_top + $grid_offset}]
set south_table_y [expr {$south_top - $table_height}]
set north_table_top [snap [expr {$rows_top - $strip_rows * $row_height - $grid_offset}] 0 $routing_grid down]
set north_table_top [expr {$north_table_top + $grid_offset}]
set north_table_y [expr {$north_table_top - $table_height}]
# The router row sits ten rows south of the middle. Every bus into the PHY corner runs east
# through the north band, which overflowed in global routing while the south band was nearly
# empty.
set north_shift [expr {10 * $row_height}]
set router_y [snap [expr {($south_top + $north_table_y - $router_height) / 2 - $north_shift}] $core_y $row_height]

# PHY
# East edge of the PHY 25 um (its halo) from the die edge, which leaves the lane corridor.
# Vertically it is centred on the rows north of the notch, on the row grid.
set phy_halo 25.0
set phy_x [snap [expr {$die_width - $phy_halo - $phy_width}] $core_x $site_width down]
set notch_rows_bottom [snap $notch_y $core_y $row_height up]
set phy_y [snap [expr {($notch_rows_bottom + $rows_top - $phy_height) / 2}] $core_y $row_height]
set phy_east [expr {$phy_x + $phy_width}]
set phy_top [expr {$phy_y + $phy_height}]
set corridor [list $phy_east [expr {$phy_y - $phy_halo}] $die_width [expr {$phy_top + $phy_halo}]]
