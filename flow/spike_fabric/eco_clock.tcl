# CLOCK EDITS OF THE TOP'S SECOND ECO
# Sourced by flow/common/eco.tcl (ECO_EDIT_TCL) before its repair, on the layout of the first
# ECO (run top-8-eco2). Each edit names the cells and nets of that layout, as sign-off of it
# reported them, and stops the session if they are not there as expected, so that a layout built
# otherwise is never edited blindly.
#
# 1. Port skew. Sign-off read the clock of u_injection1.g_core[3].u_fire_buffer.second_index[2]
#    0.528 ns after the mean of the port registers at ss (at most 0.5). The tree builder hung it
#    on leaf 17 of the group1 south tree with the merge registers 120 um east, while leaf 14 of
#    the same tree stands 25 um from it and drives its clock 0.24 ns earlier at ss (sign-off's
#    parasitics). The register moves to leaf 14.
# 2. Clock slew. Leaf 56 of the group2 tree drives 12 clock pins beside it and the input of the
#    delay buffer of u_table4's clk1 pin 460 um east, and the pins reached 152.7 ps at tt (at
#    most 150). A second clkbuf_16 on the same parent net, placed beside leaf 56, takes the delay
#    buffer's input; leaf 56 keeps its registers.

set block [ord::get_db_block]

proc eco_clock_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_clock: no instance $name"
    }
    return $inst
}

proc eco_clock_net {inst term} {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_clock: [$inst getName]/$term is not connected"
    }
    return [$iterm getNet]
}

# 1. PORT REGISTER TO AN EARLIER LEAF
set register [eco_clock_inst {u_injection1.g_core\[3\].u_fire_buffer.second_index\[2\]$_DFFE_PP_}]
set late_leaf [eco_clock_inst clkbuf_leaf_17_clock_group1_south_net]
set early_leaf [eco_clock_inst clkbuf_leaf_14_clock_group1_south_net]
set clock_pin [$register findITerm CLK]
if {[$clock_pin getNet] ne [eco_clock_net $late_leaf X]} {
    error "eco_clock: [$register getName] is not on [$late_leaf getName]"
}
$clock_pin disconnect
$clock_pin connect [eco_clock_net $early_leaf X]
eco_note "clock edit: [$register getName] moved from [$late_leaf getName] to [$early_leaf getName]"

# 2. A LEAF OF ITS OWN FOR THE TABLE'S CLK1 DELAY BUFFER
set leaf [eco_clock_inst clkbuf_leaf_56_clock_group2_net]
set delay [eco_clock_inst u_table4_u_sram_clk1_delay]
set delay_pin [$delay findITerm A]
if {[$delay_pin getNet] ne [eco_clock_net $leaf X]} {
    error "eco_clock: [$delay getName] is not on [$leaf getName]"
}
set parent [eco_clock_net $leaf A]
set master [$leaf getMaster]
set clone [odb::dbInst_create $block $master eco_clock_leaf_56_table4]
set clone_net [odb::dbNet_create $block eco_clock_leaf_56_table4_net]
$clone_net setSigType CLOCK
lassign [$leaf getLocation] x y
# Beside the leaf, to the east; legalisation finds the free sites.
$clone setLocation [expr {$x + 20000}] $y
$clone setOrient [$leaf getOrient]
$clone setPlacementStatus PLACED
[$clone findITerm A] connect $parent
[$clone findITerm X] connect $clone_net
$delay_pin disconnect
$delay_pin connect $clone_net
eco_note "clock edit: [$delay getName] moved from [$leaf getName] to its own [$master getName] [$clone getName]"

