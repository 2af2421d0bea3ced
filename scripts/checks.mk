CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_PYTHON ?= python3
CHECKS_ROUTER_RESULTS := $(CHECKS_ROOT)/build/flow/spike_router/results/sky130hd/spike_router/base
CHECKS_FABRIC_RESULTS := $(CHECKS_ROOT)/build/flow/spike_fabric/results/sky130hd/spike_fabric/base
CHECKS_FABRIC_FINAL := $(CHECKS_ROOT)/build/flow/spike_fabric/results/sky130hd/spike_fabric/eco2

.PHONY: scan-shift-router scan-shift-top scan-shift-selftest xcheck xcheck-selftest

# SCAN SHIFT
# The newest database of a level from global placement on, where the chains are stitched. The
# scripts copy it into their own folder first, because a flow run may replace it at any time.
newest_database = $(firstword $(shell ls -t $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb) 2>/dev/null))
SCAN_ROUTER_DB ?= $(call newest_database,$(CHECKS_ROUTER_RESULTS))
SCAN_FABRIC_DB ?= $(firstword $(wildcard $(CHECKS_FABRIC_FINAL)/6_final.odb) $(call newest_database,$(CHECKS_FABRIC_RESULTS)))

scan-shift-router:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py router "$(SCAN_ROUTER_DB)" \
		--work $(CHECKS_ROOT)/build/scan_sim/router

scan-shift-top:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py top "$(SCAN_FABRIC_DB)" "$(SCAN_ROUTER_DB)" \
		--work $(CHECKS_ROOT)/build/scan_sim/top

# A cut scan input and two flops of different chains with swapped scan inputs, each in its own
# copy of the router database, must fail the check on exactly the damaged chains.
scan-shift-selftest:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py selftest "$(SCAN_ROUTER_DB)" \
		--work $(CHECKS_ROOT)/build/scan_sim/selftest

# ROW CROSSINGS
# The routed top's paths: none may cross the router row more than once (the specification's row
# rule). The placed top is measured by top-row-crossings.
.PHONY: row-crossings

row-crossings:
	ROW_DB=$(CHECKS_FABRIC_FINAL)/6_final.odb ROW_SDC=$(CHECKS_FABRIC_FINAL)/6_final.sdc \
	ROW_LIBS="$(call fabric_libs,ss_100C_1v60)" ROW_REPORT=$(CHECKS_FABRIC_FINAL)/row_crossings.txt \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	openroad -no_init -threads 4 -exit $(CHECKS_ROOT)/scripts/row_crossings.tcl

# FOUR-STATE RESET CHECK
# The top's RTL, then the synthesized netlists of the router alone and of the top with the
# router's, on the kit's cell models.
XCHECK_ROUTER_NETLIST ?= $(CHECKS_ROUTER_RESULTS)/1_2_yosys.v
XCHECK_FABRIC_NETLIST ?= $(CHECKS_FABRIC_RESULTS)/1_2_yosys.v

xcheck:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/xcheck.py rtl --work $(CHECKS_ROOT)/build/xcheck/rtl
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/xcheck.py netlist "$(XCHECK_ROUTER_NETLIST)" \
		--work $(CHECKS_ROOT)/build/xcheck/router_netlist
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/xcheck.py netlist "$(XCHECK_FABRIC_NETLIST)" "$(XCHECK_ROUTER_NETLIST)" \
		--top spike_fabric --work $(CHECKS_ROOT)/build/xcheck/fabric_netlist

# A copy of one RTL file without one reset must make the check fail.
xcheck-selftest:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/xcheck.py selftest --work $(CHECKS_ROOT)/build/xcheck/selftest

# PHY INTERFACE
# Slack at the PHY's transmit and receive pins at ss and ff, and the static drop at its supply pins
# at ss, on the routed top and its SPEF. On a placed top give PHY_SPEF= and PHY_CLOCKS=ideal, and
# PHY_SIGNOFF_IR= while the top's sign-off has not run.
PHY_WORK ?= $(CHECKS_ROOT)/build/phy_interface
PHY_DATABASE ?= $(CHECKS_FABRIC_FINAL)/6_final.odb
PHY_SDC ?= $(CHECKS_ROOT)/constraints/spike_fabric_func.sdc
PHY_SPEF ?= $(CHECKS_FABRIC_FINAL)/6_final.spef
PHY_CLOCKS ?= propagated
PHY_SIGNOFF_IR ?= $(CHECKS_ROOT)/build/signoff/spike_fabric/ir
PHY_ROUTER_REPORT ?= $(CHECKS_ROOT)/build/signoff/spike_router/report.json
PHY_POWER ?= $(PHY_WORK)/power_ss_100C_1v60.tsv
PHY_DROP_PCT ?= 2.0
PHY_SETTINGS = PHY_WORK=$(PHY_WORK) PHY_DATABASE=$(PHY_DATABASE) PHY_SDC=$(PHY_SDC) PHY_SPEF=$(PHY_SPEF) \
	PHY_CLOCKS=$(PHY_CLOCKS) PHY_SIGNOFF_IR=$(PHY_SIGNOFF_IR) PHY_ROUTER_REPORT=$(PHY_ROUTER_REPORT) \
	PHY_POWER=$(PHY_POWER) PHY_DROP_PCT=$(PHY_DROP_PCT) PHY_TABLE_VIEWS=$(CHECKS_ROOT)/build/flow/spike_fabric/views \
	PHY_ROUTER_VIEWS=$(CHECKS_ROUTER_RESULTS)
