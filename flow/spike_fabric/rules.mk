FABRIC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FABRIC_WORK := $(FABRIC_ROOT)/build/flow/spike_fabric
FABRIC_RESULTS := $(FABRIC_WORK)/results/sky130hd/spike_fabric/base
# The routed top after its first ECO round (top-eco), and after its second (top-eco2), which
# sign-off and the project's checks judge
FABRIC_ECO_RESULTS := $(FABRIC_WORK)/results/sky130hd/spike_fabric/eco
FABRIC_ECO2_RESULTS := $(FABRIC_WORK)/results/sky130hd/spike_fabric/eco2
FABRIC_FINAL := $(FABRIC_ECO2_RESULTS)
FABRIC_TABLE := sky130_sram_2kbyte_1rw1r_32x512_8
FABRIC_TABLE_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_HOME ?= /opt/orfs/flow

# The router's abstract, as router-abstract writes it
FABRIC_ROUTER_VIEWS ?= $(FABRIC_ROOT)/build/flow/spike_router/results/sky130hd/spike_router/base

# The router's sign-off report, whose register arrival the top's tree aims at
FABRIC_ROUTER_SIGNOFF ?= $(FABRIC_ROOT)/build/signoff/spike_router/report.json

# Twelve threads, which leave three of the machine's cores to the checks beside a stage, and
# one run at a time (-j 1, also under an outer make -j), so that every stage repeats exactly.
FABRIC_THREADS := 12
FABRIC_FLOW = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FABRIC_ROOT)/flow/spike_fabric/config.mk \
	WORK_HOME=$(FABRIC_WORK) NUM_CORES=$(FABRIC_THREADS) \
	ROUTER_VIEWS=$(FABRIC_ROUTER_VIEWS) ROUTER_SIGNOFF=$(FABRIC_ROUTER_SIGNOFF) \
	PORT_PLAN="$(FABRIC_RESULTS)/port_hold_*.txt" PORT_CELL=$(FABRIC_PORT_CELL)

.NOTPARALLEL: top-views top-synth top-floorplan top-place top-row-crossings top-picture top-cts top-port-plan top-route top-final top-eco-parasitics top-eco top-eco-route top-eco2-parasitics top-eco2 top-eco2-route top-layout-picture

.PHONY: top-views top-synth top-floorplan top-place top-row-crossings top-picture top-cts top-port-plan top-route top-final top-eco-parasitics top-eco top-eco-route top-eco2-parasitics top-eco2 top-eco2-route top-layout-picture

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

# Row crossings of the placed top's paths at ss, with placement parasitics: none may cross the
# router row more than once (scripts/row_crossings.tcl)
top-row-crossings: top-place
	ROW_DB=$(FABRIC_RESULTS)/3_place.odb ROW_SDC=$(FABRIC_RESULTS)/3_place.sdc \
	ROW_LIBS="$(call fabric_libs,ss_100C_1v60)" ROW_REPORT=$(FABRIC_RESULTS)/row_crossings.txt \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	openroad -no_init -threads 4 -exit $(FABRIC_ROOT)/scripts/row_crossings.tcl

# Picture of the placed top for the run records, with the units of the top highlighted
top-picture: top-place
	PICTURE_DATABASE=$(FABRIC_RESULTS)/3_place.odb PICTURE_FILE=$(FABRIC_ROOT)/runs/spike_fabric_placed.png \
		QT_QPA_PLATFORM=offscreen openroad -gui -exit $(FABRIC_ROOT)/flow/spike_fabric/picture.tcl

top-cts: top-views top-row-crossings | $(FABRIC_ROUTER_SIGNOFF)
	$(FABRIC_FLOW) cts

$(FABRIC_ROUTER_SIGNOFF):
	$(MAKE) --no-print-directory signoff-router

