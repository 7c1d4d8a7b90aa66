# =============================================================================
# views.mk : hand-off views of srl from the final layout
# =============================================================================

VIEWS_DIR   := $(CURDIR)/build/views
VIEWS_DB    ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_RUN    = $(ORFS) run VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR)

.PHONY: views views-layout views-parasitics views-liberty views-sdc

views: views-layout views-parasitics views-liberty views-sdc

$(VIEWS_DIR):
	mkdir -p $@

# GDS, final netlist, LEF abstract and the pin order of each edge
views-layout: | $(VIEWS_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/srl.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/srl.v
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract

views-parasitics: | $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_parasitics.tcl RUN_LOG_NAME_STEM=views_parasitics

# One session for each corner
views-liberty: views-parasitics
	for corner in slow fast; do \
	  $(VIEWS_RUN) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl \
	    RUN_LOG_NAME_STEM=views_timing_$$corner || exit 1; \
	done

views-sdc: views-parasitics
	for mode in func shift; do \
	  $(VIEWS_RUN) CORNERS=slow VIEWS_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl \
	    RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	done