PHY_OPENROAD = openroad -no_init -threads 2 -exit $(CHECKS_ROOT)/scripts/phy_interface.tcl

.PHONY: phy-interface

# Every session runs, so that a failing corner still leaves the other tables. The drop reads the
# instance power that the ss session writes.
phy-interface:
	mkdir -p $(PHY_WORK)
	status=0; \
	$(PHY_SETTINGS) PHY_STEP=timing PHY_CORNER=ss_100C_1v60 $(PHY_OPENROAD) || status=1; \
	$(PHY_SETTINGS) PHY_STEP=timing PHY_CORNER=ff_n40C_1v95 $(PHY_OPENROAD) || status=1; \
	$(PHY_SETTINGS) PHY_STEP=drop PHY_CORNER=ss_100C_1v60 $(PHY_OPENROAD) || status=1; \
	exit $$status

# CLOCK REPORT
# Insertion and skew of both levels and the top's clock rules, at ss and ff, after the clock tree
# and on the final layout. Each report is a session with one corner, because with several corners
# loaded a generated clock's latency mixes them. Every report is written before the target fails.
CLOCK_WORK := $(CHECKS_ROOT)/build/clock_report
CLOCK_THREADS ?= 2
CLOCK_ROUTER_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/spike_router/report.json

clock_report = CLOCK_LEVEL=$(1) CLOCK_STAGE=$(2) CLOCK_CORNER=$(3) CLOCK_DATABASE=$(4) CLOCK_SPEF=$(5) \
	CLOCK_ROUTER_VIEWS=$(CHECKS_ROUTER_RESULTS) CLOCK_ROUTER_SIGNOFF=$(CLOCK_ROUTER_SIGNOFF) \
	openroad -no_init -exit -threads $(CLOCK_THREADS) -log $(CLOCK_WORK)/$(1).$(2).$(3).log \
	$(CHECKS_ROOT)/scripts/clock_report.tcl

.PHONY: clock-report clock-report-selftest

clock-report:
	mkdir -p $(CLOCK_WORK)
	status=0; for corner in ss ff; do \
	  $(call clock_report,spike_router,cts,$$corner,$(CHECKS_ROUTER_RESULTS)/4_cts.odb) || status=1; \
	  $(call clock_report,spike_router,final,$$corner,$(CHECKS_ROUTER_RESULTS)/6_final.odb,$(CHECKS_ROUTER_RESULTS)/6_final.spef) || status=1; \
	  $(call clock_report,spike_fabric,cts,$$corner,$(CHECKS_FABRIC_RESULTS)/4_cts.odb) || status=1; \
	  $(call clock_report,spike_fabric,final,$$corner,$(CHECKS_FABRIC_FINAL)/6_final.odb,$(CHECKS_FABRIC_FINAL)/6_final.spef) || status=1; \
	done; exit $$status

# A copy of the top's tree with one table's clock pins and the PHY's clock pin on the clock port's
# net must fail those four rows by at least 0.5 ns more than the undamaged tree, and no others.
CLOCK_SELFTEST_TABLE ?= u_table0.u_sram
CLOCK_SELFTEST := $(CLOCK_WORK)/selftest