# AXI PORT PLAN
# Hold at every AXI port and at i_tick, in both modes and at every corner, timed as sign-off
# times it (one corner and mode a session, the mode's own SDC) on the tree's layout with the
# placement estimate. The flow cannot time these paths itself, since with both corners loaded a
# generated clock gets the slow corner's latency at the fast one, and its constraints time these
# ports against o_aclk at delta 0 (constraints, CONTROLLER CLOCK). The global route stage puts
# the cells in (pre_global_route.tcl). Planned before routing, they route with everything else.
FABRIC_PORT_CELL := sky130_fd_sc_hd__dlygate4sd3_1
FABRIC_PORT_MARGIN := 0.1
FABRIC_SIGNOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
fabric_role = $(if $(filter ss_%,$(1)),slow,$(if $(filter ff_%,$(1)),fast,typ))
fabric_libs = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
	$(FABRIC_TABLE_VIEWS)/lib/$(FABRIC_TABLE)_TT_1p8V_25C.lib \
	$(FABRIC_ROOT)/views/link_phy_$(1).lib \
	$(FABRIC_ROUTER_VIEWS)/spike_router_$(call fabric_role,$(1)).lib

top-port-plan: top-cts
	rm -f $(FABRIC_RESULTS)/port_hold_*.txt
	for mode in func shift; do for corner in $(FABRIC_SIGNOFF_CORNERS); do \
	  PLAN_ODB=$(FABRIC_RESULTS)/4_cts.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  PLAN_LIBS="$$(case $$corner in ss_*) echo '$(call fabric_libs,ss_100C_1v60)';; tt_*) echo '$(call fabric_libs,tt_025C_1v80)';; *) echo '$(call fabric_libs,ff_n40C_1v95)';; esac)" \
	  PLAN_SDC=$(FABRIC_ROOT)/constraints/spike_fabric_$$mode.sdc PLAN_CORNER=$$corner \
	  PLAN_PORTS="i_axi_* o_axi_* i_tick" PLAN_CELL=$(FABRIC_PORT_CELL) PLAN_MARGIN=$(FABRIC_PORT_MARGIN) PLAN_MAX=6 \
	  PLAN_OUT=$(FABRIC_RESULTS)/port_hold_$${mode}_$$corner.txt \
	  openroad -no_init -threads 1 -exit $(FABRIC_ROOT)/flow/common/port_hold.tcl \
	    > $(FABRIC_RESULTS)/port_hold_$${mode}_$$corner.log 2>&1 || { tail -5 $(FABRIC_RESULTS)/port_hold_$${mode}_$$corner.log; exit 1; }; \
	  test -s $(FABRIC_RESULTS)/port_hold_$${mode}_$$corner.txt || exit 1; \
	done; done

top-route: top-port-plan
	$(FABRIC_FLOW) route

top-final: top-route
	$(FABRIC_FLOW) finish

# ECO
# One round on the routed top (flow/common/eco.tcl), in the flow variant 'eco': slew, setup and
# hold repair timed with the parasitics that sign-off extracts from the flow's final layout
# (hybrid mode), and buffers of FABRIC_ECO_SLEW_SPLIT along the routed wire of each net over the
# slew limit there. Every edit is chosen from that layout's own timing. The flow's final report
# and GDS stages run after it, and sign-off and the project's checks judge its layout. The
# flow's run script does not pass on the tool's exit status, so each step is judged by its
# output.
FABRIC_ECO_INPUT := $(FABRIC_ROOT)/build/signoff/spike_fabric.eco_input
FABRIC_ECO_SETUP_MARGIN ?= 0.2
FABRIC_ECO_SLEW_SPLIT ?= sky130_fd_sc_hd__buf_12
FABRIC_ECO_HOLD_MARGIN ?= 0.05

# CONTENT KEYS
# The ECO and the extraction before it run in a built checkout whenever make is called, whatever
# the files' dates. Each writes a key of its inputs' content when it completes (the layout it
# starts from, the scripts that its sessions read, the settings), and is skipped while its
# outputs stand and the key is unchanged, so that a rebuild stopped between two steps goes on
# from there and an edit to another stage's script leaves them standing. $(1): the settings as text, $(2): the input files
fabric_key = ( printf '%s\n' '$(1)'; sha256sum $(2) | cut -d ' ' -f 1 ) | sha256sum | cut -c 1-32
FABRIC_ECO_SCRIPTS = $(addprefix $(FABRIC_ROOT)/flow/common/,eco.tcl eco_route.tcl eco_fill.tcl eco_slew_split.tcl \
	eco_diodes.tcl port_cells.tcl) $(FABRIC_ROOT)/flow/spike_fabric/landing_vias.tcl

