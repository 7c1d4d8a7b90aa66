# =============================================================================
# Makefile : build, test and sign-off targets of srl
# =============================================================================

SHELL      := /bin/bash
export TMPDIR ?= /tmp
THREADS    ?= 8
SIGNOFF    ?= signoff
CONFIG     := signoff/srl.toml

.PHONY: all check deps lock-check function signoff signoff-record views clean

all: check

# Tools
deps:
	bash scripts/install_deps.sh

# Fragments by area
include tb/bench.mk
include tb/exit.mk
include model/model.mk
include flow/flow.mk

# Test command of the project
check: deps
	bash scripts/check.sh

lock-check:
	$(SIGNOFF) lock

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# Full sign-off from a clean checkout, on the layout after the ECO (the
# variant base_eco), then the project's own checks of what signoff does
# not judge, the views check and the exit figures from its gate-level
# runs. The hand-off views are built first, since sign-off compares the
# committed ones with them. All run even when the first fails.
# SIGNOFF_FLAGS=--record also writes runs/signoff.csv.
SIGNOFF_FLAGS   ?=
SIGNOFF_VARIANT ?= $(ECO_VARIANT)

signoff: flow-eco
	status=0; \
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(SIGNOFF_VARIANT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory routed-checks FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) --no-print-directory views-check views-check-selftest FLOW_VARIANT=$(SIGNOFF_VARIANT) || status=1; \
	$(MAKE) --no-print-directory exit-figures exit-figures-selftest || status=1; \
	bash scripts/xcheck_reset.sh || status=1; \
	exit $$status

signoff-record: flow-eco
	$(MAKE) --no-print-directory views FLOW_VARIANT=$(SIGNOFF_VARIANT)
	$(SIGNOFF) run $(CONFIG) -D variant=$(SIGNOFF_VARIANT) --record

clean:
	rm -rf build/*
