# RELEASE 1.1 TESTBENCH
# Bad inputs for the drop notice: each case writes one changed RTL file of the patched copy, and the named
# run must fail in the simulator with every line of the case's expected file.
.PHONY: eco-sim-cases eco-sim-cases-run
eco-sim-cases: eco-source
	$(MAKE) --no-print-directory eco-sim-cases-run $(ECO_SIM) RTL_FILES="$(ECO_RTL_FILES)" \
	  RESET_DIR=$(ECO_BUILD)/reset_runs

eco-sim-cases-run: export ECO_RTL_DIR = $(ECO_SRC)/rtl
eco-sim-cases-run:
	$(call expect_reset_failure,eco_pending_not_set_again,single)
	$(call expect_reset_failure,eco_clear_wins,single)
	$(call expect_reset_failure,eco_irq_without_dropped,single)
	$(call expect_reset_failure,eco_raise_before_ack_low,single)
	$(call expect_reset_failure,eco_presetn_ack_high,resets)
