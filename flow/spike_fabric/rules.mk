FABRIC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FABRIC_WORK := $(FABRIC_ROOT)/build/flow/spike_fabric
FABRIC_RESULTS := $(FABRIC_WORK)/results/sky130hd/spike_fabric/base
# The signed-off layout: the routed top after its ECO (top-eco)
FABRIC_FINAL := $(FABRIC_WORK)/results/sky130hd/spike_fabric/eco
FABRIC_TABLE := sky130_sram_2kbyte_1rw1r_32x512_8
FABRIC_TABLE_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_HOME ?= /opt/orfs/flow

# The router's abstract, as router-abstract writes it
FABRIC_ROUTER_VIEWS ?= $(FABRIC_ROOT)/build/flow/spike_router/results/sky130hd/spike_router/base

# Eight threads and one run at a time, so that every stage repeats exactly.
FABRIC_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FABRIC_ROOT)/flow/spike_fabric/config.mk \
	WORK_HOME=$(FABRIC_WORK) NUM_CORES=8 \
	ROUTER_VIEWS=$(FABRIC_ROUTER_VIEWS)

.NOTPARALLEL: top-views top-synth top-floorplan top-place top-picture top-cts top-route top-final top-eco-parasitics top-eco top-eco-route top-layout-picture

.PHONY: top-views top-synth top-floorplan top-place top-picture top-cts top-route top-final top-eco-parasitics top-eco top-eco-route top-layout-picture

# RUN-TIME TABLE VIEWS
# The Liberty loses its 0.04 ns input slew limit, which stops repair at the slow corner, and the
# SDC sets a limit instead. Its only view, the typical one, serves both corners under names of
# their own. The LEF gains a gate area on each input, so that antenna repair protects the nets
# into the tables.
$(FABRIC_WORK)/views/$(FABRIC_TABLE)_%.lib: $(FABRIC_TABLE_VIEWS)/lib/$(FABRIC_TABLE)_TT_1p8V_25C.lib
	mkdir -p $(dir $@)
	sed -e '/max_transition *: *0.04 *;/d' -e '1s/library *(\([^)]*\))/library (\1_$*)/' $< > $@

$(FABRIC_WORK)/views/$(FABRIC_TABLE).lef: $(FABRIC_TABLE_VIEWS)/lef/$(FABRIC_TABLE).lef
	mkdir -p $(dir $@)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

top-views: $(FABRIC_WORK)/views/$(FABRIC_TABLE)_slow.lib $(FABRIC_WORK)/views/$(FABRIC_TABLE)_fast.lib \
	$(FABRIC_WORK)/views/$(FABRIC_TABLE).lef

# FLOW STAGES
top-synth: top-views
	$(FABRIC_FLOW) synth

top-floorplan: top-views
	$(FABRIC_FLOW) floorplan

top-place: top-views
	$(FABRIC_FLOW) place

# Picture of the placed top for the run records, with the units of the top highlighted
top-picture: top-place
	PICTURE_DATABASE=$(FABRIC_RESULTS)/3_place.odb PICTURE_FILE=$(FABRIC_ROOT)/runs/spike_fabric_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -gui -exit $(FABRIC_ROOT)/flow/spike_fabric/picture.tcl

top-cts: top-views
	$(FABRIC_FLOW) cts

top-route: top-views
	$(FABRIC_FLOW) route

top-final: top-views
	$(FABRIC_FLOW) finish

# ECO
# Setup and hold of the routed top are repaired on its own layout (flow/common/eco.tcl), timed
# with the parasitics that sign-off extracts from the flow's final layout, in the flow variant
# 'eco'. The flow's final report and GDS stages then run there, and sign-off and the project's
# checks judge that layout. The flow's run script does not pass on the tool's exit status, so
# each step is judged by its output.
FABRIC_ECO_INPUT := $(FABRIC_ROOT)/build/signoff/spike_fabric.eco_input
FABRIC_ECO_SETUP_MARGIN ?= 0.1
FABRIC_ECO_HOLD_MARGIN ?= 0.05

# The parasitics check itself may fail on its pending row; the extracted files decide.
top-eco-parasitics: top-final phy-views
	-cd $(FABRIC_ROOT) && signoff run signoff/spike_fabric.toml -j 8 --only parasitics \
		-D final=$(FABRIC_RESULTS) --out $(FABRIC_ECO_INPUT)
	test -s $(FABRIC_ECO_INPUT)/parasitics/ss_100C_1v60.spef && test -s $(FABRIC_ECO_INPUT)/parasitics/ff_n40C_1v95.spef

FABRIC_ECO = $(FABRIC_FLOW) FLOW_VARIANT=eco ECO_SOURCE=$(FABRIC_RESULTS) \
	ECO_PARASITICS=$(FABRIC_ECO_INPUT)/parasitics \
	ECO_SETUP_MARGIN=$(FABRIC_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(FABRIC_ECO_HOLD_MARGIN) \
	ECO_FINAL_TCL=$(FABRIC_ROOT)/flow/spike_fabric/landing_vias.tcl

top-eco: top-eco-parasitics
	rm -f $(addprefix $(FABRIC_FINAL)/,eco_repaired.odb 6_1_fill.odb 6_final.odb 6_final.gds)
	$(FABRIC_ECO) run RUN_SCRIPT=$(FABRIC_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco
	test -f $(FABRIC_FINAL)/eco_repaired.odb
	$(MAKE) --no-print-directory top-eco-route

# The second session of the ECO alone, on the repaired database of the first
top-eco-route:
	rm -f $(addprefix $(FABRIC_FINAL)/,6_1_fill.odb 6_final.odb 6_final.gds)
	$(FABRIC_ECO) run RUN_SCRIPT=$(FABRIC_ROOT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=eco_route
	test -f $(FABRIC_FINAL)/6_1_fill.odb
	$(FABRIC_ECO) do-6_report do-gds
	test -f $(FABRIC_FINAL)/6_final.odb && test -f $(FABRIC_FINAL)/6_final.gds

# Picture of the routed top for the run records, from its GDS
top-layout-picture: top-eco
	klayout -zz -r $(FABRIC_ROOT)/flow/common/layout_picture.py -rd gds=$(FABRIC_FINAL)/6_final.gds \
		-rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
		-rd png=$(FABRIC_ROOT)/runs/spike_fabric_routed.png -rd width=1400
