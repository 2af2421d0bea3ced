VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_OUT := $(VIEWS_ROOT)/build/views
VIEWS_WORK := $(VIEWS_ROOT)/build/views_work
VIEWS_THREADS ?= 2
VIEWS_FABRIC_SIGNOFF = $(VIEWS_ROOT)/$(SIGNOFF_OUT)/spike_fabric
VIEWS_ROUTER_SIGNOFF = $(VIEWS_ROOT)/$(SIGNOFF_OUT)/spike_router
VIEWS_MODES := func shift

# The run that made the databases, for the manifest. By default the checkout's commit and build
# folder; a release names its run from the run table.
VIEWS_RUN ?= commit $(shell cd $(VIEWS_ROOT) && git describe --always --dirty), build $(VIEWS_ROOT)/build

.PHONY: views views-check views-selftest

# HAND-OFF VIEWS
# Each file is copied or written with a line in the manifest: $(1) the source, $(2) the view's
# path under build/views, $(3) its corner or mode.
views_record = echo "$(2),$(3),$(1),$$(sha256sum $(1) | cut -c 1-16),$(VIEWS_RUN)" >> $(VIEWS_OUT)/MANIFEST
views_copy = test -s $(1) && cp $(1) $(VIEWS_OUT)/$(2) && $(call views_record,$(1),$(2),$(3))

# The top's timing views and abstract, one corner a session, in the flow's environment on the
# final layout. Its logs go to the views' own work folder.
VIEWS_ABSTRACT = $(FABRIC_FLOW) FLOW_VARIANT=$(notdir $(FABRIC_FINAL)) RESULTS_DIR=$(FABRIC_FINAL) \
	NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(VIEWS_WORK)/logs OBJECTS_DIR=$(VIEWS_WORK)/objects \
	REPORTS_DIR=$(VIEWS_WORK)/reports run RUN_SCRIPT=$(VIEWS_ROOT)/flow/spike_fabric/abstract.tcl

# $(1): the corner, $(2): the mode, then the outputs as ABSTRACT_ settings
views_abstract = $(VIEWS_ABSTRACT) RUN_LOG_NAME_STEM=abstract_$(1)_$(2) ABSTRACT_CORNER=$(1) ABSTRACT_MODE=$(2) \
	ABSTRACT_LIBS="$(call fabric_libs,$(1))" ABSTRACT_SPEF=$(VIEWS_FABRIC_SIGNOFF)/parasitics/$(1).spef $(3) \
	> $(VIEWS_WORK)/abstract_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract_$(1)_$(2).log; exit 1; }