clock-report-selftest:
	mkdir -p $(CLOCK_SELFTEST)
	rm -f $(CLOCK_WORK)/spike_fabric.undamaged.ff.txt $(CLOCK_WORK)/spike_fabric.damaged.ff.txt
	cp $(CHECKS_FABRIC_RESULTS)/4_cts.odb $(CLOCK_SELFTEST)/undamaged.odb
	cp $(CHECKS_FABRIC_RESULTS)/4_cts.sdc $(CLOCK_SELFTEST)/undamaged.sdc
	cp $(CHECKS_FABRIC_RESULTS)/4_cts.sdc $(CLOCK_SELFTEST)/damaged.sdc
	CLOCK_DATABASE=$(CLOCK_SELFTEST)/undamaged.odb CLOCK_DAMAGED=$(CLOCK_SELFTEST)/damaged.odb \
	CLOCK_TABLE=$(CLOCK_SELFTEST_TABLE) openroad -no_init -exit -threads $(CLOCK_THREADS) \
		$(CHECKS_ROOT)/tests/clock/move_clock_pins.tcl
	-$(call clock_report,spike_fabric,undamaged,ff,$(CLOCK_SELFTEST)/undamaged.odb)
	! $(call clock_report,spike_fabric,damaged,ff,$(CLOCK_SELFTEST)/damaged.odb)
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/tests/clock/expect_damage.py $(CLOCK_WORK)/spike_fabric.undamaged.ff.txt \
		$(CLOCK_WORK)/spike_fabric.damaged.ff.txt $(CLOCK_SELFTEST_TABLE)/clk0 $(CLOCK_SELFTEST_TABLE)/clk1 transmit receive

# CONTROLLER PORTS
# The delays on the AXI ports and i_tick against the arrival of o_aclk at its port, in the
# functional mode at every corner (scripts/controller_ports.tcl): on the tree's layout with the
# placement estimate, and on the routed top with sign-off's extraction. The self-test times the
# tree's layout at ff with the constraints' o_aclk offset forced to 0, the premise that they
# replaced, and must see the check fail.
CONTROLLER_WORK := $(CHECKS_ROOT)/build/controller_ports
CONTROLLER_PARASITICS ?= $(CHECKS_ROOT)/build/signoff/spike_fabric/parasitics
controller_ports = CTRL_DATABASE=$(1) CTRL_SPEF=$(2) CTRL_CORNER=$(3) CTRL_SDC=$(4) \
	CTRL_LIBS="$(call fabric_libs,$(3))" CTRL_REPORT=$(CONTROLLER_WORK)/$(5).txt \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	openroad -no_init -exit -threads 2 -log $(CONTROLLER_WORK)/$(5).log $(CHECKS_ROOT)/scripts/controller_ports.tcl \
	> /dev/null

.PHONY: controller-ports controller-ports-cts controller-ports-selftest

# $(1): stage label, $(2): database, $(3): the folder of the SPEF of each corner, or empty
controller_ports_all = status=0; \
	$(foreach corner,$(FABRIC_SIGNOFF_CORNERS),\
	  $(call controller_ports,$(2),$(if $(3),$(3)/$(corner).spef),$(corner),$(CHECKS_ROOT)/constraints/spike_fabric_func.sdc,$(1).$(corner)) \
	    || status=1; \
	  grep -E '^(controller|o_aclk|mean|PASS|FAIL)' $(CONTROLLER_WORK)/$(1).$(corner).txt || status=1;) \
	exit $$status

controller-ports-cts:
	mkdir -p $(CONTROLLER_WORK)
	$(call controller_ports_all,cts,$(CHECKS_FABRIC_RESULTS)/4_cts.odb,)

controller-ports:
	mkdir -p $(CONTROLLER_WORK)
	$(call controller_ports_all,final,$(CHECKS_FABRIC_FINAL)/6_final.odb,$(CONTROLLER_PARASITICS))

controller-ports-selftest:
	mkdir -p $(CONTROLLER_WORK)/offset_zero
	cp $(CHECKS_ROOT)/constraints/spike_fabric_func.sdc $(CONTROLLER_WORK)/offset_zero/
	sed -e 's/^\( *set axi_offsets \).*/\1{0.0}/' \
	    -e 's/^\( *set tick_early \).*/\10.0/' \
	    $(CHECKS_ROOT)/constraints/spike_fabric.sdc > $(CONTROLLER_WORK)/offset_zero/spike_fabric.sdc
	test $$(diff $(CHECKS_ROOT)/constraints/spike_fabric.sdc $(CONTROLLER_WORK)/offset_zero/spike_fabric.sdc | grep -c '^>') -eq 2
	$(call controller_ports,$(CHECKS_FABRIC_RESULTS)/4_cts.odb,,ff_n40C_1v95,$(CHECKS_ROOT)/constraints/spike_fabric_func.sdc,selftest.undamaged)
	! $(call controller_ports,$(CHECKS_FABRIC_RESULTS)/4_cts.odb,,ff_n40C_1v95,$(CONTROLLER_WORK)/offset_zero/spike_fabric_func.sdc,selftest.offset_zero)
	grep -q 'i_axi_.* earliest .*VIOLATED' $(CONTROLLER_WORK)/selftest.offset_zero.txt
	grep -q 'i_tick .* earliest .*VIOLATED' $(CONTROLLER_WORK)/selftest.offset_zero.txt

