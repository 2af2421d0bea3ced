# CLOCK EDITS OF THE TOP'S SECOND ECO
# Sourced by flow/common/eco.tcl (ECO_EDIT_TCL) before its repair, on the layout of the first
# ECO (run top-8-eco2; edit 3 from sign-off of the second ECO of top-8-r4 and of top-8-r6).
# Each edit names the cells and nets of that layout, as sign-off of it reported them, and stops
# the session if they are not there as expected, so that a layout built otherwise is never
# edited blindly.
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


# 3. Useful skew for the launches of the fire buffers' long paths. After the second ECO of
#    top-8-r4, every setup miss but three started at u_injection1.g_core[2].u_fire_buffer.
#    o_head_valid (21 endpoints, -0.228 ns) or u_injection2.g_core[3].u_fire_buffer.o_head_valid
#    (36 endpoints, -0.172 ns), whose paths run 10 ns through the other cores' fire buffers into
#    registers on earlier leaves. Each register gets clock cells of its own, placed beside it and
#    fed from a level of its group's tree nearer the root than its leaf. ECO_CLOCK_TAPS (at the
#    end) chooses between a and b as top-8-r6 had them and a to d as described here.
#    a. u_injection1.g_core[2]: a clkbuf_4 on the output of clkbuf_0 of the group1 south tree.
#       On top-8-r6 sign-off read its clock 0.47 ns earlier at ss, and its paths met.
#    b. u_injection2.g_core[3], a port register: on top-8-r6 a clkdlybuf4s25_1 on the output of
#       clkbuf_0 of the group2 south tree put its clock at 6.819 ns at ss (nominal), 0.520 ns
#       before the mean of the port registers (at most 0.5), and its paths had 0.17 ns of setup
#       slack. On top-8-r8 it hung on the output of the next level (clkbuf_2_2_0) itself: that
#       net's 262 fF of wire gave its clock pin 0.535 ns of slew at ss (0.33 ns at tt, over the
#       clock slew limit of 150 ps) and its clock-to-output 0.19 ns more, and its paths missed
#       by 0.238 ns. It now gets a clkbuf_1 and a clkdlybuf4s18_1 in series on the output of
#       clkbuf_0, about 0.23 and 0.36 ns at ss by the Liberty tables (0.55 ns for the
#       clkdlybuf4s25_1, which measured 0.547), for about 6.86 to 6.90 ns.
#    The setup misses of top-8-r6 (19 endpoints, -0.169 ns) start at two more registers,
#    except one input (edit 4):
#    c. u_injection1.g_core[3] (leaf 14 of the group1 south tree, 7.649 ns nominal, -0.169 ns):
#       a clkbuf_4 on the output of clkbuf_0 of that tree, as in a (core 2 reads 7.174 ns so).
#    d. u_injection1.pointer[0] (leaf 24 of the group1 tree, 7.413 ns, -0.139 ns into the head
#       index of core 3): a clkbuf_2 on the output of clkbuf_2_1_0 of that tree (6.895 ns), the
#       sibling of its leaf's parent and 60 um from it, for about 7.15 ns. On top-8-r8 it hung on
#       its leaf's parent's output itself, 220 um away, and its clock pin reached 375 ps of slew
#       at tt.
#    The inputs of c and d had over 6 ns of setup slack at ss, and their earliest loads 0.317
#    and 0.278 ns of hold slack at ff; the repair that follows sees both.

