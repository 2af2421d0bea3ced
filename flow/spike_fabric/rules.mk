FABRIC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FABRIC_WORK := $(FABRIC_ROOT)/build/flow/spike_fabric
FABRIC_RESULTS := $(FABRIC_WORK)/results/sky130hd/spike_fabric/base
# The routed top after each of its five ECO rounds (top-eco to top-eco5); sign-off and the
# project's checks judge the layout of the fifth.
FABRIC_ECO_RESULTS := $(FABRIC_WORK)/results/sky130hd/spike_fabric/eco
FABRIC_ECO2_VARIANT ?= eco2
FABRIC_ECO2_RESULTS := $(FABRIC_WORK)/results/sky130hd/spike_fabric/$(FABRIC_ECO2_VARIANT)
FABRIC_ECO3_VARIANT ?= eco3
FABRIC_ECO3_RESULTS := $(FABRIC_WORK)/results/sky130hd/spike_fabric/$(FABRIC_ECO3_VARIANT)
FABRIC_ECO4_VARIANT ?= eco4
FABRIC_ECO4_RESULTS := $(FABRIC_WORK)/results/sky130hd/spike_fabric/$(FABRIC_ECO4_VARIANT)
FABRIC_ECO5_VARIANT ?= eco5
FABRIC_ECO5_RESULTS := $(FABRIC_WORK)/results/sky130hd/spike_fabric/$(FABRIC_ECO5_VARIANT)
FABRIC_FINAL := $(FABRIC_ECO5_RESULTS)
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

.NOTPARALLEL: top-views top-synth top-floorplan top-place top-picture top-cts top-route top-final top-eco-parasitics top-eco top-eco-route top-eco2-parasitics top-eco2-plan top-eco2 top-eco2-route top-eco3-parasitics top-eco3 top-eco3-route top-eco4-parasitics top-eco4 top-eco4-route top-eco5-parasitics top-eco5 top-eco5-route top-layout-picture

.PHONY: top-views top-synth top-floorplan top-place top-picture top-cts top-route top-final top-eco-parasitics top-eco top-eco-route top-eco2-parasitics top-eco2-plan top-eco2 top-eco2-route top-eco3-parasitics top-eco3 top-eco3-route top-eco4-parasitics top-eco4 top-eco4-route top-eco5-parasitics top-eco5 top-eco5-route top-layout-picture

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
# 'eco', then on each result in turn in the variants 'eco2' to 'eco5'. The flow's final report
# and GDS stages run after each, and sign-off and the project's checks judge the layout of
# 'eco5'. The flow's run script does not pass on the tool's exit status, so each step is judged
# by its output.
FABRIC_ECO_INPUT := $(FABRIC_ROOT)/build/signoff/spike_fabric.eco_input
FABRIC_ECO_SETUP_MARGIN ?= 0.1
FABRIC_ECO_HOLD_MARGIN ?= 0.05

