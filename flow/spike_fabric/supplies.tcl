source [file join [file dirname [info script]] geometry.tcl]
set tech [ord::get_db_tech]
set met4 [$tech findLayer met4]
set met5 [$tech findLayer met5]
set phy_master [$db findMaster link_phy]

# SUPPLY PINS
# The lowest and the highest met5 strap of each net become its pin.
foreach net_name {vccd1 vssd1} {
    set net [$block findNet $net_name]
    set lowest {}
    set highest {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            if {$lowest eq "" || [$box yMin] < [$lowest yMin]} { set lowest $box }
            if {$highest eq "" || [$box yMax] > [$highest yMax]} { set highest $box }
        }
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach box [list $lowest $highest] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
    }
}

# PHY SUPPLY
# A met4 strap over each of the PHY's west-edge supply pins reaches through the halo to the
# nearest met5 strap of its net beyond it, north and south, and joins it with a via array as wide
# as the pin. The core grid's met4 straps end at the halo, but their last segments and vias reach
# into the landing straps' span: the met4 segments and via stacks of the other net would short,
# so they are removed, and its met1 rails and met5 straps stay.
proc landing_via {name columns} {
    set tech [ord::get_db_tech]
    set via [odb::dbVia_create [ord::get_db_block] $name]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer met4]
    $params setCutLayer [$tech findLayer via4]
    $params setTopLayer [$tech findLayer met5]
    $params setXCutSize 800
    $params setYCutSize 800
    $params setXCutSpacing 800
    $params setYCutSpacing 800
    $params setNumCutRows 2
    $params setNumCutCols $columns
    $params setXBottomEnclosure 500
    $params setYBottomEnclosure 400
    $params setXTopEnclosure 500
    $params setYTopEnclosure 400
    $via setViaGenerateRule [$tech findViaGenerateRule M4M5_PR]
    $via setViaParams $params
    return $via
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

set halo_bottom [expr {round(($phy_y - $phy_halo) * $dbu)}]
set halo_top [expr {round(($phy_top + $phy_halo) * $dbu)}]
set spacing [expr {round(1.0 * $dbu)}]
set landings {}
foreach net_name {vccd1 vssd1} {
    set net [$block findNet $net_name]
    set box [lindex [[lindex [[$phy_master findMTerm $net_name] getMPins] 0] getGeometry] 0]
    set x0 [expr {round($phy_x * $dbu) + [$box xMin]}]
    set x1 [expr {round($phy_x * $dbu) + [$box xMax]}]
    set below {}
    set above {}
    foreach swire [$net getSWires] {
        foreach strap [$swire getWires] {
            if {[$strap isVia] || [$strap getTechLayer] ne $met5} continue
            if {[$strap xMin] > $x0 || [$strap xMax] < $x1} continue
            if {[$strap yMax] < $halo_bottom && ($below eq "" || [$strap yMax] > [$below yMax])} { set below $strap }
            if {[$strap yMin] > $halo_top && ($above eq "" || [$strap yMin] < [$above yMin])} { set above $strap }
        }
    }
    if {$below eq "" || $above eq ""} {
        error "no met5 strap of $net_name beside the PHY halo"
    }
    lappend landings [list $net_name $x0 [$below yMin] $x1 [$above yMax] $below $above]
}

set removed {}
foreach landing $landings {
    lassign $landing net_name x0 y0 x1 y1
    foreach other {vccd1 vssd1} {
        if {$other eq $net_name} continue
        foreach swire [[$block findNet $other] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [$shape getTechLayer] ne $met4} continue
                if {[overlaps $shape [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $y1]} {
                    lappend removed $shape
                }
            }
        }
    }
}
# The via stacks that joined the removed met4 segments to the rails, with their met2 and met3
# pads, go with them.
foreach shape [lsort -unique $removed] {
    if {[$shape isVia]} continue
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    foreach stack [[[$shape getSWire] getNet] getSWires] {
        foreach via [$stack getWires] {
            set pad [expr {![$via isVia] && [[$via getTechLayer] getName] in {met2 met3}}]
            if {([$via isVia] || $pad) && [overlaps $via $x0 $y0 $x1 $y1]} {
                lappend removed $via
            }
        }
    }
}
foreach shape [lsort -unique $removed] {
    odb::dbSBox_destroy $shape
}
puts "supplies: [llength [lsort -unique $removed]] grid shapes of the other net removed beside the PHY"

foreach landing $landings {
    lassign $landing net_name x0 y0 x1 y1 below above
    set net [$block findNet $net_name]
    set columns [expr {int((($x1 - $x0) / double($dbu) - 1.0 + 0.8) / 1.6)}]
    set via [landing_via phy_landing_${net_name} $columns]
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $met4 $x0 $y0 $x1 $y1 STRIPE
    foreach strap [list $below $above] {
        odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {([$strap yMin] + [$strap yMax]) / 2}] STRIPE
    }
}

source [file join [file dirname [info script]] landing_vias.tcl]

# ANALOG SUPPLY
# Each analog pin of the PHY gets a met5 strap across the corridor, which is also its pin on the
# die edge.
foreach net_name {vdda_phy vssa_phy} {
    set net [$block findNet $net_name]
    set box [lindex [[lindex [[$phy_master findMTerm $net_name] getMPins] 0] getGeometry] 0]
    set y0 [expr {$phy_y + [microns [$box yMin]]}]
    set y1 [expr {$phy_y + [microns [$box yMax]]}]
    set swire [odb::dbSWire_create $net ROUTED]
    set box [list [expr {round($phy_east * $dbu)}] [expr {round($y0 * $dbu)}] \
                 [expr {round($die_width * $dbu)}] [expr {round($y1 * $dbu)}]]
    odb::dbSBox_create $swire $met5 {*}$box STRIPE
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $met5 {*}$box
    $bpin setPlacementStatus FIRM
}
