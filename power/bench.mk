# RELEASE 1.3 TESTBENCH
# The runs of the gated stretches are the extra bench of the locked limits of pna_lp (the description keeps the
# twelve runs of release 1.1). They run in Verilator and in the four-state simulator, on the copy of release 1.3
# and on a copy of release 1.1 with the same bench and design description. Release 1.3 keeps the function of
# 1.1, so every run must pass on both.
LP_RUNS ?= gate_latency gate_resets gate_clock_switch
LP_LIMITS = signoff/pna_lp.limits.toml
LP_BASE_SRC = $(LP_BUILD)/base_src
LP_BASE_PATCHES = $(ECO_PATCHES) $(filter-out power/rtl.patch,$(sort $(wildcard power/*.patch)))
LP_BASE_RTL_FILES = $(addprefix $(LP_BASE_SRC)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: lp-base-source lp-sim-bench lp-sim-bench-base lp-sim-gate lp-bench-runs lp-gate-verilator lp-cases-check
lp-base-source: $(LP_BASE_SRC)/design.json
$(LP_BUILD)/stamps/base_source: FORCE
	$(call stamp,$(LP_BASE_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst tb/cells/*.v model/*.py) design.json scripts/eco_copy)
$(LP_BASE_SRC)/design.json: $(LP_BUILD)/stamps/base_source
	scripts/eco_copy $(LP_BASE_SRC) $(LP_BASE_PATCHES)

lp-sim-bench: lp-source lp-cases-check
	$(MAKE) --no-print-directory lp-bench-runs LP_RUN_SRC=$(LP_SRC) LP_RUN_RTL="$(LP_RTL_FILES)" \
	  LP_RUN_DIR=$(LP_BUILD)/bench_runs

lp-sim-bench-base: lp-base-source lp-cases-check
	$(MAKE) --no-print-directory lp-bench-runs LP_RUN_SRC=$(LP_BASE_SRC) LP_RUN_RTL="$(LP_BASE_RTL_FILES)" \
	  LP_RUN_DIR=$(LP_BUILD)/base_bench_runs

# The runs on the 1.3 copy in Verilator alone: the quick form, in CI.
lp-sim-gate: lp-source lp-cases-check
	$(MAKE) --no-print-directory lp-gate-verilator

lp-cases-check:
	python3 power/gen_cases.py --check

# ONE COPY
# The copy's folder, its RTL and a folder for the logs, by default those of release 1.3. A run passes on exit 0
# with BENCH PASS as its last line, Verilator's own closing lines aside.
LP_RUN_SRC ?= $(LP_SRC)
LP_RUN_RTL ?= $(LP_RTL_FILES)
LP_RUN_DIR ?= $(LP_BUILD)/bench_runs
LP_RUN_VERILATOR = $(LP_RUN_DIR)/verilator/Vpna_tb

$(LP_RUN_VERILATOR): $(LP_RUN_RTL) $(LP_RUN_SRC)/tb/pna_tb.sv $(wildcard $(LP_RUN_SRC)/tb/cells/*.v)
	@mkdir -p $(dir $@)
	@echo "building the bench of $(LP_RUN_SRC) in Verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  --top-module pna_tb --Mdir $(dir $@) $(LP_RUN_RTL) $(SRAM_MODELS) $(wildcard $(LP_RUN_SRC)/tb/cells/*.v) \
	  $(LP_RUN_SRC)/tb/pna_tb.sv > $(LP_RUN_DIR)/verilator_build.log 2>&1 \
	  || { tail -20 $(LP_RUN_DIR)/verilator_build.log; echo "FAIL the bench does not build"; exit 1; }

# Each run must be a run of the locked extra bench. The copy is taken as it stands, with no dependence on its
# patches, so that a sign-off fault that writes a hazard into it is run as written.
lp-gate-verilator: $(LP_RUN_VERILATOR)
	@for run in $(LP_RUNS); do python3 -c "import sys, tomllib; \
	  runs = [arg for bench in tomllib.load(open('$(LP_LIMITS)', 'rb')).get('extra_bench', []) for arg in bench['plusargs']]; \
	  sys.exit(0 if '+test=$$run' in runs else 1)" \
	  || { echo "FAIL $$run is not a run of the extra bench of $(LP_LIMITS)"; exit 1; }; done
	@failed=0; for run in $(LP_RUNS); do \
	  log=$(LP_RUN_DIR)/verilator_$$run.log; start=$$(date +%s%N); status=0; \
	  $(LP_RUN_VERILATOR) +test=$$run +period_ns=$(SIM_WB_PERIOD) > $$log 2>&1 || status=$$?; \
	  seconds=$$(( ($$(date +%s%N) - start) / 10000000 )); seconds=$$(printf %d.%02d $$((seconds / 100)) $$((seconds % 100))); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS verilator $$run ($$seconds s)"; \
	  else \
	    echo "FAIL verilator $$run (exit $$status, $$seconds s), log in $$log"; grep -m1 '^BENCH FAIL' $$log; failed=1; \
	  fi; \
	  grep -E '^[a-z_0-9]+: drops at the (end|start) with' $$log; \
	done; exit $$failed

# Then the same runs in the four-state simulator.
lp-bench-runs: lp-gate-verilator
	@failed=0; for run in $(LP_RUNS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory sim-bench BENCH_DESIGN=$(LP_RUN_SRC)/design.json BENCH_RTL="$(LP_RUN_RTL)" \
	    TB_DIR=$(LP_RUN_SRC)/tb BENCH_RUNS=$$run SIM_DIR=$(LP_RUN_DIR)/four_state || failed=1; \
	  echo "$$run: $$(( $$(date +%s) - start )) s in the four-state simulator"; \
	done; exit $$failed
