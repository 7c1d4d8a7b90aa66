# =============================================================================
# crossing.mk : crossing report at the floorplan cuts of srl
# =============================================================================

CROSSING_DB  ?= $(FLOW_RESULTS)/3_place.odb
CROSSING_OUT ?= $(FLOW_REPORTS)/crossing.rpt
CROSSING_RUN  = CROSSING_DB=$(CROSSING_DB) $(OPENROAD_CHECK) scripts/crossing_report.tcl

.PHONY: crossing-report crossing-report-selftest

crossing-report:
	mkdir -p $(dir $(CROSSING_OUT))
	CROSSING_OUT=$(CROSSING_OUT) $(CROSSING_RUN)

# Each bad input must fail on its own item: a standard cell left unplaced,
# and bank 5's meta RAM renamed out of its bank.
crossing-report-selftest:
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@for case in "unplaced|^FAIL unplaced:" "lost_ram|^FAIL rams: bank 5 has no meta RAM"; do \
	  mutation=$${case%%|*}; line=$${case#*|}; \
	  log=$(FLOW_LOGS)/crossing_selftest_$$mutation.log; \
	  if CROSSING_OUT=$(FLOW_REPORTS)/crossing_selftest.rpt CROSSING_MUTATION=$$mutation $(CROSSING_RUN) \
	      > $$log 2>&1; then \
	    echo "crossing-report-selftest: $$mutation passed a bad input"; exit 1; \
	  fi; \
	  if ! grep -q "$$line" $$log; then \
	    echo "crossing-report-selftest: $$mutation failed for another reason"; tail -n 20 $$log; exit 1; \
	  fi; \
	  echo "crossing-report-selftest: $$mutation fails as it must"; \
	done