views:
	rm -rf $(VIEWS_OUT) $(VIEWS_WORK)
	mkdir -p $(VIEWS_OUT)/spike_fabric $(VIEWS_OUT)/spike_router $(VIEWS_OUT)/link_phy $(VIEWS_WORK)
	echo "file,corner_or_mode,source,sha256,run" > $(VIEWS_OUT)/MANIFEST
	for file in $(FABRIC_FINAL)/6_final.odb $(FABRIC_FINAL)/6_final.gds $(ROUTER_RESULTS)/6_final.gds \
	    $(VIEWS_FABRIC_SIGNOFF)/report.json $(VIEWS_ROUTER_SIGNOFF)/report.json; do \
	  test -s $$file || { echo "views: $$file is missing; make signoff builds it"; exit 1; }; \
	done
	@# TOP
	$(call views_abstract,ss_100C_1v60,func,ABSTRACT_LIBERTY=$(VIEWS_OUT)/spike_fabric/spike_fabric_ss_100C_1v60.lib \
		ABSTRACT_LEF=$(VIEWS_OUT)/spike_fabric/spike_fabric.lef ABSTRACT_SDC_OUT=$(VIEWS_OUT)/spike_fabric/spike_fabric_func.sdc)
	$(call views_abstract,tt_025C_1v80,func,ABSTRACT_LIBERTY=$(VIEWS_OUT)/spike_fabric/spike_fabric_tt_025C_1v80.lib)
	$(call views_abstract,ff_n40C_1v95,func,ABSTRACT_LIBERTY=$(VIEWS_OUT)/spike_fabric/spike_fabric_ff_n40C_1v95.lib)
	$(call views_abstract,ss_100C_1v60,shift,ABSTRACT_SDC_OUT=$(VIEWS_OUT)/spike_fabric/spike_fabric_shift.sdc)
	$(call views_record,$(FABRIC_FINAL)/6_final.odb,spike_fabric/spike_fabric.lef,all)
	for corner in $(FABRIC_SIGNOFF_CORNERS); do \
	  $(call views_record,$(FABRIC_FINAL)/6_final.odb,spike_fabric/spike_fabric_$$corner.lib,$$corner) || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	  $(call views_record,$(VIEWS_ROOT)/constraints/spike_fabric_$$mode.sdc,spike_fabric/spike_fabric_$$mode.sdc,$$mode) || exit 1; \
	done
	$(call views_copy,$(FABRIC_FINAL)/6_final.gds,spike_fabric/spike_fabric.gds,all)
	$(call views_copy,$(VIEWS_FABRIC_SIGNOFF)/layout/final.v,spike_fabric/spike_fabric.v,all)
	for corner in $(FABRIC_SIGNOFF_CORNERS); do \
	  $(call views_copy,$(VIEWS_FABRIC_SIGNOFF)/parasitics/$$corner.spef,spike_fabric/spike_fabric_$$corner.spef,$$corner) || exit 1; \
	done
	@# ROUTER
	$(call views_copy,$(ROUTER_RESULTS)/6_final.gds,spike_router/spike_router.gds,all)
	$(call views_copy,$(ROUTER_RESULTS)/spike_router.lef,spike_router/spike_router.lef,all)
	for role in slow typ fast; do \
	  $(call views_copy,$(ROUTER_RESULTS)/spike_router_$$role.lib,spike_router/spike_router_$$role.lib,$$role) || exit 1; \
	done
	$(call views_copy,$(VIEWS_ROUTER_SIGNOFF)/layout/final.v,spike_router/spike_router.v,all)
	for corner in $(FABRIC_SIGNOFF_CORNERS); do \
	  $(call views_copy,$(VIEWS_ROUTER_SIGNOFF)/parasitics/$$corner.spef,spike_router/spike_router_$$corner.spef,$$corner) || exit 1; \
	done
	$(call views_copy,$(ROUTER_RESULTS)/6_final.sdc,spike_router/spike_router.sdc,func)
	@# PHY
	$(PYTHON) $(VIEWS_ROOT)/views/make_link_phy.py --out $(VIEWS_OUT)/link_phy
	$(call views_record,$(VIEWS_ROOT)/views/make_link_phy.py,link_phy/link_phy.lef,all)
	for corner in $(FABRIC_SIGNOFF_CORNERS); do \
	  $(call views_record,$(VIEWS_ROOT)/views/make_link_phy.py,link_phy/link_phy_$$corner.lib,$$corner) || exit 1; \
	done
	$(call views_copy,$(VIEWS_ROOT)/rtl/link_phy.sv,link_phy/link_phy.v,all)
	$(MAKE) --no-print-directory -f $(VIEWS_ROOT)/Makefile views-check

# VIEW CHECK
# The top's Liberty at ss and ff against an OpenSTA session of the routed top with sign-off's SPEF
# of the corner, one corner a session, then the LEF's pins against the routed database.
# $(1): the corner, $(2): the Liberty under test, $(3): the report's name
views_check_timing = VIEWS_CHECK_STEP=timing VIEWS_CHECK_CORNER=$(1) VIEWS_CHECK_LIBERTY=$(2) \
	VIEWS_CHECK_LIBS="$(call fabric_libs,$(1))" VIEWS_CHECK_NETLIST=$(VIEWS_FABRIC_SIGNOFF)/layout/final.v \
	VIEWS_CHECK_SPEF=$(VIEWS_FABRIC_SIGNOFF)/parasitics/$(1).spef VIEWS_CHECK_REPORT=$(VIEWS_WORK)/$(3).txt \
	sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/scripts/check_views.tcl
# $(1): the LEF under test, $(2): the report's name
views_check_pins = VIEWS_CHECK_STEP=pins VIEWS_CHECK_LEF=$(1) VIEWS_CHECK_DATABASE=$(FABRIC_FINAL)/6_final.odb \
	VIEWS_CHECK_REPORT=$(VIEWS_WORK)/$(2).txt \
	openroad -no_init -threads $(VIEWS_THREADS) -exit $(VIEWS_ROOT)/scripts/check_views.tcl

