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
# command line. DFFHQx4 has no scan twin. AND-OR cells of six inputs and
# more are barred, because they packed the select nets of the index RAMs'
# write logic into one spot of the spine (runs/outline52.rst, section 18).
FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
                  AO222* AO322* AO33* OA222* OA322* OA33*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

OPENROAD_CHECK = openroad -exit -no_init -no_splash -threads 1

.PHONY: flow-synth flow-names flow-floorplan flow-global-place flow-place flow-grt flow-final \
        flow-timing flow-image flow-early flow-ci \
        check-floorplan check-floorplan-selftest \
        flow-eco routed-checks floorplan-final scan-shift scan-shift-selftest vt-mix vt-mix-selftest \
        bank-paths bank-paths-selftest clock-report clock-report-selftest

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

flow-synth:
	$(ORFS) synth

# Flip-flops of memories that synthesis widened take their RTL names
# (scripts/register_names.py): the renamed netlist is the one that sign-off
# compares (files.synth), and the floorplan's first hook (scan_swap.tcl)
# renames the database from the same list.
REGISTER_MEMORIES := u_side.slot_tag:4 u_side.search_match:8

$(FLOW_RESULTS)/1_3_names.v: $(FLOW_RESULTS)/1_2_yosys.v $(CURDIR)/scripts/register_names.py
	python3 scripts/register_names.py $(foreach m,$(REGISTER_MEMORIES),--memory $(m)) \
	  $< $@.tmp $(FLOW_RESULTS)/register_names.txt
	mv $@.tmp $@

flow-names: flow-synth
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/1_3_names.v

flow-floorplan flow-global-place flow-place flow-grt flow-final: flow-names

flow-floorplan:
	$(ORFS) floorplan

flow-global-place:
	$(ORFS) 3_3_place_gp

flow-place:
	$(ORFS) place

# Clock tree and global routing, where a floorplan is judged
flow-grt:
	$(ORFS) grt

flow-final:
	$(ORFS) finish

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Timing in both modes at both corners, placed by default
TIMING_DB ?= $(FLOW_RESULTS)/3_5_place_dp.odb

flow-timing:
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_report.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	    TIMING_DB=$(TIMING_DB) TIMING_MODE=$$mode || exit 1; \
	done

IMAGE_DB   ?= $(FLOW_RESULTS)/3_5_place_dp.odb
IMAGE_NAME ?= srl_place

# Cells show only at 1,600 pixels or more, so the picture is scaled down after.
flow-image:
	IMAGE_DB=$(IMAGE_DB) IMAGE_FILE=$(FLOW_REPORTS)/$(IMAGE_NAME).png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_CHECK) flow/image.tcl
	convert $(FLOW_REPORTS)/$(IMAGE_NAME).png -resize 800x -colors 64 runs/$(IMAGE_NAME).png

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------

CHECK_DB    ?= $(FLOW_RESULTS)/3_3_place_gp.odb
CHECK_LEGAL ?= 0

check-floorplan:
	FLOORPLAN_DB=$(CHECK_DB) SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb PENDING_LIST=signoff/pending \
	FLOORPLAN_LEGAL=$(CHECK_LEGAL) FLOW_SETTINGS="$(FLOW_CONFIG)" \
	  $(OPENROAD_CHECK) scripts/check_floorplan.tcl