# Sign-off's extraction of a layout. The parasitics check itself may fail on its pending row;
# the extracted files decide, so the folder goes first (sign-off also refuses a folder that
# holds files that it did not write). $(1): the layout's folder, $(2): the sign-off folder
define fabric_parasitics
	key=$$( $(call fabric_key,parasitics,$(1)/6_final.odb $(FABRIC_ROOT)/signoff/spike_fabric.toml)); \
	if test -s $(2)/parasitics/ss_100C_1v60.spef && test -s $(2)/parasitics/ff_n40C_1v95.spef \
	    && test "$$(cat $(2)/key.txt 2>/dev/null)" = "$$key"; then \
	  echo "$(2): up to date with $(1)/6_final.odb (key $$key)"; \
	else \
	  rm -rf $(2); \
	  (cd $(FABRIC_ROOT) && signoff run signoff/spike_fabric.toml -j 8 --only parasitics \
	    -D final=$(1) --out $(2)); \
	  test -s $(2)/parasitics/ss_100C_1v60.spef && test -s $(2)/parasitics/ff_n40C_1v95.spef \
	    && echo "$$key" > $(2)/key.txt; \
	fi
endef

# One repair session of an ECO, then its detailed route. $(1): the flow command of the ECO,
# $(2): its results folder, $(3): the rule of its detailed route, $(4): the folder of the layout
# it starts from, $(5): other input files
define fabric_eco_repair
	key=$$( $(call fabric_key,$(1),$(4)/6_final.odb $(FABRIC_ECO_SCRIPTS) $(5))); \
	if test -f $(2)/6_final.odb && test -f $(2)/6_final.gds \
	    && test "$$(cat $(2)/eco_key.txt 2>/dev/null)" = "$$key"; then \
	  echo "$(2): up to date with $(4)/6_final.odb, the scripts and the settings (key $$key)"; \
	else \
	  rm -f $(addprefix $(2)/,eco_key.txt eco_repaired.odb 6_1_fill.odb 6_final.odb 6_final.gds) \
	  && $(1) run RUN_SCRIPT=$(FABRIC_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	  && test -f $(2)/eco_repaired.odb \
	  && $(MAKE) --no-print-directory $(3) \
	  && echo "$$key" > $(2)/eco_key.txt; \
	fi
endef

top-eco-parasitics: top-final phy-views
	$(call fabric_parasitics,$(FABRIC_RESULTS),$(FABRIC_ECO_INPUT))

FABRIC_ECO = $(FABRIC_FLOW) FLOW_VARIANT=eco ECO_SOURCE=$(FABRIC_RESULTS) \
	ECO_PARASITICS=$(FABRIC_ECO_INPUT)/parasitics ECO_PARASITICS_MODE=hybrid \
	ECO_SLEW_SPLIT=$(FABRIC_ECO_SLEW_SPLIT) \
	ECO_SETUP_MARGIN=$(FABRIC_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(FABRIC_ECO_HOLD_MARGIN) \
	ECO_FINAL_TCL=$(FABRIC_ROOT)/flow/spike_fabric/landing_vias.tcl

top-eco: top-eco-parasitics
	$(call fabric_eco_repair,$(FABRIC_ECO),$(FABRIC_ECO_RESULTS),top-eco-route,$(FABRIC_RESULTS))

# The second session of the ECO alone, on the repaired database of the first, then the flow's
# final report and GDS. A detailed route that stops on a pin without an access point (DRT-1231)
# is run again with that pin's net cleared (eco_route.tcl), at most five times. The free sites
# are filled again in a session of their own (eco_fill.tcl).
# $(1): the flow command of the ECO, $(2): its results folder, $(3): its log folder
define fabric_eco_route
	rm -f $(addprefix $(2)/,6_1_fill.odb 6_final.odb 6_final.gds eco_route_clear.txt)
	for attempt in 1 2 3 4 5 6; do \
	  $(1) run RUN_SCRIPT=$(FABRIC_ROOT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=eco_route; \
	  test -f $(2)/6_1_fill.odb && break; \
	  test $$attempt -lt 6 || exit 1; \
	  grep -o 'Pin [^ ]* does not have access point' $(3)/eco_route.log | awk '{print $$2}' \
	    > $(2)/eco_route_new.txt; \
	  test -s $(2)/eco_route_new.txt || exit 1; \
	  cat $(2)/eco_route_new.txt >> $(2)/eco_route_clear.txt; \
	done
	test -f $(2)/6_1_fill.odb
	$(1) run RUN_SCRIPT=$(FABRIC_ROOT)/flow/common/eco_fill.tcl RUN_LOG_NAME_STEM=eco_fill
	grep -q '^fill cells added after the route' $(2)/eco_report.txt
	$(1) do-6_report do-gds
	test -f $(2)/6_final.odb && test -f $(2)/6_final.gds
endef

top-eco-route:
	$(call fabric_eco_route,$(FABRIC_ECO),$(FABRIC_ECO_RESULTS),$(FABRIC_WORK)/logs/sky130hd/spike_fabric/eco)

# SECOND ROUND
# The same repair on the first round's layout, timed with sign-off's extraction of it, in the
# flow variant 'eco2'. The first round's detailed route moves wires of nets that it did not
# touch and leaves new slew and setup misses; on top-s16a a net between two of its own slew
# splits (along the strip north of u_table6) came out at 1.1 pF. The AXI ports' delay cells are
# kept from the repair (ECO_KEEP), which also frees them for the supply connection of the route
# session. Sign-off and the checks judge this round's layout, so its repair leaves more room
# below the slew and capacitance limits than the first: after top-s16a-eco2's route, whose
# repair kept 20% below them, one pin stood at 0.772 ns against 0.75. Nets over 0.65 ns are
# split, and the repair keeps 40% below the slew limit and 30% below the capacitance limits.
# Before its repair the round balances the clock groups again on sign-off's extraction of the
# first round's layout (eco_clock_groups.tcl), gives each macro output over its capacitance
# limit a buffer beside it (eco_macro_loads.tcl), and holds the nets of the kept cells from the
# repair, which stops on a buffer before a kept cell's pin (eco_keep_nets.tcl).
FABRIC_ECO2_INPUT := $(FABRIC_ROOT)/build/signoff/spike_fabric.eco2_input
FABRIC_ECO2_EDITS := $(addprefix $(FABRIC_ROOT)/flow/spike_fabric/,eco_clock_groups.tcl eco_macro_loads.tcl eco_keep_nets.tcl)
FABRIC_ECO2 = $(FABRIC_FLOW) FLOW_VARIANT=eco2 ECO_SOURCE=$(FABRIC_ECO_RESULTS) \
	ECO_PARASITICS=$(FABRIC_ECO2_INPUT)/parasitics ECO_PARASITICS_MODE=hybrid \
	ECO_SLEW_SPLIT=$(FABRIC_ECO_SLEW_SPLIT) ECO_KEEP="port_hold_*" \
	ECO_SLEW_SPLIT_LIMIT=0.65 ECO_SLEW_MARGIN=40 ECO_CAP_MARGIN=30 \
	ECO_EDIT_TCL="$(FABRIC_ECO2_EDITS)" \
	ECO_SETUP_MARGIN=$(FABRIC_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(FABRIC_ECO_HOLD_MARGIN) \
	ECO_FINAL_TCL=$(FABRIC_ROOT)/flow/spike_fabric/landing_vias.tcl

top-eco2-parasitics: top-eco
	$(call fabric_parasitics,$(FABRIC_ECO_RESULTS),$(FABRIC_ECO2_INPUT))

top-eco2: top-eco2-parasitics
	$(call fabric_eco_repair,$(FABRIC_ECO2),$(FABRIC_ECO2_RESULTS),top-eco2-route,$(FABRIC_ECO_RESULTS),$(FABRIC_ECO2_EDITS))

top-eco2-route:
	$(call fabric_eco_route,$(FABRIC_ECO2),$(FABRIC_ECO2_RESULTS),$(FABRIC_WORK)/logs/sky130hd/spike_fabric/eco2)

# Picture of the routed top for the run records, from its GDS
top-layout-picture: top-eco2
	klayout -zz -r $(FABRIC_ROOT)/flow/common/layout_picture.py -rd gds=$(FABRIC_FINAL)/6_final.gds \
		-rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
		-rd png=$(FABRIC_ROOT)/runs/spike_fabric_routed.png -rd width=1400
