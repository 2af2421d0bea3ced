export DESIGN_NAME = spike_router
export PLATFORM = sky130hd

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
COMMON_HOOKS := $(PROJECT_ROOT)/flow/common
ROUTER_HOOKS := $(PROJECT_ROOT)/flow/spike_router
KIT_LIBRARY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# SYNTHESIS
ROUTER_SOURCES := $(PROJECT_ROOT)/rtl/router_pkg.sv
ROUTER_SOURCES += $(filter-out %/router_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/router_*.sv))
export VERILOG_FILES = $(ROUTER_SOURCES) $(PROJECT_ROOT)/rtl/spike_router.sv $(PROJECT_ROOT)/rtl/clock_gate.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/spike_router.sdc
export DESIGN_SDC = $(SDC_FILE)

export FIFO_DEPTH ?= 28
export VERILOG_TOP_PARAMS = FIFO_DEPTH $(FIFO_DEPTH)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 12500

export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIBRARY)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(KIT_LIBRARY)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# FLOORPLAN
# The four columns share the block length less the notch and the neck, (4830 - 966 - 150) / 4 =
# 928.5 um, and the width is that pitch less the 40 um channel, on the site grid (1932 sites).
# The height holds the routed cells, taps, buffers and clock tree included, at 50% of the core.
# At depth 28 placement holds 206,700 um2 (160,300 synthesized, with scan flops, taps and port
# buffers). We allowed 17,500 um2 for the clock tree and 4,000 um2 for repair after it, about
# 228,000 um2 that need 456,000 um2 of core, or 520 um over the core width of 877.68 um. That
# gives 193 rows of 2.72 um (525 um) and, with the 5.44 um margins, a die 535.84 um high. The
# routed design holds 226,700 um2, 49.2% of the core.
export DIE_AREA = 0 0 888.72 535.84
export CORE_AREA = 5.52 5.44 883.20 530.40
export IO_CONSTRAINTS = $(ROUTER_HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_HOOKS)/scan_replace.tcl

export SCAN_ENABLE = i_scan_en
export SCAN_INPUTS = i_scan_in
export SCAN_OUTPUTS = o_scan_out
export SCAN_CHAINS = 4

# POWER GRID
export PDN_TCL = $(COMMON_HOOKS)/pdn.tcl
export SUPPLY_PIN_LAYER = met4

# PLACEMENT
export PLACE_DENSITY = 0.60
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export POST_GLOBAL_PLACE_TCL = $(COMMON_HOOKS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_HOOKS)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_HOOKS)/connect_supplies.tcl

# Sign-off extracts at maximum RC, and antenna diodes load nets after the last repair, so repair
# overfixes slew and capacitance by a fifth. Without it one net that gained a diode ended 0.5%
# over both limits at ss.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
export PRE_CTS_TCL = $(ROUTER_HOOKS)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# For the same reasons the worst allocation path lost 0.17 ns between global routing and
# sign-off, so repair leaves 0.5 ns of setup slack.
export SETUP_SLACK_MARGIN = 0.5

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(ROUTER_HOOKS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_HOOKS)/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# FINAL REPORT
export PWR_NETS_VOLTAGES = vccd1 1.60
export GND_NETS_VOLTAGES = vssd1 0.0
