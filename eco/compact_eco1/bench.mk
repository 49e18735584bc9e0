# RELEASE 1.5 TESTBENCH
# Bad inputs for the clock switch notice: each case writes one changed RTL file of the patched copy. The
# unchanged copy must pass the named run first, and then the run must fail with every line of the case's
# expected file.
.PHONY: compact-eco-sim-cases compact-eco-sim-cases-run
compact-eco-sim-cases: compact-eco-source
	$(MAKE) --no-print-directory compact-eco-sim-cases-run $(COMPACT_ECO_SIM) RTL_FILES="$(COMPACT_ECO_RTL_FILES)" \
	  RESET_DIR=$(COMPACT_ECO_BUILD)/reset_runs

compact-eco-sim-cases-run: export COMPACT_ECO_RTL_DIR = $(COMPACT_ECO_SRC)/rtl
compact-eco-sim-cases-run:
	$(call expect_reset_pass,resets)
	$(call expect_reset_failure,compact_eco_previous_high,resets)
	$(call expect_reset_pass,single)
	$(call expect_reset_failure,compact_eco_clear_wins,single)