# Each bad input must fail on its own item. A utilization miss fails
# unless the pending list holds it (a setting of 35 % with an empty list);
# a die over a goal of 1,000 um2 fails.
check-floorplan-selftest:
	@set -e; \
	for case in "pin_side|pins:ret0_valid" "settings|settings:MAX_ROUTING_LAYER" "unlisted|settings:SRL_CORE_UTILIZATION" \
	            "die_goal|outline:die_area"; do \
	  mutation=$${case%%|*}; item=$${case#*|}; \
	  settings="$(FLOW_CONFIG)"; \
	  pending=signoff/pending; \
	  limits=signoff/srl.limits.toml; \
	  if [ "$$mutation" = die_goal ]; then limits=tests/cases/limits_die_goal_small.toml; pending=tests/cases/pending_empty; mutation=; fi; \
	  if [ "$$mutation" = settings ]; then settings="$$settings tests/cases/floorplan_settings_m8.mk"; mutation=; fi; \
	  if [ "$$mutation" = unlisted ]; then settings="$$settings tests/cases/floorplan_settings_util35.mk"; pending=tests/cases/pending_empty; mutation=; fi; \
	  log=$(FLOW_LOGS)/check_floorplan_selftest.log; \
	  if FLOORPLAN_DB=$(CHECK_DB) SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb FLOORPLAN_LEGAL=$(CHECK_LEGAL) PENDING_LIST=$$pending \
	     LIMITS_FILE=$$limits \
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

# -----------------------------------------------------------------------------
# Checks and reports on the routed layout
# -----------------------------------------------------------------------------

FINAL_DB     ?= $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF   ?= $(FLOW_RESULTS)/6_final.spef
SLOW_SPEF    ?= $(FINAL_SPEF)
FAST_SPEF    ?= $(FINAL_SPEF)
ROUTED_RUN    = $(ORFS) run ROUTED_DB=$(FINAL_DB) ROUTED_SPEF="slow $(SLOW_SPEF) fast $(FAST_SPEF)"
SCAN_SHIFT    = SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v SCAN_CHAINS_REPORT=$(FLOW_REPORTS)/scan_chains.rpt \
                SCAN_WORK=$(FLOW_WORK)/scan_shift/$(FLOW_VARIANT) bash scripts/scan_shift.sh

routed-checks: floorplan-final scan-shift scan-shift-selftest vt-mix vt-mix-selftest bank-paths bank-paths-selftest \
                clock-report clock-report-selftest

# Utilization, pin sides, macros and chains on the routed layout
floorplan-final:
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FINAL_DB) CHECK_LEGAL=1

scan-shift:
	$(SCAN_SHIFT)

# A netlist with one scan input tied low must fail.
scan-shift-selftest:
	@if SCAN_MUTATION=broken_chain $(SCAN_SHIFT) > $(FLOW_LOGS)/scan_shift_selftest.log 2>&1; then \
	  echo "scan-shift-selftest: a broken chain passed"; exit 1; \
	fi
	@grep -q "^SCAN SHIFT FAIL: 1 of 20 chains" $(FLOW_LOGS)/scan_shift_selftest.log \
	  || { echo "scan-shift-selftest: the broken chain failed for another reason"; \
	       cat $(FLOW_LOGS)/scan_shift_selftest.log; exit 1; }
	@echo "scan-shift-selftest: a broken chain fails as it must"

vt-mix:
	VT_DB=$(FINAL_DB) $(OPENROAD_CHECK) scripts/vt_mix.tcl

# SLVT in place of every third cell must fail.
vt-mix-selftest:
	@if VT_DB=$(FINAL_DB) VT_MUTATION=slvt $(OPENROAD_CHECK) scripts/vt_mix.tcl \
	    > $(FLOW_LOGS)/vt_mix_selftest.log 2>&1; then \
	  echo "vt-mix-selftest: a third of the cells in SLVT passed"; exit 1; \
	fi
	@grep -q "^FAIL vt_mix" $(FLOW_LOGS)/vt_mix_selftest.log \
	  || { echo "vt-mix-selftest: failed for another reason"; cat $(FLOW_LOGS)/vt_mix_selftest.log; exit 1; }
	@echo "vt-mix-selftest: a third of the cells in SLVT fails as it must"

# Setup at the slow corner and hold at the fast one, a session each
bank-paths:
	for corner in slow fast; do \
	  $(ROUTED_RUN) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/bank_paths.tcl \
	    RUN_LOG_NAME_STEM=bank_paths_$$corner || exit 1; \
	done

