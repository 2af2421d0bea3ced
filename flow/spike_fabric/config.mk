export DESIGN_NAME = spike_fabric
export PLATFORM = sky130hd

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
COMMON_HOOKS := $(PROJECT_ROOT)/flow/common
FABRIC_HOOKS := $(PROJECT_ROOT)/flow/spike_fabric
FABRIC_VIEWS := $(PROJECT_ROOT)/build/flow/spike_fabric/views
KIT_LIBRARY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
TABLE := sky130_sram_2kbyte_1rw1r_32x512_8

# The router's abstract comes from its own flow, in the folder that rules.mk names.
ROUTER_VIEWS ?= $(PROJECT_ROOT)/build/flow/spike_router/results/sky130hd/spike_router/base

# SYNTHESIS
# The router, the tables and the PHY are black boxes, known from their Liberty. The router's own
# sources and the PHY's port declaration stay out, so that no module definition competes with them.
ROUTER_SOURCES := $(wildcard $(PROJECT_ROOT)/rtl/router_*.sv) $(PROJECT_ROOT)/rtl/spike_router.sv
FABRIC_PACKAGES := $(filter-out $(ROUTER_SOURCES),$(wildcard $(PROJECT_ROOT)/rtl/*_pkg.sv))
FABRIC_SOURCES := $(filter-out $(FABRIC_PACKAGES) $(ROUTER_SOURCES) %/link_phy.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(FABRIC_PACKAGES) $(FABRIC_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/spike_fabric.sdc
export DESIGN_SDC = $(SDC_FILE)

export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 12500
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# MACROS
# The table views are run-time copies: the Liberty without its 0.04 ns slew limit and the LEF
# with gate areas on the inputs, so that antenna repair sees them. The router's abstract carries
# the gate areas behind its pins already.
export ADDITIONAL_LEFS = $(FABRIC_VIEWS)/$(TABLE).lef \
	$(PROJECT_ROOT)/views/link_phy.lef \
	$(ROUTER_VIEWS)/spike_router.lef
export ADDITIONAL_LIBS = $(FABRIC_VIEWS)/$(TABLE)_slow.lib \
	$(PROJECT_ROOT)/views/link_phy_tt_025C_1v80.lib \
	$(ROUTER_VIEWS)/spike_router_slow.lib

# LAYOUT VIEWS
# The router's GDS from its own flow and the tables' GDS from the kit go into the top's GDS. The
# PHY is a black box: its cell stays empty in the top's GDS.
export ADDITIONAL_GDS = $(ROUTER_VIEWS)/6_final.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(TABLE).gds
export GDS_ALLOW_EMPTY = link_phy

# CORNERS
# The tables have only the typical view, which serves both corners with its 10% derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIBRARY)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(FABRIC_VIEWS)/$(TABLE)_slow.lib \
	$(PROJECT_ROOT)/views/link_phy_ss_100C_1v60.lib \
	$(ROUTER_VIEWS)/spike_router_slow.lib
export FAST_LIB_FILES = $(KIT_LIBRARY)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(FABRIC_VIEWS)/$(TABLE)_fast.lib \
	$(PROJECT_ROOT)/views/link_phy_ff_n40C_1v95.lib \
	$(ROUTER_VIEWS)/spike_router_fast.lib

# FLOORPLAN
# A band of 4830 x 1686.4 um with the south-east notch of 966 x 843.2 um cut out for the boot and
# configuration controller. The width follows from the routers' row and the neck, the height
# from the routed router (535.84 um), the tables and strips, and bands of 110 um between tables
# and routers: at 1,610 um the bands were 73 um and global routing overflowed in them. The die is
# the rectilinear outline itself: the floorplan then has no rows in the notch and blocks it on
# every layer. Core edges sit on the site and row grid.
export DIE_AREA = 0 0 3864 0 3864 843.2 4830 843.2 4830 1686.4 0 1686.4
export CORE_AREA = 5.52 5.44 3858.48 5.44 3858.48 848.64 4824.48 848.64 4824.48 1680.96 5.52 1680.96
export IO_CONSTRAINTS = $(FABRIC_HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FABRIC_HOOKS)/macros.tcl
export TAPCELL_TCL = $(FABRIC_HOOKS)/tapcell.tcl

# The top's own flops head each chain, in front of the chains of the routers.
export POST_FLOORPLAN_TCL = $(COMMON_HOOKS)/scan_replace.tcl
export SCAN_ENABLE = i_scan_en
export SCAN_INPUTS = i_scan_in
export SCAN_OUTPUTS = o_scan_out
export SCAN_CHAINS = 4
export SCAN_SWEEP = rows

# POWER GRID
export PDN_TCL = $(FABRIC_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(FABRIC_HOOKS)/supplies.tcl

# PLACEMENT
# Timing-driven reweighting waits until the cells have spread: with more registers held by
# fences.tcl its first step came at the fifth iteration, on cells still heaped at the core's
# centre, and kept 6,162 buffers. The placer's congestion mode stays on: its estimate counts
# half of the die's tiles as overflowed, most of the die being macros, but with it top-side-6
# put no path across the router row twice, where top-side-5 without it left seven.
export PLACE_DENSITY = 0.50
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow {40 20}
# The injection's registers are held by side during global placement. Registers at table and
# PHY pins then move beside their pins before the chains are stitched.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FABRIC_HOOKS)/fences.tcl
export POST_GLOBAL_PLACE_TCL = $(FABRIC_HOOKS)/post_global_place.tcl
export POST_RESIZE_TCL = $(FABRIC_HOOKS)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(COMMON_HOOKS)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_HOOKS)/connect_supplies.tcl

# Sign-off extracts at maximum RC, and antenna diodes load nets after the last repair, so repair
# overfixes slew and capacitance by a fifth, as in the router.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
# Our own trunk and branches to the four columns and the PHY corner; the flow's tree builder
# makes only the trees under them (the hook sets CTS_ARGS). The routers, the AXI gate, the tables
# and the PHY join the tree after it is built.
export PRE_CTS_TCL = $(FABRIC_HOOKS)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FABRIC_HOOKS)/clock_sinks.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.3

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export PRE_GLOBAL_ROUTE_TCL = $(FABRIC_HOOKS)/pre_global_route.tcl
# Repair after global routing, with global-route parasitics. It stalled on the injection's loops
# across the router row (run top-6, over 15 minutes at -0.30 ns), which the split by side
# removed. Slew and capacitance are repaired again after the antenna diodes
# (post_global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL = $(COMMON_HOOKS)/post_global_route.tcl
# The route stage ends with its first detailed route. The ECO's detailed route repairs the
# antennas in rounds of its own (eco_route.tcl) on the layout that it routes anyway, so the flow's
# rounds would route the top in detail once more for nothing: on top-s15d the flow's round after
# a first detailed route of 3 h 3 min added 638 diodes on 297 nets and its detailed route began
# at 26,385 violations and had 30 left after 42 iterations and over 3 h.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINAL REPORT
# The flow's own drop analysis stays off: the platform names supplies that the top does not
# have, and sign-off judges the drop with the real supply sources.
export PRE_FINAL_REPORT_TCL = $(FABRIC_HOOKS)/pre_final_report.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
