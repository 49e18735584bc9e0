# RELEASE 1.2 TESTBENCH
# The speed grade's copy at its own clk_wb period. Its bench derives the clk_core phase limit from the period,
# and the netlist testbenches are given theirs.
GRADE_WB_PERIOD ?= 6.666
GRADE_MIN_PHASE ?= 3.3
# Three periods of 6.666 ns fall within 2 ps of one pclk cycle, so a sweep in pclk cycles meets clk_core at
# one offset. At 6.9 ns the offset moves by 0.7 ns in every pclk cycle and crosses a whole period in ten.
GRADE_WALK_PERIOD ?= 6.9
GRADE_RESET_RUNS ?= table_reset resets clock_stop
GRADE_SIM = BENCH_DESIGN=$(GRADE_SRC)/design.json BENCH_RTL="$(GRADE_RTL_FILES)" TB_DIR=$(GRADE_SRC)/tb

.PHONY: grade-sim-bench grade-sim-reset-seeds grade-sim-cases grade-sim-cases-run grade-sim-cases-walk \
  grade-sim-netlist
grade-sim-bench: grade-source
	$(MAKE) --no-print-directory sim-bench $(GRADE_SIM) SIM_WB_PERIOD=$(GRADE_WB_PERIOD) SIM_DIR=$(GRADE_BUILD)/bench_sim

# RESET RUNS AT BOTH PERIODS
# The Verilator build reads the period at run time, so both periods share the one in the first folder.
grade_reset_seeds = $(MAKE) --no-print-directory sim-reset-seeds $(GRADE_SIM) RTL_FILES="$(GRADE_RTL_FILES)" \
  RESET_RUNS="$(GRADE_RESET_RUNS)" RESET_VERILATOR=$(GRADE_BUILD)/reset_runs/verilator/Vpna_tb \
  SIM_WB_PERIOD=$(1) RESET_DIR=$(2)
grade_shortest_phases = @echo "shortest clk_core phases at clk_wb $(1) ns, by number of logs:"; $(call reset_phases,$(2))

grade-sim-reset-seeds: grade-source
	$(call grade_reset_seeds,$(GRADE_WB_PERIOD),$(GRADE_BUILD)/reset_runs)
	$(call grade_shortest_phases,$(GRADE_WB_PERIOD),$(GRADE_BUILD)/reset_runs)
	$(call grade_reset_seeds,$(GRADE_WALK_PERIOD),$(GRADE_BUILD)/reset_runs_walk)
	$(call grade_shortest_phases,$(GRADE_WALK_PERIOD),$(GRADE_BUILD)/reset_runs_walk)

# BAD INPUTS
# Each case must fail in its run with every line of its expected file, and the unchanged copy must pass the
# same run at the same period. The clock mux case runs at both periods, because only the second shows that
# the limit follows the period. The log case is a passing probe log of the copy run without +period_ns. The
# drop notice cases of release 1.1 follow on the speed grade's copy.
grade_cases = $(MAKE) --no-print-directory $(1) $(GRADE_SIM) RTL_FILES="$(GRADE_RTL_FILES)" \
  SIM_WB_PERIOD=$(2) RESET_DIR=$(GRADE_BUILD)/reset_runs

grade-sim-cases: grade-source
	$(call grade_cases,grade-sim-cases-run,$(GRADE_WB_PERIOD))
	$(call grade_cases,grade-sim-cases-walk,$(GRADE_WALK_PERIOD))
	$(call grade_cases,eco-sim-cases-run ECO_RTL_DIR=$(GRADE_SRC)/rtl,$(GRADE_WB_PERIOD))

grade-sim-cases-run grade-sim-cases-walk: export GRADE_RTL_DIR = $(GRADE_SRC)/rtl
grade-sim-cases-run:
	$(call expect_reset_pass,single)
	$(call expect_reset_failure,speed_short_phase,single)
	@verdict=$$($(call judge_reset_log,tests/cases/speed_period_default.log,0)); \
	  if [ "$$verdict" = pass ]; then echo "FAIL speed_period_default: a log at the default period passed"; exit 1; fi; \
	  echo "$$verdict" | grep -Eq "$$(cat tests/cases/speed_period_default.expected)" \
	    || { echo "FAIL speed_period_default: '$$verdict' does not match the expected reason"; exit 1; }; \
	  echo "PASS speed_period_default: $$verdict"

grade-sim-cases-walk:
	$(call expect_reset_pass,single)
	$(call expect_reset_failure,speed_short_phase_walk,single)

# NETLIST SIMULATIONS
GRADE_NETLIST ?= $(GRADE_BUILD)/final.v
GRADE_NETLIST_SIMS ?= sim-scan sim-clock-switch sim-xcheck
grade-sim-netlist:
	$(MAKE) --no-print-directory $(GRADE_NETLIST_SIMS) SIM_NETLIST=$(GRADE_NETLIST) SIM_DIR=$(GRADE_BUILD)/netlist_sim \
	  SIM_SCAN_CHAINS=$(GRADE_BUILD)/reports/scan_chains.txt SIM_WB_PERIOD=$(GRADE_WB_PERIOD) SIM_MIN_PHASE=$(GRADE_MIN_PHASE)