# A report run on a bad input (REPORT_MUTATION) must fail, and for the
# reason named: $(1) target, $(2) script, $(3) mutation, $(4) expected line,
# $(5) what the bad input is.
define report_selftest
	@if $(ROUTED_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/$(2) RUN_LOG_NAME_STEM=$(1)_selftest \
	    REPORT_MUTATION=$(3) > /dev/null 2>&1; then \
	  echo "$(subst _,-,$(1))-selftest: $(5) passed"; exit 1; \
	fi
	@grep -q "$(4)" $(FLOW_LOGS)/$(1)_selftest.log \
	  || { echo "$(subst _,-,$(1))-selftest: failed for another reason"; tail -n 20 $(FLOW_LOGS)/$(1)_selftest.log; exit 1; }
	@echo "$(subst _,-,$(1))-selftest: $(5) fails as it must"
endef

# Bank 5's RAMs renamed out of their bank must fail on bank5.
bank-paths-selftest:
	$(call report_selftest,bank_paths,bank_paths.tcl,lost_bank,^FAIL bank5: 0 RAMs,a bank without RAMs)

# One session for each corner
clock-report:
	for corner in slow fast; do \
	  $(ROUTED_RUN) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clock_report_$$corner || exit 1; \
	done

# A session without aclk must fail on aclk.
clock-report-selftest:
	$(call report_selftest,clock_report,clock_report.tcl,no_aclk,^FAIL aclk: no propagated arrival,a session without aclk)

# -----------------------------------------------------------------------------
# ECO on the routed layout
# -----------------------------------------------------------------------------

# The ECO repairs the routed layout of FLOW_VARIANT in a variant of its
# own, and writes its final views there. It reads the flow's extraction of
# the routed layout (6_final.spef, the platform's one set of RC rules) for
# both corners, so that one sign-off run follows it. Sign-off's parasitics
# (ECO_SPEF_DIR=build/signoff/srl/parasitics) serve too: its SS, TT and FF
# files of run full2 were identical.
ECO_VARIANT  ?= $(FLOW_VARIANT)_eco
ECO_RESULTS  := $(FLOW_WORK)/results/asap7/srl/$(ECO_VARIANT)
ECO_REPORTS  := $(FLOW_WORK)/reports/asap7/srl/$(ECO_VARIANT)
ifdef ECO_SPEF_DIR
ECO_SPEF     ?= slow $(ECO_SPEF_DIR)/SS.spef fast $(ECO_SPEF_DIR)/FF.spef
else
ECO_SPEF     ?= slow $(FLOW_RESULTS)/6_final.spef fast $(FLOW_RESULTS)/6_final.spef
endif

# The ECO's detailed route routes the whole block again unless
# SRL_ECO_ROUTE=incremental (eco.tcl gives the measured reason). The
# incremental route unroutes the changed nets, and with ECO_ROUTE_MARGIN
# set (um) the nets with wires on M1 or M2 over the new and moved cells. A
# try that stops on a pin without access point is repeated in a new
# session with that pin's net and the nets over its cell added, up to
# ECO_ROUTE_TRIES tries; one that fails otherwise, or leaves more than
# ECO_ROUTE_VIOLATION_LIMIT violations, is followed by the whole reroute.
SRL_ECO_ROUTE             ?= whole
# The ECO's routes run their own number of iterations (the flow's stops
# after 10). Cells in the spots where the routed layout's detailed route
# left ECO_SPREAD_MIN violations or more in a bin of ECO_SPREAD_BIN um get
# ECO_SPREAD_PADDING sites each side (eco_spread.tcl).
ECO_ROUTE_END_ITERATION   ?= 10
# The global route after the repair (whole or incremental, eco.tcl), and a
# violation report of the detailed route after every so many iterations
ECO_GLOBAL_ROUTE          ?= whole
ECO_DRC_REPORT_STEP       ?= 1
# The route fix routes the nets of the ECO route's violations again only if
# there are at most this many (eco_route_fix.tcl)
ECO_ROUTE_FIX_LIMIT       ?= 500
# and destroys their wires first (nets), or runs the router's repair
# iterations on the routed layout as it stands (none). A try that stops on
# a pin without access point is repeated in a new session with that pin's
# net and the nets over its cell routed again, up to ECO_ROUTE_TRIES tries.
ECO_ROUTE_FIX_RIPUP       ?= nets
# Cell pins (such as SE) whose nets the route fix routes again in any case
ECO_ROUTE_FIX_PINS        ?=
# Before the setup repair: long nets buffered by length (um), and a buffer
# beside each driver still over the slew limit (ps) on the routed
# parasitics (eco.tcl, eco_slew.tcl); the setup repair's margin (ps) and moves
ECO_MAX_WIRE_LENGTH       ?= 80
ECO_SLEW_BUFFER_LIMIT     ?= 280
ECO_SLEW_BUFFER_CELL      ?= BUFx6f_ASAP7_75t_SL
ECO_SETUP_MARGIN          ?= 10
ECO_SETUP_SEQUENCE        ?= unbuffer,sizeup,swap,buffer,clone,vt_swap
ECO_SPREAD_DRC            ?= $(FLOW_REPORTS)/5_route_drc.rpt
# The repair: vt (setup by threshold voltage swaps alone, no wire changed,
# eco_vt.tcl), or full (the steps above, with a new route). The full ECO of
# att12 (att12_eco) routed the whole block again and ended at setup
# -356.1 ps with 4,728 violations, where att12 had stood at -202.1 ps with
# 2,767; the swaps alone took att12 to -168.8 ps in sign-off with its
# routes unchanged (att12_vt, runs/outline52.rst section 16). Then: hold
# slack kept at each swapped cell's output (ps), SLVT share limit (percent
# of the cells, under the specification's 25) and rounds.
ECO_REPAIR                ?= vt
ECO_VT_HOLD_MARGIN        ?= 5
ECO_VT_SLVT_LIMIT         ?= 22
ECO_VT_ROUNDS             ?= 8
ECO_SPREAD_BIN            ?= 5
ECO_SPREAD_MIN            ?= 10
ECO_SPREAD_PADDING        ?= 2
ECO_ROUTE_MARGIN          ?= off
ECO_ROUTE_TRIES           ?= 3
ECO_ROUTE_VIOLATION_LIMIT ?= 500

ECO_SCRIPTS  := $(CURDIR)/flow/eco.tcl $(CURDIR)/flow/route_args.tcl $(CURDIR)/flow/eco_nets.tcl \
                $(CURDIR)/flow/clock_split.tcl $(CURDIR)/flow/aclk_delay.tcl \
                $(CURDIR)/flow/clock_rules.tcl $(CURDIR)/flow/fastroute.tcl \
                $(CURDIR)/flow/hold_cells.tcl $(CURDIR)/flow/eco_spread.tcl $(CURDIR)/flow/eco_slew.tcl \
                $(CURDIR)/flow/eco_vt.tcl $(FLOW_CONFIG) $(CURDIR)/constraints/srl_func.sdc

# The flow's final stage first (a no-op once it stands), then the ECO when
# the routed layout or the ECO's own inputs are newer than its result.
flow-eco: flow-final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.odb

# The ECO variant holds what the later checks read: the synthesized netlist
# and database, the chains' report, and the final views. The ECO writes its
# routed database (eco_routed.odb); the route fix then routes the nets of
# the violations that the ECO's route left again and fills
# (eco_route_fix.tcl), each a stage that restarts from the one before.
ECO_RUN = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
  ECO_DB=$(FLOW_RESULTS)/6_final.odb ECO_SPEF="$(ECO_SPEF)" \
  ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) ECO_ROUTE_VIOLATION_LIMIT=$(ECO_ROUTE_VIOLATION_LIMIT) \
  DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_SPREAD_DRC=$(ECO_SPREAD_DRC) \
  ECO_SPREAD_BIN=$(ECO_SPREAD_BIN) ECO_SPREAD_MIN=$(ECO_SPREAD_MIN) ECO_SPREAD_PADDING=$(ECO_SPREAD_PADDING) \
  ECO_MAX_WIRE_LENGTH=$(ECO_MAX_WIRE_LENGTH) ECO_SLEW_BUFFER_LIMIT=$(ECO_SLEW_BUFFER_LIMIT) \
  ECO_SLEW_BUFFER_CELL=$(ECO_SLEW_BUFFER_CELL) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_SETUP_SEQUENCE=$(ECO_SETUP_SEQUENCE) ECO_GLOBAL_ROUTE=$(ECO_GLOBAL_ROUTE) \
  ECO_DRC_REPORT_STEP=$(ECO_DRC_REPORT_STEP) ECO_REPAIR=$(ECO_REPAIR) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN) \
  ECO_VT_SLVT_LIMIT=$(ECO_VT_SLVT_LIMIT) ECO_VT_ROUNDS=$(ECO_VT_ROUNDS)

