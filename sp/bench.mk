# RELEASE 1.6 TESTBENCH
# The reference is the copy of release 1.5 with the bench patch of the derivative, so that the two copies
# differ in their memories alone. Its RTL is named from rtl/, as a sub-make may give RTL_FILES another copy.
SP_REFERENCE_BUILD = $(SP_BUILD)/reference
SP_REFERENCE_SRC = $(SP_REFERENCE_BUILD)/src
SP_REFERENCE_PATCHES = $(COMPACT_ECO_PATCHES) sp/tb.patch
SP_REFERENCE_RTL_FILES = $(addprefix $(SP_REFERENCE_SRC)/rtl/,$(notdir $(sort $(wildcard rtl/*.v))))

.PHONY: sp-reference-source
sp-reference-source: $(SP_REFERENCE_SRC)/design.json
$(SP_REFERENCE_BUILD)/stamps/source: FORCE
	$(call stamp,$(SP_REFERENCE_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst tb/cells/*.v model/*.py) design.json scripts/eco_copy)
$(SP_REFERENCE_SRC)/design.json: $(SP_REFERENCE_BUILD)/stamps/source
	scripts/eco_copy $(SP_REFERENCE_SRC) $(SP_REFERENCE_PATCHES)

# CYCLE COMPARISON
# Runs of the description and of the extra bench, with the bench's event log, on the derivative and on the
# reference. The derivative keeps the function of 1.5 cycle for cycle, so both logs of a run must be the
# same line for line. Events of one time stamp are put in order by name first, because the simulator may
# wake the bench's two logging processes in either order.
SP_CYCLE_RUNS ?= workload single gate_latency gate_resets gate_clock_switch
SP_CYCLE_DIR ?= $(SP_BUILD)/cycles
SP_CYCLE_RTL ?= $(SP_RTL_FILES)
SP_CYCLE_COPIES = $(SP) reference

.PHONY: sp-sim-cycles sp-sim-cycles-run sp-cycle-copy
sp-sim-cycles: sp-source sp-reference-source
	$(MAKE) --no-print-directory sp-sim-cycles-run

# One copy: each run with its event log, and beside its log the verdict, which the comparison judges
sp-cycle-copy:
	@mkdir -p $(SP_CYCLE_COPY)
	@for run in $(SP_CYCLE_RUNS); do \
	  log=$(SP_CYCLE_COPY)/$$run.log; start=$$(date +%s); status=0; \
	  rm -f $(SP_CYCLE_COPY)/$$run.events $(SP_CYCLE_COPY)/$$run.verdict; \
	  $(BENCH_SIM) $(call bench_define,EVENT_LOG) +test=$$run +period_ns=$(SIM_WB_PERIOD) \
	    +event_log=$(SP_CYCLE_COPY)/$$run.events > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && grep -qx "$(period_line)" $$log; then \
	    echo pass > $(SP_CYCLE_COPY)/$$run.verdict; \
	  else \
	    echo "exit $$status, last line '$$(tail -1 $$log)'" > $(SP_CYCLE_COPY)/$$run.verdict; \
	  fi; \
	  echo "$$run on $(notdir $(SP_CYCLE_COPY)): $$(( $$(date +%s) - start )) s, $$(cat $(SP_CYCLE_COPY)/$$run.verdict)"; \
	done

sp-sim-cycles-run:
	@rm -rf $(SP_CYCLE_DIR)
	@$(MAKE) --no-print-directory sp-cycle-copy SP_CYCLE_COPY=$(SP_CYCLE_DIR)/$(SP) BENCH_RTL="$(SP_CYCLE_RTL)" \
	  TB_DIR=$(SP_SRC)/tb
	@$(MAKE) --no-print-directory sp-cycle-copy SP_CYCLE_COPY=$(SP_CYCLE_DIR)/reference \
	  BENCH_RTL="$(SP_REFERENCE_RTL_FILES)" TB_DIR=$(SP_REFERENCE_SRC)/tb
	@failed=0; for run in $(SP_CYCLE_RUNS); do \
	  good=1; \
	  for copy in $(SP_CYCLE_COPIES); do \
	    folder=$(SP_CYCLE_DIR)/$$copy; \
	    verdict=$$(cat $$folder/$$run.verdict 2>/dev/null || echo "no verdict"); \
	    if [ "$$verdict" != pass ]; then \
	      echo "FAIL cycles $$run: the run on $$copy failed ($$verdict), log in $$folder/$$run.log"; \
	      grep -m1 '^BENCH FAIL' $$folder/$$run.log; good=0; \
	    fi; \
	    if [ -s $$folder/$$run.events ]; then \
	      LC_ALL=C sort -k1,1n -k2 $$folder/$$run.events > $$folder/$$run.sorted; \
	    else \
	      echo "FAIL cycles $$run: no event log from $$copy, or an empty one ($$folder/$$run.events)"; good=0; \
	    fi; \
	  done; \
	  derivative=$(SP_CYCLE_DIR)/$(SP)/$$run.sorted; reference=$(SP_CYCLE_DIR)/reference/$$run.sorted; \
	  if [ -s $$derivative ] && [ -s $$reference ]; then \
	    line=$$(awk 'FNR == NR { kept[FNR] = $$0; count = FNR; next } \
	      FNR > count || kept[FNR] != $$0 { print FNR; found = 1; exit } \
	      END { if (!found && FNR < count) print FNR + 1 }' $$reference $$derivative); \
	    if [ -n "$$line" ]; then \
	      ours=$$(sed -n "$${line}p" $$derivative); theirs=$$(sed -n "$${line}p" $$reference); \
	      echo "FAIL cycles $$run: event line $$line differs, $(SP) '$${ours:-end of log}', reference '$${theirs:-end of log}'"; \
	      good=0; \
	    fi; \
	  fi; \
	  if [ $$good -eq 1 ]; then \
	    echo "PASS cycles $$run: $$(wc -l < $$derivative) events the same on $(SP) and on the reference"; \
	  else \
	    failed=1; \
	  fi; \
	done; \
	$(if $(filter workload,$(SP_CYCLE_RUNS)),$(sp_workload_figures);) \
	exit $$failed

# The bench prints the spectrum interval of the workload as a figure. PULSES_DROPPED is the count of the last
# drop in the event log, as the run has one start and the bench reads the register after its last pulse.
sp_workload_figures = first=""; for copy in $(SP_CYCLE_COPIES); do \
	  cycles=$$(sed -n 's/^FIGURE spectrum_cycles //p' $(SP_CYCLE_DIR)/$$copy/workload.log); \
	  dropped=$$(sed -n 's/^[0-9.]* pulses dropped //p' $(SP_CYCLE_DIR)/$$copy/workload.events 2>/dev/null | tail -1); \
	  if [ -z "$$cycles" ] || [ -z "$$dropped" ]; then \
	    echo "FAIL cycles workload: no spectrum_cycles figure or no drop count in the logs of $$copy"; failed=1; \
	    continue; \
	  fi; \
	  echo "workload on $$copy: spectrum_cycles $$cycles, PULSES_DROPPED $$dropped"; \
	  if [ -z "$$first" ]; then \
	    first="$$cycles $$dropped"; \
	  elif [ "$$first" != "$$cycles $$dropped" ]; then \
	    echo "FAIL cycles workload: spectrum_cycles and PULSES_DROPPED differ between the copies"; failed=1; \
	  fi; \
	done

# BAD INPUTS
# Each case writes one changed RTL file of the single-port copy. The unchanged copy must pass the run first,
# and then the run must fail with every line of the case's expected file. The late accumulator write must
# also show as a differing event in the cycle comparison of that run, and of single, whose own checks it
# passes.
SP_LATE_RUNS = workload single

.PHONY: sp-sim-cases sp-sim-cases-run
sp-sim-cases: sp-source sp-reference-source
	$(MAKE) --no-print-directory sp-sim-cases-run $(SP_SIM) RTL_FILES="$(SP_RTL_FILES)" RESET_DIR=$(SP_BUILD)/reset_runs

sp-sim-cases-run: export SP_RTL_DIR = $(SP_SRC)/rtl
sp-sim-cases-run:
	$(call expect_reset_pass,single)
	$(call expect_reset_failure,sp_multipliers_3,single)
	$(call expect_reset_pass,workload)
	$(call expect_reset_failure,sp_write_late,workload)
	@status=0; log=$(RESET_DIR)/cases/sp_write_late_cycles.log; \
	  $(MAKE) --no-print-directory sp-sim-cycles-run SP_CYCLE_RUNS="$(SP_LATE_RUNS)" \
	    SP_CYCLE_RTL="$$(echo $(call case_rtl,sp_write_late))" SP_CYCLE_DIR=$(RESET_DIR)/cases/sp_write_late_cycles \
	    > $$log 2>&1 || status=$$?; \
	  grep '^FAIL cycles' $$log; \
	  if [ $$status -eq 0 ]; then echo "FAIL sp_write_late: the cycle comparison passed"; exit 1; fi; \
	  for run in $(SP_LATE_RUNS); do \
	    grep -q "^FAIL cycles $$run: event line [0-9]* differs" $$log \
	      || { echo "FAIL sp_write_late: the cycle comparison of $$run shows no differing event, log in $$log"; exit 1; }; \
	  done; \
	  echo "PASS sp_write_late: the cycle comparison of $(SP_LATE_RUNS) fails on a differing event"
