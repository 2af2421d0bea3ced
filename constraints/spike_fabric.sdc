# CLOCKS
# The mode files name their mode before they read this file. The flow reads it alone, in the
# functional mode, with scan enable and test mode left free so that shift paths are timed too.
set flow_session [expr {![info exists mode]}]
if {$flow_session} {
    set mode func
}
set clock_period [dict get {func 12.5 shift 50.0} $mode]

create_clock -name clk -period $clock_period [get_ports i_clk]

# The AXI clock gate is the only sdlclkp of the AXI clock unit.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *u_axi_clock*]
if {[llength $axi_gate] != 1} {
    error "expected one AXI clock gate, found [llength $axi_gate]"
}
set axi_gate_output [get_pins -of_objects $axi_gate -filter "direction == output"]

if {$mode eq "func"} {
    # The gate's enable toggles every core cycle, so clk_axi rises on every other rising edge of clk.
    create_generated_clock -name clk_axi -source [get_ports i_clk] -divide_by 2 $axi_gate_output
    # o_aclk is a buffered copy of the gate output, so the forwarded clock is combinational.
    create_generated_clock -name clk_axi_out -combinational -source $axi_gate_output \
        -master_clock clk_axi [get_ports o_aclk]
} else {
    # In the shift mode the test enable holds the gate open, and o_aclk forwards clk itself.
    create_generated_clock -name clk_axi_out -combinational -source $axi_gate_output \
        -master_clock clk [get_ports o_aclk]
}

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The tables have only a typical view.
set table_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $table_cell
set_timing_derate -late -cell_delay 1.10 $table_cell

# PORT GROUPS
set core_inputs [get_ports {i_core_*}]
set core_outputs [get_ports {o_core_*}]
set tick_inputs [get_ports {i_tick}]
set axi_inputs [get_ports {i_axi_*}]
set axi_outputs [get_ports {o_axi_*}]
set reset_inputs [get_ports {i_rst_n}]
set mode_inputs [get_ports {i_scan_en i_test_mode}]
set scan_inputs [get_ports {i_scan_in*}]
set scan_outputs [get_ports {o_scan_out*}]

# DRIVERS AND LOADS
# Lane pins are analog and go straight to the PHY, so they get neither.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports i_clk]
foreach inputs [list $core_inputs $tick_inputs $axi_inputs $reset_inputs $mode_inputs $scan_inputs] {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $inputs
}
set_load 0.010 [get_ports {o_core_* o_axi_* o_scan_out* o_aclk}]

# SLEW
# The SRAM view limits input slew to 0.04 ns, which no sky130 driver meets. The flow reads a copy
# without that limit, and the table pins are held to this one, like every other pin.
set_max_transition 0.75 [current_design]

# RESET
# i_rst_n is asynchronous. Its path into the synchronizer is bounded, and it has no hold check.
set_input_delay 0.0 -clock clk $reset_inputs
set_max_delay 5.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers.
#   core ports   in 5.0   out 5.0   clk
#   tick         in 6.25            clk
#   AXI          in 11.0  out 11.0  clk_axi, 25 ns period
#   scan         in and out at 40% of the period, in both modes
# In the shift mode the tester drives and strobes every data port at 40% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tester_budget [expr {0.4 * $clock_period}]

set_input_delay {*}$outside -max $tester_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $tester_budget $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

