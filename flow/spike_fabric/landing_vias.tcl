# LANDING VIAS
# Where a met4 strap of the core grid runs over one of the PHY's supply pins, the grid's own via
# onto a met5 strap lies under the landing via array of that pin (supplies.tcl), and the cuts of
# the two merge into cuts too long and too close (via4.1_b, via4.2 in the first routed top).
# Every other via of the net between met4 and met5 that overlaps a landing via is removed; the
# landing via joins the same two straps. Sourced after the landing vias are made, and again by
# the ECO on layouts whose grid was built before this file existed.
proc via_layers {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getBlockVia]
    }
    return [list [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc remove_vias_under_landings {} {
    set block [ord::get_db_block]
    set landings 0
    set removed 0
    foreach net_name {vccd1 vssd1} {
        set own {}
        set others {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    continue
                }
                lassign [via_layers $shape] name bottom top
                if {[string match phy_landing_* $name]} {
                    lappend own $shape
                } elseif {$bottom eq "met4" && $top eq "met5"} {
                    lappend others $shape
                }
            }
        }
        incr landings [llength $own]
        foreach shape $others {
            foreach landing $own {
                if {[$shape xMax] > [$landing xMin] && [$shape xMin] < [$landing xMax]
                    && [$shape yMax] > [$landing yMin] && [$shape yMin] < [$landing yMax]} {
                    odb::dbSBox_destroy $shape
                    incr removed
                    break
                }
            }
        }
    }
    if {$landings != 4} {
        error "expected four PHY landing vias, found $landings"
    }
    puts "landing vias: $removed grid vias under the PHY's landing vias removed"
}

remove_vias_under_landings