# CONTENT KEYS
# Each ECO round, the extraction before it and the second round's port plan take hours together
# and run in a built checkout whenever make is called, whatever the files' dates. Each writes a
# key of its inputs' content when it completes (the layout it starts from, the scripts, the
# settings), and is skipped while its outputs stand and the key is unchanged, so that a rebuild
# stopped between two steps goes on from there. $(1): the settings as text, $(2): the input files
fabric_key = ( printf '%s\n' '$(1)'; sha256sum $(2) | cut -d ' ' -f 1 ) | sha256sum | cut -c 1-32
FABRIC_ECO_SCRIPTS = $(sort $(wildcard $(FABRIC_ROOT)/flow/common/*.tcl $(FABRIC_ROOT)/flow/spike_fabric/*.tcl))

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
	ECO_PARASITICS=$(FABRIC_ECO_INPUT)/parasitics \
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

# SECOND ECO
# On the layout of the first, timed with sign-off's parasitics of it (hybrid mode): delay cells
# at the AXI ports for hold that the flow cannot time (flow/common/port_hold.tcl, one session
# for each mode and corner, with sign-off's SDC), the clock edits of flow/spike_fabric/
# eco_clock.tcl, the scan input edit of eco_scan_input.tcl and buffers of
# FABRIC_ECO2_SLEW_SPLIT along the routed wire of each net over the slew limit
# (flow/common/eco_slew_split.tcl); then slew, setup and hold repair.
FABRIC_ECO2_INPUT := $(FABRIC_ROOT)/build/signoff/spike_fabric.eco2_input
FABRIC_ECO2_SETUP_MARGIN ?= 0.2
# The second ECO's edits (runs top-8-r7 to top-8-r13): these defaults make top-8-r13's repair;
# FABRIC_ECO2_CLOCK_TAPS=two, FABRIC_ECO2_SCAN_INPUT= and FABRIC_ECO2_SLEW_SPLIT= make
# top-8-r6's.
FABRIC_ECO2_CLOCK_TAPS ?= four
FABRIC_ECO2_SCAN_INPUT ?= yes
FABRIC_ECO2_SLEW_SPLIT ?= sky130_fd_sc_hd__buf_12
FABRIC_PORT_CELL := sky130_fd_sc_hd__dlygate4sd3_1
FABRIC_PORT_MARGIN := 0.1
FABRIC_SIGNOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
fabric_role = $(if $(filter ss_%,$(1)),slow,$(if $(filter ff_%,$(1)),fast,typ))
fabric_libs = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
	$(FABRIC_TABLE_VIEWS)/lib/$(FABRIC_TABLE)_TT_1p8V_25C.lib \
	$(FABRIC_ROOT)/views/link_phy_$(1).lib \
	$(FABRIC_ROUTER_VIEWS)/spike_router_$(call fabric_role,$(1)).lib

top-eco2-parasitics: top-eco phy-views
	$(call fabric_parasitics,$(FABRIC_ECO_RESULTS),$(FABRIC_ECO2_INPUT))

# The port plan: every AXI port, in both modes and at every corner, as sign-off times it
FABRIC_PLAN_KEY = $(call fabric_key,plan $(FABRIC_PORT_CELL) $(FABRIC_PORT_MARGIN) $(FABRIC_SIGNOFF_CORNERS),\
	$(FABRIC_ECO_RESULTS)/6_final.odb $(FABRIC_ROOT)/flow/common/port_hold.tcl \
	$(FABRIC_ROOT)/constraints/spike_fabric_func.sdc $(FABRIC_ROOT)/constraints/spike_fabric_shift.sdc)
top-eco2-plan: top-eco2-parasitics
	mkdir -p $(FABRIC_ECO2_RESULTS)
	key=$$( $(FABRIC_PLAN_KEY) ); \
	if test "$$(ls $(FABRIC_ECO2_RESULTS)/port_hold_*.txt 2>/dev/null | wc -l)" -eq 6 \
	    && test "$$(cat $(FABRIC_ECO2_RESULTS)/port_plan_key.txt 2>/dev/null)" = "$$key"; then \
	  echo "port plan: up to date with $(FABRIC_ECO_RESULTS)/6_final.odb (key $$key)"; exit 0; \
	fi; \
	rm -f $(FABRIC_ECO2_RESULTS)/port_hold_*.txt $(FABRIC_ECO2_RESULTS)/port_plan_key.txt; \
	for mode in func shift; do for corner in $(FABRIC_SIGNOFF_CORNERS); do \
	  PLAN_ODB=$(FABRIC_ECO_RESULTS)/6_final.odb PLAN_SPEF=$(FABRIC_ECO2_INPUT)/parasitics/$$corner.spef \
	  PLAN_LIBS="$$(case $$corner in ss_*) echo '$(call fabric_libs,ss_100C_1v60)';; tt_*) echo '$(call fabric_libs,tt_025C_1v80)';; *) echo '$(call fabric_libs,ff_n40C_1v95)';; esac)" \
	  PLAN_SDC=$(FABRIC_ROOT)/constraints/spike_fabric_$$mode.sdc PLAN_CORNER=$$corner \
	  PLAN_PORTS="i_axi_* o_axi_*" PLAN_CELL=$(FABRIC_PORT_CELL) PLAN_MARGIN=$(FABRIC_PORT_MARGIN) PLAN_MAX=6 \
	  PLAN_OUT=$(FABRIC_ECO2_RESULTS)/port_hold_$${mode}_$$corner.txt \
	  openroad -no_init -threads 1 -exit $(FABRIC_ROOT)/flow/common/port_hold.tcl \
	    > $(FABRIC_ECO2_RESULTS)/port_hold_$${mode}_$$corner.log 2>&1 || { tail -5 $(FABRIC_ECO2_RESULTS)/port_hold_$${mode}_$$corner.log; exit 1; }; \
	  test -s $(FABRIC_ECO2_RESULTS)/port_hold_$${mode}_$$corner.txt || exit 1; \
	done; done; \
	echo "$$key" > $(FABRIC_ECO2_RESULTS)/port_plan_key.txt

FABRIC_ECO2 = $(FABRIC_FLOW) FLOW_VARIANT=$(FABRIC_ECO2_VARIANT) ECO_SOURCE=$(FABRIC_ECO_RESULTS) \
	ECO_PARASITICS=$(FABRIC_ECO2_INPUT)/parasitics ECO_PARASITICS_MODE=hybrid \
	ECO_SETUP_MARGIN=$(FABRIC_ECO2_SETUP_MARGIN) ECO_HOLD_MARGIN=$(FABRIC_ECO_HOLD_MARGIN) \
	ECO_EDIT_TCL="$(FABRIC_ROOT)/flow/spike_fabric/eco_clock.tcl$(if $(FABRIC_ECO2_SCAN_INPUT), $(FABRIC_ROOT)/flow/spike_fabric/eco_scan_input.tcl)" \
	ECO_CLOCK_TAPS=$(FABRIC_ECO2_CLOCK_TAPS) \
	ECO_PORT_PLAN="$(FABRIC_ECO2_RESULTS)/port_hold_*.txt" ECO_PORT_CELL=$(FABRIC_PORT_CELL) \
	ECO_SLEW_SPLIT=$(FABRIC_ECO2_SLEW_SPLIT) \
	ECO_FINAL_TCL=$(FABRIC_ROOT)/flow/spike_fabric/landing_vias.tcl

top-eco2: top-eco2-plan
	$(call fabric_eco_repair,$(FABRIC_ECO2),$(FABRIC_ECO2_RESULTS),top-eco2-route,$(FABRIC_ECO_RESULTS),$(FABRIC_ECO2_RESULTS)/port_hold_*.txt)

top-eco2-route:
	$(call fabric_eco_route,$(FABRIC_ECO2),$(FABRIC_ECO2_RESULTS),$(FABRIC_WORK)/logs/sky130hd/spike_fabric/$(FABRIC_ECO2_VARIANT))

# THIRD TO FIFTH ECO
# Each on the layout of the round before it, timed with sign-off's parasitics of that layout
# (hybrid mode), keeping the AXI ports' delay cells and the clock edits of the second round from
# its repair (ECO_KEEP), and splitting each net over the slew limit with buffers along its
# routed wire (FABRIC_ECO3_SLEW_SPLIT, empty for none), since the resizer judges a wire by its
# own estimate. Each repair is timed with estimates on the nets that it makes or changes, and
# each detailed route adds antenna diodes after it: after the second ECO of top-8-r4, sign-off
# read -0.228 ns of setup where the repair's view read +0.183 ns, and 76 pins over the slew
# limit, many of them diodes. Each round sees those nets extracted.
#   third   slew, setup and hold repair and the slew splits
#   fourth  the same, splitting each net over FABRIC_ECO4_SLEW_LIMIT (ns) rather than over the
#           design's limit, so that nets near the limit stay under it after the next route
#   fifth   the slew splits alone (no repair, ECO_REPAIR=none) of the nets over the design's
#           limit. A net driven by a router's output whose earlier split buffers lead to loads
#           within 100 um of its pin drives them directly again, the buffers removed; any other
#           such net gets a FABRIC_ECO5_SLEW_SPLIT_BLOCK just outside the router.
FABRIC_ECO3_SETUP_MARGIN ?= 0.2
FABRIC_ECO3_SLEW_SPLIT ?= sky130_fd_sc_hd__buf_12
FABRIC_ECO4_SLEW_LIMIT ?= 0.65
FABRIC_ECO5_SLEW_SPLIT_BLOCK ?= sky130_fd_sc_hd__buf_4

# One round. $(1): its number, $(2): the number of the round before it, $(3): its own variables
define fabric_late_eco
FABRIC_ECO$(1)_INPUT := $$(FABRIC_ROOT)/build/signoff/spike_fabric.eco$(1)_input

top-eco$(1)-parasitics: top-eco$(2) phy-views
	$$(call fabric_parasitics,$$(FABRIC_ECO$(2)_RESULTS),$$(FABRIC_ECO$(1)_INPUT))

FABRIC_ECO$(1) = $$(FABRIC_FLOW) FLOW_VARIANT=$$(FABRIC_ECO$(1)_VARIANT) ECO_SOURCE=$$(FABRIC_ECO$(2)_RESULTS) \
	ECO_PARASITICS=$$(FABRIC_ECO$(1)_INPUT)/parasitics ECO_PARASITICS_MODE=hybrid \
	ECO_SETUP_MARGIN=$$(FABRIC_ECO3_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(FABRIC_ECO_HOLD_MARGIN) \
	ECO_KEEP="eco_port_hold_* eco_clock_*" ECO_SLEW_SPLIT=$$(FABRIC_ECO3_SLEW_SPLIT) $(3) \
	ECO_FINAL_TCL=$$(FABRIC_ROOT)/flow/spike_fabric/landing_vias.tcl

top-eco$(1): top-eco$(1)-parasitics
	$$(call fabric_eco_repair,$$(FABRIC_ECO$(1)),$$(FABRIC_ECO$(1)_RESULTS),top-eco$(1)-route,$$(FABRIC_ECO$(2)_RESULTS))

top-eco$(1)-route:
	$$(call fabric_eco_route,$$(FABRIC_ECO$(1)),$$(FABRIC_ECO$(1)_RESULTS),$$(FABRIC_WORK)/logs/sky130hd/spike_fabric/$$(FABRIC_ECO$(1)_VARIANT))
endef

$(eval $(call fabric_late_eco,3,2,))
$(eval $(call fabric_late_eco,4,3,ECO_SLEW_SPLIT_LIMIT=$(FABRIC_ECO4_SLEW_LIMIT)))
$(eval $(call fabric_late_eco,5,4,ECO_REPAIR=none ECO_SLEW_SPLIT_BLOCK=$(FABRIC_ECO5_SLEW_SPLIT_BLOCK)))

# Picture of the routed top for the run records, from its GDS
top-layout-picture: top-eco5
	klayout -zz -r $(FABRIC_ROOT)/flow/common/layout_picture.py -rd gds=$(FABRIC_FINAL)/6_final.gds \
		-rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
		-rd png=$(FABRIC_ROOT)/runs/spike_fabric_routed.png -rd width=1400
