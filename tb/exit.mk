# =============================================================================
# exit.mk : exit figures of the routed netlist
# =============================================================================

# Sign-off's gatesim check already runs every bench run on the final netlist
# and fails any that fails, so nothing is simulated again here: the figures
# that it leaves unrecorded are read from its logs.
EXIT_SIGNOFF_DIR ?= build/signoff/srl
EXIT_RUN         ?=
EXIT_FILE        ?= build/exit/figures.txt
EXIT_FIGURES      = EXIT_SIGNOFF_DIR=$(EXIT_SIGNOFF_DIR) EXIT_RUN=$(EXIT_RUN) bash scripts/exit_figures.sh

.PHONY: exit-figures exit-figures-selftest

exit-figures:
	mkdir -p $(dir $(EXIT_FILE))
	$(EXIT_FIGURES) $(EXIT_FILE)

# The latency runs without bank 5's figure must fail on it.
exit-figures-selftest:
	@mkdir -p build/exit
	@if EXIT_MUTATION=lost_bank5 $(EXIT_FIGURES) build/exit/selftest.txt > build/exit/selftest.log 2>&1; then \
	  echo "exit-figures-selftest: latency runs without bank 5 passed"; exit 1; \
	fi
	@grep -q "^EXIT FIGURES FAIL: test=latency: no FIGURE load_latency_bank5" build/exit/selftest.log \
	  || { echo "exit-figures-selftest: failed for another reason"; cat build/exit/selftest.log; exit 1; }
	@echo "exit-figures-selftest: latency runs without bank 5 fail as they must"