# The level must be the parent of the register's leaf, the parent's parent, or a sibling of
# the parent (a cell fed from the same net).
proc eco_clock_check_level {leaf level} {
    set parent [eco_clock_driver [eco_clock_net $leaf A]]
    if {$parent eq "NULL"} {
        error "eco_clock: [$leaf getName] has no parent"
    }
    if {$level eq $parent} {
        return
    }
    set parent_input [eco_clock_net $parent A]
    if {[eco_clock_driver $parent_input] eq $level || [eco_clock_net $level A] eq $parent_input} {
        return
    }
    error "eco_clock: [$level getName] is not the parent of [$leaf getName], its parent's parent or a sibling of its parent"
}
proc eco_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
# The register's clock pin moves from its leaf to a chain of new cells (masters, in order from
# the level) beside it; the last cell is named name, the ones before it name_1, name_2 and so on.
# The level's net is routed again, without a non-default rule (below).
proc eco_clock_tap {register_name leaf_name level_name masters name} {
    set register [eco_clock_inst $register_name]
    set leaf [eco_clock_inst $leaf_name]
    set level [eco_clock_inst $level_name]
    set clock_pin [$register findITerm CLK]
    if {[$clock_pin getNet] ne [eco_clock_net $leaf X]} {
        error "eco_clock: [$register getName] is not on [$leaf getName]"
    }
    eco_clock_check_level $leaf $level
    set input [eco_clock_net $level X]
    lassign [$register getLocation] x y
    set count [llength $masters]
    set k 0
    foreach master_name $masters {
        incr k
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco_clock: no cell $master_name"
        }
        set cell_name [expr {$k == $count ? $name : "${name}_$k"}]
        set cell [odb::dbInst_create $::block $master $cell_name]
        set net [odb::dbNet_create $::block ${cell_name}_net]
        $net setSigType CLOCK
        $cell setLocation $x $y
        $cell setOrient [$register getOrient]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $input
        [$cell findITerm X] connect $net
        set input $net
    }
    $clock_pin disconnect
    $clock_pin connect $input
    eco_note "clock edit: [$register getName] moved from [$leaf getName] to its own [join $masters { and }] ($name) on the output of [$level getName]"
    # With the four taps, the level's net loses the tree's non-default rule. With it, the
    # incremental global route after the repair dropped the rule of
    # clknet_0_clock_group1_south_net for congestion (GRT-0273) and then stopped in the tool's
    # maze router (GRT-0183) in runs top-8-r9 and top-8-r11; top-8-r12 took the rule off these
    # nets first and its global route went through. The two taps of top-8-r6 kept the rule.
    set level_net [eco_clock_net $level X]
    if {$::eco_clock_taps eq "four" && [$level_net getNonDefaultRule] ne "NULL"} {
        $level_net setNonDefaultRule NULL
        eco_note "clock edit: [$level_net getName] loses its non-default rule"
    }
}
# ECO_CLOCK_TAPS chooses the set: 'two' (the default here, a and b as in top-8-r6, b a
# clkdlybuf4s25_1 on the output of clkbuf_0) or 'four' (a to d as above, runs top-8-r9 to
# top-8-r13; the rules of the top's second ECO ask for it).
set eco_clock_taps two
if {[info exists ::env(ECO_CLOCK_TAPS)] && $::env(ECO_CLOCK_TAPS) ne ""} {
    set eco_clock_taps $::env(ECO_CLOCK_TAPS)
}
eco_clock_tap {u_injection1.g_core\[2\].u_fire_buffer.o_head_valid$_DFF_PN0_} \
    clkbuf_leaf_6_clock_group1_south_net clkbuf_0_clock_group1_south_net \
    sky130_fd_sc_hd__clkbuf_4 eco_clock_head_valid_1_2
if {$eco_clock_taps eq "two"} {
    eco_clock_tap {u_injection2.g_core\[3\].u_fire_buffer.o_head_valid$_DFF_PN0_} \
        clkbuf_leaf_25_clock_group2_south_net clkbuf_0_clock_group2_south_net \
        sky130_fd_sc_hd__clkdlybuf4s25_1 eco_clock_head_valid_2_3
} elseif {$eco_clock_taps eq "four"} {
    eco_clock_tap {u_injection2.g_core\[3\].u_fire_buffer.o_head_valid$_DFF_PN0_} \
        clkbuf_leaf_25_clock_group2_south_net clkbuf_0_clock_group2_south_net \
        {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s18_1} eco_clock_head_valid_2_3
    eco_clock_tap {u_injection1.g_core\[3\].u_fire_buffer.o_head_valid$_DFF_PN0_} \
        clkbuf_leaf_14_clock_group1_south_net clkbuf_0_clock_group1_south_net \
        sky130_fd_sc_hd__clkbuf_4 eco_clock_head_valid_1_3
    eco_clock_tap {u_injection1.pointer\[0\]$_DFFE_PN0P_} \
        clkbuf_leaf_24_clock_group1_net clkbuf_2_1_0_clock_group1_net \
        sky130_fd_sc_hd__clkbuf_2 eco_clock_pointer_1_0
} else {
    error "eco_clock: ECO_CLOCK_TAPS is $eco_clock_taps, not two or four"
}