# FLAT TIMING
# Both levels in one netlist with their extracted parasitics, the routers by instance, at ss and
# ff in both modes. Make always clears the development switch, so that it times the top's sign-off
# netlist and SPEF.
FLAT_ROUTER ?= $(CHECKS_ROOT)/build/signoff/spike_router
FLAT_FABRIC ?= $(CHECKS_ROOT)/build/signoff/spike_fabric
FLAT_WORK ?= $(CHECKS_ROOT)/build/flat_timing
FLAT_CONSTRAINTS ?= $(CHECKS_ROOT)/constraints
FLAT_SETTINGS = FLAT_ROUTER=$(FLAT_ROUTER) FLAT_FABRIC=$(FLAT_FABRIC) FLAT_WORK=$(FLAT_WORK) \
	FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS) FLAT_TABLE_VIEWS=$(CHECKS_ROOT)/build/flow/spike_fabric/views \
	FLAT_DEVELOPMENT_TOP_NETLIST=
FLAT_STA = sta -no_init -no_splash -threads 4 -exit $(CHECKS_ROOT)/scripts/flat_timing.tcl

.PHONY: flat-timing

# Every run goes ahead after a failure. A run that leaves no result line fails in the summary.
flat-timing:
	mkdir -p $(FLAT_WORK)
	rm -f $(FLAT_WORK)/summary.txt
	status=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  for mode in func shift; do \
	    run=$(FLAT_WORK)/$$mode.$$corner; \
	    mkdir -p $$run; \
	    rm -f $$run/result.txt; \
	    $(FLAT_SETTINGS) FLAT_CORNER=$$corner FLAT_MODE=$$mode $(FLAT_STA) > $$run/sta.log 2>&1 || status=1; \
	    if [ -f $$run/result.txt ]; then cat $$run/result.txt; \
	    else echo "$$mode $$corner FAIL (no result, see $$run/sta.log)"; status=1; fi >> $(FLAT_WORK)/summary.txt; \
	  done; \
	done; \
	cat $(FLAT_WORK)/summary.txt; \
	exit $$status

# GLOBAL ROUTE AGAINST SIGN-OFF
# A diagnostic report, not a check: sign-off's 20 worst setup end points at ss in the func mode
# (the routed top after its ECO, with sign-off's SPEF), timed again on the flow's global-route
# database with the flow's own estimate, and the difference (scripts/grt_vs_signoff.tcl, .py).
CORRELATION_WORK := $(CHECKS_ROOT)/build/correlation
CORRELATION_SPEF ?= $(CHECKS_ROOT)/build/signoff/spike_fabric/parasitics/ss_100C_1v60.spef
CORRELATION_RUN = COR_SDC=$(CHECKS_ROOT)/constraints/spike_fabric_func.sdc \
	COR_LIBS="$(call fabric_libs,ss_100C_1v60)" PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	openroad -no_init -threads 4 -exit $(CHECKS_ROOT)/scripts/grt_vs_signoff.tcl

.PHONY: top-correlation
top-correlation:
	mkdir -p $(CORRELATION_WORK)
	cp $(CHECKS_FABRIC_FINAL)/6_final.odb $(CORRELATION_WORK)/final.odb
	cp $(CHECKS_FABRIC_RESULTS)/5_1_grt.odb $(CORRELATION_WORK)/grt.odb
	rm -f $(CORRELATION_WORK)/signoff.txt $(CORRELATION_WORK)/flow.txt
	COR_DB=$(CORRELATION_WORK)/final.odb COR_PARASITICS=$(CORRELATION_SPEF) COR_COUNT=20 \
	  COR_OUT=$(CORRELATION_WORK)/signoff.txt $(CORRELATION_RUN) > $(CORRELATION_WORK)/signoff.log 2>&1 \
	  || { tail -3 $(CORRELATION_WORK)/signoff.log; exit 1; }
	COR_DB=$(CORRELATION_WORK)/grt.odb COR_PARASITICS=global_routing COR_PINS=$(CORRELATION_WORK)/signoff.txt \
	  COR_OUT=$(CORRELATION_WORK)/flow.txt $(CORRELATION_RUN) > $(CORRELATION_WORK)/flow.log 2>&1 \
	  || { tail -3 $(CORRELATION_WORK)/flow.log; exit 1; }
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/grt_vs_signoff.py $(CORRELATION_WORK)/signoff.txt \
	  $(CORRELATION_WORK)/flow.txt | tee $(CORRELATION_WORK)/table.txt
