# =============================================================================
# flow.mk : synthesis, floorplan and placement targets of srl
# =============================================================================

FLOW_HOME      ?= /opt/orfs/flow
FLOW_THREADS   ?= $(THREADS)
FLOW_VARIANT   ?= base
FLOW_WORK      := $(CURDIR)/build/flow
FLOW_RESULTS   := $(FLOW_WORK)/results/asap7/srl/$(FLOW_VARIANT)
FLOW_REPORTS   := $(FLOW_WORK)/reports/asap7/srl/$(FLOW_VARIANT)
FLOW_LOGS      := $(FLOW_WORK)/logs/asap7/srl/$(FLOW_VARIANT)
FLOW_CONFIG    := $(CURDIR)/flow/config.mk

# The platform sets DONT_USE_CELLS itself, so it is given here on make's
# command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

OPENROAD_CHECK = openroad -exit -no_init -no_splash -threads 1

.PHONY: flow-synth flow-floorplan flow-global-place flow-place flow-final \
        flow-timing flow-image flow-early flow-ci \
        check-floorplan check-floorplan-selftest

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

flow-global-place:
	$(ORFS) 3_3_place_gp

flow-place:
	$(ORFS) place

flow-final:
	$(ORFS) finish

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Placed timing in both modes at both corners
TIMING_DB ?= $(FLOW_RESULTS)/3_5_place_dp.odb

flow-timing:
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	    TIMING_DB=$(TIMING_DB) TIMING_MODE=$$mode || exit 1; \
	done

IMAGE_DB ?= $(FLOW_RESULTS)/3_5_place_dp.odb

# Cells show only at 1,600 pixels or more, so the picture is scaled down after.
flow-image:
	IMAGE_DB=$(IMAGE_DB) IMAGE_FILE=$(FLOW_REPORTS)/srl_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_CHECK) flow/image.tcl
	convert $(FLOW_REPORTS)/srl_place.png -resize 800x -colors 64 runs/srl_place.png

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------

CHECK_DB    ?= $(FLOW_RESULTS)/3_3_place_gp.odb
CHECK_LEGAL ?= 0

check-floorplan:
	FLOORPLAN_DB=$(CHECK_DB) SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb \
	FLOORPLAN_LEGAL=$(CHECK_LEGAL) FLOW_SETTINGS="$(FLOW_CONFIG)" \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl

# Each bad input must fail on its own item.
check-floorplan-selftest:
	@set -e; \
	for case in "pin_side|pins:ret0_valid" "settings|settings:MAX_ROUTING_LAYER"; do \
	  mutation=$${case%%|*}; item=$${case#*|}; \
	  settings="$(FLOW_CONFIG)"; \
	  if [ $$mutation = settings ]; then settings="$$settings tests/cases/floorplan_settings_m8.mk"; mutation=; fi; \
	  log=$(FLOW_LOGS)/check_floorplan_selftest.log; \
	  if FLOORPLAN_DB=$(CHECK_DB) SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb FLOORPLAN_LEGAL=$(CHECK_LEGAL) \
	     FLOW_SETTINGS="$$settings" CHECK_MUTATION="$$mutation" \
	     $(OPENROAD_CHECK) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check-floorplan-selftest: $$case passed a bad input"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL $$item" $$log; then \
	    echo "check-floorplan-selftest: $$case failed without naming $$item"; cat $$log; exit 1; \
	  fi; \
	  echo "check-floorplan-selftest: $$case fails as it must"; \
	done

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Synthesis through global placement. The grid stage stops on an illegal
# RAM or an open supply, and the early sign-off run on an unconstrained
# endpoint or a constraint that matches nothing.
flow-ci: flow-global-place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-selftest
	$(MAKE) --no-print-directory flow-early

flow-early:
	$(SIGNOFF) run $(CONFIG) --early $(CHECK_DB)
