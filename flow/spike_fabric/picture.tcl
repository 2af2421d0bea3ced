read_db $::env(PICTURE_DATABASE)

# VIEW
# Cells, macros and the PHY halo. Units of the top are highlighted by the names that their
# flops keep: lookup sides, inject merges, port-0 registers, edge merge, split and west link,
# lanes, and the AXI slave with the registers, tick and reset.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set units {
    0 {u_lookup*}
    1 {u_table*.u_port0.*}
    2 {u_inject*}
    3 {u_north_* u_south_* u_west_*}
    4 {g_lane*}
    5 {u_axi_* u_register_file.* u_tick_control.* u_reset_sync.*}
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach {group patterns} $units {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                gui::highlight_inst [$inst getName] $group
                break
            }
        }
    }
}

set die [[ord::get_db_block] getDieArea]
set width [expr {[$die dx] / 1000.0}]
save_image -area [list 0 0 $width [expr {[$die dy] / 1000.0}]] -resolution [expr {$width / 1600.0}] $::env(PICTURE_FILE)