if {$mode eq "shift"} {
    set_input_delay {*}$outside -max $tester_budget [concat $core_inputs $tick_inputs $axi_inputs]
    set_input_delay {*}$outside -min 0.0 [concat $core_inputs $tick_inputs $axi_inputs]
    set_output_delay {*}$outside -max $tester_budget [concat $core_outputs $axi_outputs]
    set_output_delay {*}$outside -min 0.0 [concat $core_outputs $axi_outputs]
} else {
    set_input_delay {*}$outside -max 5.0 $core_inputs
    set_input_delay {*}$outside -min 0.0 $core_inputs
    set_output_delay {*}$outside -max 5.0 $core_outputs
    set_output_delay {*}$outside -min 0.0 $core_outputs

    # CONTROLLER CLOCK
    # The controller clocks its AXI master and the flop that drives i_tick from o_aclk, through
    # its own tree with an insertion of 0 to 1.0 ns at every corner (interface, AXI timing). Those
    # ports are timed against o_aclk: with delta the arrival of o_aclk's rising edge at its port
    # less that of the reference register, the one nearest the registers' mean, at each corner,
    #   AXI inputs    max delta + 12.0    min delta           reference of clk_axi
    #   AXI outputs   max 11.0 - delta    min -(delta + 1.0)  reference of clk_axi
    #   i_tick        max 6.25            min delta           reference of clk
    # so that the controller's latest launch and earliest capture count from o_aclk plus 1.0 ns
    # and its earliest launch and latest capture from o_aclk. The specification's budgets stand
    # where they are stricter: no input or output budget under 11.0 ns (6.25 for i_tick) and no
    # minimum above 0.0. Before the tree delta is 0, and in a session with several corners too:
    # there OpenSTA mixes the corners' latencies of the generated clocks clk_axi and clk_axi_out
    # (FLOW HOLD SCOPE below), and on the tree of top-s14a the flow's session read -2.29 ns for
    # i_tick and -0.42 ns for the AXI ports, where one corner a session reads -0.14 and -0.15 ns
    # at ss and -0.11 and -0.08 ns at ff; its hold repair after the tree then put in 464 buffers
    # and still left i_tick 1.6 ns short. The flow therefore times these ports at delta 0, and
    # their hold is planned one corner a session on the corrected figures (the AXI port plan,
    # i_tick included) and judged by sign-off, which loads one corner.
    proc controller_offsets {outside} {
        if {![dict exists $outside -reference_pin]} {
            return {0.0}
        }
        set reference [lindex [[dict get $outside -reference_pin] vertices] 0]
        set port [lindex [[sta::get_port_pin_error port [get_ports o_aclk]] vertices] 0]
        set clock [dict get $outside -clock]
        set references [::clock_arrival::at_vertex $reference rise 1]
        if {[dict size [dict get $references $clock]] > 1} {
            return {0.0}
        }
        # The forwarded clock defined on the port carries clk_axi's whole latency there.
        set arrivals [::clock_arrival::at_vertex $port rise 1]
        if {![dict exists $arrivals clk_axi_out]} {
            error "controller_offsets: no arrival of clk_axi_out at o_aclk"
        }
        set offsets {}
        dict for {corner time} [dict get $references $clock] {
            if {![dict exists $arrivals clk_axi_out $corner]} {
                error "controller_offsets: no arrival of clk_axi_out at o_aclk at corner $corner"
            }
            lappend offsets [sta::time_sta_ui [expr {[dict get $arrivals clk_axi_out $corner] - $time}]]
        }
        return $offsets
    }
    set axi_outside [at_mean_arrival clk_axi]
    set axi_offsets [controller_offsets $axi_outside]
    set axi_early [tcl::mathfunc::min {*}$axi_offsets]
    set axi_late [tcl::mathfunc::max {*}$axi_offsets]
    set tick_early [tcl::mathfunc::min {*}[controller_offsets $outside]]

    set_input_delay {*}$outside -max 6.25 $tick_inputs
    set_input_delay {*}$outside -min [expr {min($tick_early, 0.0)}] $tick_inputs

    set_input_delay {*}$axi_outside -max [expr {max($axi_late + 12.0, 11.0)}] $axi_inputs
    set_input_delay {*}$axi_outside -min [expr {min($axi_early, 0.0)}] $axi_inputs
    set_output_delay {*}$axi_outside -max [expr {max(11.0 - $axi_early, 11.0)}] $axi_outputs
    set_output_delay {*}$axi_outside -min [expr {min(-($axi_late + 1.0), 0.0)}] $axi_outputs
}

# FLOW HOLD SCOPE
# The flow loads both corners in one session, and OpenSTA then gives clk_axi the slow corner's
# latency up to its gate at the fast corner too, about 3.4 ns off. The flow saw hold misses of
# up to 4.1 ns into the AXI registers, and 2.7 ns from them along the scan chains, that a single
# corner does not show, and its repair stalled on them. So the flow leaves hold to and from
# clk_axi to sign-off, which times one corner at a time. The mode files set the mode, so this
# never applies there.
if {$flow_session && [llength [get_clocks -quiet clk_axi]]} {
    set_false_path -hold -to [get_clocks clk_axi]
    set_false_path -hold -from [get_clocks clk_axi]
}