# Every session runs, so that a failing corner still leaves the others' tables.
# The corner is spelled out in each call, because the library list is chosen by make.
views-check:
	mkdir -p $(VIEWS_WORK)
	status=0; \
	$(call views_check_timing,ss_100C_1v60,$(VIEWS_OUT)/spike_fabric/spike_fabric_ss_100C_1v60.lib,check_timing_ss_100C_1v60) \
	  > $(VIEWS_WORK)/check_timing_ss_100C_1v60.log 2>&1 || status=1; \
	tail -1 $(VIEWS_WORK)/check_timing_ss_100C_1v60.log; \
	$(call views_check_timing,ff_n40C_1v95,$(VIEWS_OUT)/spike_fabric/spike_fabric_ff_n40C_1v95.lib,check_timing_ff_n40C_1v95) \
	  > $(VIEWS_WORK)/check_timing_ff_n40C_1v95.log 2>&1 || status=1; \
	tail -1 $(VIEWS_WORK)/check_timing_ff_n40C_1v95.log; \
	$(call views_check_pins,$(VIEWS_OUT)/spike_fabric/spike_fabric.lef,check_pins) > $(VIEWS_WORK)/check_pins.log 2>&1 || status=1; \
	tail -1 $(VIEWS_WORK)/check_pins.log; \
	exit $$status

# SELF-TEST
# Damaged copies of the views in build/views_selftest must each fail the check with the fault
# that was put in: one arc's setup values scaled by 1.1, one pin moved 10 um north, a
# line that no Liberty reader knows, and a missing file.
VIEWS_SELFTEST := $(VIEWS_ROOT)/build/views_selftest
VIEWS_SELFTEST_PORT ?= i_tick
VIEWS_SELFTEST_PIN ?= i_tick

views-selftest:
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST) $(VIEWS_WORK)
	awk -v port='pin("$(VIEWS_SELFTEST_PORT)")' \
	  'index($$0, port) { inside = 1 } inside && /timing_type : setup_rising/ { setup = 1 } \
	   setup && /values\(/ { match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2); \
	     sub(/"[^"]*"/, sprintf("\"%.5f\"", value * 1.1)); setup = 0; inside = 0 } { print }' \
	  $(VIEWS_OUT)/spike_fabric/spike_fabric_ss_100C_1v60.lib > $(VIEWS_SELFTEST)/scaled_arc.lib
	! cmp -s $(VIEWS_OUT)/spike_fabric/spike_fabric_ss_100C_1v60.lib $(VIEWS_SELFTEST)/scaled_arc.lib
	sed '0,/^  cell ("spike_fabric") {/s//&\n    this line is not Liberty/' \
	  $(VIEWS_OUT)/spike_fabric/spike_fabric_ss_100C_1v60.lib > $(VIEWS_SELFTEST)/unparsed_line.lib
	awk -v pin='PIN $(VIEWS_SELFTEST_PIN)' \
	  '$$0 ~ "^  " pin "$$" { inside = 1 } inside && $$1 == "RECT" { $$3 += 10; $$5 += 10; \
	     $$0 = sprintf("        RECT  %s %s %s %s ;", $$2, $$3, $$4, $$5); inside = 0 } { print }' \
	  $(VIEWS_OUT)/spike_fabric/spike_fabric.lef > $(VIEWS_SELFTEST)/moved_pin.lef
	! cmp -s $(VIEWS_OUT)/spike_fabric/spike_fabric.lef $(VIEWS_SELFTEST)/moved_pin.lef
	! $(call views_check_timing,ss_100C_1v60,$(VIEWS_SELFTEST)/scaled_arc.lib,selftest_scaled_arc) \
	  > $(VIEWS_SELFTEST)/scaled_arc.log 2>&1
	grep -q '^MISMATCH $(VIEWS_SELFTEST_PORT) setup_rising' $(VIEWS_WORK)/selftest_scaled_arc.txt
	! $(call views_check_timing,ss_100C_1v60,$(VIEWS_SELFTEST)/unparsed_line.lib,selftest_unparsed_line) \
	  > $(VIEWS_SELFTEST)/unparsed_line.log 2>&1
	grep -q '^FAIL unparsed line' $(VIEWS_SELFTEST)/unparsed_line.log
	! $(call views_check_timing,ss_100C_1v60,$(VIEWS_SELFTEST)/absent.lib,selftest_missing) \
	  > $(VIEWS_SELFTEST)/missing.log 2>&1
	grep -q '^FAIL missing' $(VIEWS_SELFTEST)/missing.log
	! $(call views_check_pins,$(VIEWS_SELFTEST)/moved_pin.lef,selftest_moved_pin) > $(VIEWS_SELFTEST)/moved_pin.log 2>&1
	grep -q '^MISMATCH pin $(VIEWS_SELFTEST_PIN) ' $(VIEWS_WORK)/selftest_moved_pin.txt
	@echo "views-selftest: every damaged view failed the check as expected"
