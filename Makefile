# Amphipod-RTR build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

LEVELS := spike_router spike_fabric

.PHONY: help test model formal cases bench early early-spike_router early-spike_fabric floorplan-check ci signoff views clean

help:
	@echo "make test      model tests, the counter proof, then bench, coverage and mutants at both levels"
	@echo "make ci        test, the router through placement with its floorplan check, early sign-off"
	@echo "make signoff   both levels from RTL to GDS, whole sign-off runs, and the project's own checks"
	@echo "make views     hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under build/views"

# MODEL AND VECTORS

model:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) model/make_cases.py

# Induction proof of the event counter against its specification (tests/formal)
formal:
	yosys -q -c tests/formal/saturating_counter.tcl

# FUNCTION

BENCH_TARGETS := $(addprefix bench-,$(LEVELS))
.PHONY: $(BENCH_TARGETS)

bench: $(BENCH_TARGETS)

$(BENCH_TARGETS): bench-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$*.bench

test: model formal bench

include flow/spike_router/rules.mk
include flow/spike_fabric/rules.mk
include scripts/checks.mk

# CONTINUOUS INTEGRATION
# The router is placed in full; the top is judged on its synthesized netlist, which is made
# after the router's placed views. CI runs the two levels' bench runs side by side with the
# router's placement and the early runs (make -j 4), each sign-off run with CI_JOBS jobs, so that
# about 14 of the machine's 15 cores are busy.
CI_JOBS ?= 5

floorplan-check: router-place
	openroad -python scripts/check_floorplan.py spike_router $(ROUTER_RESULTS)/3_place.odb flow/spike_router/config.mk

early: early-spike_router early-spike_fabric

early-spike_router: router-abstract-placed
	$(SIGNOFF) run signoff/spike_router.toml -j $(SIGNOFF_JOBS) --early $(ROUTER_RESULTS)/3_place.odb --out build/signoff/spike_router.early

early-spike_fabric: router-abstract-placed phy-views
	$(MAKE) --no-print-directory top-synth
	$(SIGNOFF) run signoff/spike_fabric.toml -j $(SIGNOFF_JOBS) --early $(FABRIC_RESULTS)/1_2_yosys.v --out build/signoff/spike_fabric.early

ci:
	$(MAKE) --no-print-directory model formal
	$(MAKE) --no-print-directory -j 4 SIGNOFF_JOBS=$(CI_JOBS) $(BENCH_TARGETS) floorplan-check early

# SIGN-OFF
# Each level from RTL to GDS and through a whole sign-off run, then the project's own checks of
# what sign-off does not measure. A failing check stops make; 'make -k signoff' runs the rest.
SIGNOFF_OUT := build/signoff

signoff-router: router-abstract router-layout-picture
	$(SIGNOFF) run signoff/spike_router.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/spike_router

top-all: router-abstract
	$(MAKE) --no-print-directory top-final top-eco2 top-layout-picture

# The committed PHY views, built again for sign-off to compare
phy-views:
	mkdir -p build/phy_views
	$(PYTHON) views/make_link_phy.py --out build/phy_views

signoff-top: top-all phy-views
	$(SIGNOFF) run signoff/spike_fabric.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/spike_fabric

own-checks: top-all
	openroad -python scripts/check_floorplan.py spike_router $(ROUTER_RESULTS)/6_final.odb flow/spike_router/config.mk
	openroad -python scripts/check_floorplan.py spike_fabric $(FABRIC_FINAL)/6_final.odb flow/spike_fabric/config.mk
	$(MAKE) --no-print-directory scan-shift-router scan-shift-top xcheck clock-report controller-ports row-crossings

level-checks: signoff-router signoff-top
	$(MAKE) --no-print-directory flat-timing phy-interface

signoff: signoff-router signoff-top own-checks level-checks

.PHONY: signoff-router top-all phy-views signoff-top own-checks level-checks

# HAND-OFF VIEWS
# From the routed databases and sign-off's parasitics of one 'make signoff' (scripts/views.mk)
include scripts/views.mk

clean:
	rm -rf build/*