$(ECO_RESULTS)/eco_routed.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/1_3_names.v $(ECO_SCRIPTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(FLOW_WORK)/logs/asap7/srl/$(ECO_VARIANT)
	rm -f $(ECO_RESULTS)/6_* $@
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_3_names.v $(FLOW_RESULTS)/register_names.txt \
	  $(FLOW_RESULTS)/1_synth.sdc $(FLOW_RESULTS)/1_synth.odb $(ECO_RESULTS)/
	cp $(FLOW_REPORTS)/scan_chains.rpt $(ECO_REPORTS)/
	rm -f $(ECO_REPORTS)/eco_access_pins.txt
	mode=$(SRL_ECO_ROUTE); try=0; \
	while [ $$mode = incremental ] && [ $$try -lt $(ECO_ROUTE_TRIES) ]; do \
	  try=$$((try + 1)); \
	  pins=$$(cat $(ECO_REPORTS)/eco_access_pins.txt 2>/dev/null | wc -l); \
	  $(ECO_RUN) RUN_LOG_NAME_STEM=eco_incremental_$$try SRL_ECO_ROUTE=incremental && exit 0; \
	  [ $$(cat $(ECO_REPORTS)/eco_access_pins.txt 2>/dev/null | wc -l) -gt $$pins ] || break; \
	done; \
	$(ECO_RUN) RUN_LOG_NAME_STEM=eco_whole SRL_ECO_ROUTE=whole SRL_ECO_ROUTE_AFTER=$$mode

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/eco_routed.odb $(CURDIR)/flow/eco_route_fix.tcl \
                            $(CURDIR)/flow/route_args.tcl $(CURDIR)/flow/register_names.tcl $(FLOW_CONFIG)
	rm -f $(ECO_RESULTS)/6_* $(ECO_REPORTS)/eco_fix_access_pins.txt
	try=0; \
	while true; do \
	  try=$$((try + 1)); \
	  pins=$$(cat $(ECO_REPORTS)/eco_fix_access_pins.txt 2>/dev/null | wc -l); \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_route_fix.tcl \
	    DETAILED_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_ROUTE_FIX_LIMIT=$(ECO_ROUTE_FIX_LIMIT) \
	    ECO_ROUTE_FIX_RIPUP=$(ECO_ROUTE_FIX_RIPUP) ECO_ROUTE_FIX_PINS="$(ECO_ROUTE_FIX_PINS)" \
	    RUN_LOG_NAME_STEM=eco_route_fix_$$try \
	    ECO_ROUTED_DB=$< ECO_ROUTE_DRC=$(ECO_REPORTS)/eco_route_drc.rpt && break; \
	  [ $$try -lt $(ECO_ROUTE_TRIES) ] || exit 1; \
	  [ $$(cat $(ECO_REPORTS)/eco_fix_access_pins.txt 2>/dev/null | wc -l) -gt $$pins ] || exit 1; \
	done
	cp $(ECO_RESULTS)/eco_routed.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

include $(dir $(lastword $(MAKEFILE_LIST)))views.mk
include $(dir $(lastword $(MAKEFILE_LIST)))crossing.mk
