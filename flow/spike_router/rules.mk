ROUTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ROUTER_WORK := $(ROUTER_ROOT)/build/flow/spike_router
ROUTER_RESULTS := $(ROUTER_WORK)/results/sky130hd/spike_router/base
FLOW_HOME ?= /opt/orfs/flow

# Four threads and one run at a time (-j 1, also under an outer make -j), so that placement
# repeats exactly.
ROUTER_FLOW = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROUTER_ROOT)/flow/spike_router/config.mk \
	WORK_HOME=$(ROUTER_WORK) NUM_CORES=4

.NOTPARALLEL: router-synth router-sizes router-floorplan router-place router-picture router-cts router-grt router-route router-final router-abstract router-layout-picture

.PHONY: router-abstract-placed router-synth router-sizes router-floorplan router-place router-picture router-cts router-grt router-route router-final router-abstract router-layout-picture

router-synth:
	$(ROUTER_FLOW) synth

# Cell counts at the legal FIFO depths, from the same RTL with the parameter overridden
router-sizes: router-synth
	$(ROUTER_FLOW) FLOW_VARIANT=depth12 FIFO_DEPTH=12 synth
	$(ROUTER_FLOW) FLOW_VARIANT=depth20 FIFO_DEPTH=20 synth
	tclsh $(ROUTER_ROOT)/flow/spike_router/synth_counts.tcl \
		$(ROUTER_WORK)/reports/sky130hd/spike_router 12:depth12 20:depth20 28:base \
		> $(ROUTER_ROOT)/build/flow/router_counts.txt
	cd $(ROUTER_ROOT) && cat rtl/router_*.sv rtl/spike_router.sv rtl/clock_gate.sv | sha1sum \
		| sed 's/ .*/ router sources (sha1)/' >> build/flow/router_counts.txt
	cat $(ROUTER_ROOT)/build/flow/router_counts.txt

router-floorplan:
	$(ROUTER_FLOW) floorplan

router-place:
	$(ROUTER_FLOW) place

# Picture of the placed router for the run records, with flops coloured by unit
router-picture: router-place
	PICTURE_DATABASE=$(ROUTER_RESULTS)/3_place.odb PICTURE_BOXES=$(ROUTER_WORK)/placed_boxes.tsv \
		openroad -no_init -exit $(ROUTER_ROOT)/flow/spike_router/picture.tcl
	python3 $(ROUTER_ROOT)/flow/common/picture.py $(ROUTER_WORK)/placed_boxes.tsv \
		$(ROUTER_ROOT)/runs/spike_router_placed.png 1000

# Picture of the routed router for the run records, from its GDS
router-layout-picture: router-final
	klayout -zz -r $(ROUTER_ROOT)/flow/common/layout_picture.py -rd gds=$(ROUTER_RESULTS)/6_final.gds \
		-rd lyp=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp \
		-rd png=$(ROUTER_ROOT)/runs/spike_router_routed.png -rd width=1000

router-cts:
	$(ROUTER_FLOW) cts

router-grt:
	$(ROUTER_FLOW) grt

router-route:
	$(ROUTER_FLOW) route

router-final:
	$(ROUTER_FLOW) finish

# One timing view per session, because with both corners loaded the fast view gets the slow
# clock-to-output and hides hold misses at the top. The typical view serves the top's sign-off.
ROUTER_ABSTRACT = $(ROUTER_FLOW) run RUN_SCRIPT=$(ROUTER_ROOT)/flow/spike_router/abstract.tcl

# The views are written again only when the routed router or the script is newer than the last
# of them (the typical view): the top's synthesis reads them, and a rewrite with the same
# content made 'make signoff' in a built checkout run the whole top again.
router-abstract: router-final
	$(MAKE) --no-print-directory -f $(ROUTER_ROOT)/Makefile $(ROUTER_RESULTS)/spike_router_typ.lib

$(ROUTER_RESULTS)/spike_router_typ.lib: $(ROUTER_RESULTS)/6_final.odb $(ROUTER_RESULTS)/6_final.spef \
		$(ROUTER_ROOT)/flow/spike_router/abstract.tcl
	$(ROUTER_ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=abstract_slow
	$(ROUTER_ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=abstract_fast
	$(ROUTER_ABSTRACT) CORNERS= RUN_LOG_NAME_STEM=abstract_typ

# Views from the placed router, for CI's synthesis of the top
router-abstract-placed: router-place
	$(ROUTER_ABSTRACT) ABSTRACT_STAGE=3_place CORNERS=slow RUN_LOG_NAME_STEM=abstract_placed_slow
	$(ROUTER_ABSTRACT) ABSTRACT_STAGE=3_place CORNERS=fast RUN_LOG_NAME_STEM=abstract_placed_fast
	$(ROUTER_ABSTRACT) ABSTRACT_STAGE=3_place CORNERS= RUN_LOG_NAME_STEM=abstract_placed_typ
