# CLOCK EDITS OF THE TOP'S SECOND ECO
# Sourced by flow/common/eco.tcl (ECO_EDIT_TCL) before its repair, on the layout of the first
# ECO (run top-8-eco2; edit 3 from the second ECO of top-8-r4). Each edit names the cells and
# nets of that layout, as sign-off of it reported them, and stops the session if they are not
# there as expected, so that a layout built otherwise is never edited blindly.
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


# 3. Useful skew for two head-valid registers. After the second ECO of top-8-r4, every setup
#    miss but three started at u_injection1.g_core[2].u_fire_buffer.o_head_valid (21 endpoints,
#    -0.228 ns) or u_injection2.g_core[3].u_fire_buffer.o_head_valid (36 endpoints, -0.172 ns),
#    whose paths run 10 ns through the other cores' fire buffers into registers on earlier
#    leaves. On the layout of the first ECO, with sign-off's parasitics at ss, the leaves of
#    these registers drive their clocks at 7.998 and 7.513 ns, while the first level below the
#    roots of their groups (the outputs of clkbuf_0 of the group1 and group2 south trees)
#    reaches its loads at 7.19 and 6.56 ns. Each register gets a clock cell of its own, placed
#    beside it and fed from that level: a clkbuf_4 (about 0.30 ns at ss) for the first and a
#    clkdlybuf4s25_1 (about 0.55 ns) for the second, about 0.49 and 0.39 ns earlier than now.
#    Their own inputs had 0.79 and 0.61 ns of setup slack at ss, and their earliest loads 0.27
#    and 0.24 ns of hold slack at ff; the repair that follows sees both.
proc eco_clock_tap {register_name leaf_name level_name master_name name} {
    set register [eco_clock_inst $register_name]
    set leaf [eco_clock_inst $leaf_name]
    set level [eco_clock_inst $level_name]
    set clock_pin [$register findITerm CLK]
    if {[$clock_pin getNet] ne [eco_clock_net $leaf X]} {
        error "eco_clock: [$register getName] is not on [$leaf getName]"
    }
    # The leaf must hang below the level: its parent is driven from the level's output.
    set parent_net [eco_clock_net $leaf A]
    set parent NULL
    foreach iterm [$parent_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [$iterm getInst]
        }
    }
    if {$parent eq "NULL" || [eco_clock_net $parent A] ne [eco_clock_net $level X]} {
        error "eco_clock: [$leaf getName] does not hang below [$level getName]"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_clock: no cell $master_name"
    }
    set cell [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    lassign [$register getLocation] x y
    $cell setLocation $x $y
    $cell setOrient [$register getOrient]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [eco_clock_net $level X]
    [$cell findITerm X] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    eco_note "clock edit: [$register getName] moved from [$leaf getName] to its own $master_name $name on the output of [$level getName]"
}
eco_clock_tap {u_injection1.g_core\[2\].u_fire_buffer.o_head_valid$_DFF_PN0_} \
    clkbuf_leaf_6_clock_group1_south_net clkbuf_0_clock_group1_south_net \
    sky130_fd_sc_hd__clkbuf_4 eco_clock_head_valid_1_2
eco_clock_tap {u_injection2.g_core\[3\].u_fire_buffer.o_head_valid$_DFF_PN0_} \
    clkbuf_leaf_25_clock_group2_south_net clkbuf_0_clock_group2_south_net \
    sky130_fd_sc_hd__clkdlybuf4s25_1 eco_clock_head_valid_2_3
