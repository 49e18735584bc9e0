# NETLIST SIMULATION
# Runs the routed netlist once it exists, else the stitched placed one. Another netlist can be
# given on the command line (make sim-scan SIM_NETLIST=...).
SIM_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/3_2_scan_stitch.v)
SIM_DIR ?= $(BUILD)/netlist_sim
SIM_SEED ?= 1
SIM_THREADS ?= 2
SIM_SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt

# CLOCK PERIOD AND PHASE LIMIT
# The clk_wb period of every simulation, and the shortest clk_core phase that the netlist testbenches accept.
# The testbenches have no defaults of their own, so a run without them fails.
SIM_WB_PERIOD ?= 7.272
SIM_MIN_PHASE ?= 3.6
NETLIST_CLOCKS = +wb_period_ns=$(SIM_WB_PERIOD) +min_phase_ns=$(SIM_MIN_PHASE)

# Zero delay and four states from X, with the kit's cell models and their specify blocks left out.
NETLIST_SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
  -nospecify -f tests/netlist/cells.f +incdir+tests/netlist
sim_scan = $(NETLIST_SIM) --top scan_tb tests/netlist/scan_tb.sv $(1) +chains=$(SIM_SCAN_CHAINS) $(NETLIST_CLOCKS)
# SIM_SWITCH_ARGS adds plusargs of the clock switch bench, such as +switched_bit for release 1.5.
SIM_SWITCH_ARGS ?=
sim_clock_switch = $(NETLIST_SIM) --top clock_switch_tb tests/netlist/clock_switch_tb.sv $(1) $(NETLIST_CLOCKS) \
  $(SIM_SWITCH_ARGS)
sim_xcheck = $(NETLIST_SIM) --top xcheck_tb tests/netlist/xcheck_tb.sv $(1) +wb_period_ns=$(SIM_WB_PERIOD)

# A run passes only on exit 0 with the testbench's own PASS line in its log.
# $(call run_netlist_sim,NAME,NETLIST,COMMAND)
define run_netlist_sim
@test -f $(2) || { echo "FAIL $(1): no netlist $(2)"; exit 1; }
@mkdir -p $(SIM_DIR)
@echo "$(1) on $(2), seed $(SIM_SEED)"
@start=$$(date +%s); status=0; \
  $(3) > $(SIM_DIR)/$(1).log 2>&1 || status=$$?; \
  if grep -qE '^(PASS|FAIL)' $(SIM_DIR)/$(1).log; then \
    grep -E '^(ERROR|PASS|FAIL|chain [0-9]+:|.* unknown in|.*shortest)' $(SIM_DIR)/$(1).log | head -40; \
  else \
    tail -15 $(SIM_DIR)/$(1).log; \
  fi; \
  echo "$(1): $$(( $$(date +%s) - start )) s, log in $(SIM_DIR)/$(1).log"; \
  if [ $$status -ne 0 ] || ! grep -q '^PASS $(1):' $(SIM_DIR)/$(1).log; then \
    echo "FAIL $(1) (exit $$status)"; exit 1; \
  fi
endef

# A bad input made by a case script must fail, and with every line of its expected file.
# $(call expect_netlist_sim_failure,NAME,CASE,COMMAND)
define expect_netlist_sim_failure
@test -f $(SIM_NETLIST) || { echo "FAIL $(1): no netlist $(SIM_NETLIST)"; exit 1; }
@mkdir -p $(SIM_DIR)/cases
tests/cases/$(2).py $(SIM_NETLIST) $(SIM_DIR)/cases/$(2).v
@status=0; \
  $(3) > $(SIM_DIR)/cases/$(2).log 2>&1 || status=$$?; \
  grep -E '^(ERROR|FAIL)' $(SIM_DIR)/cases/$(2).log | head -8; \
  if [ $$status -eq 0 ]; then echo "FAIL $(2): the bad input passed"; exit 1; fi; \
  while read -r expected; do \
    grep -Eq "$$expected" $(SIM_DIR)/cases/$(2).log || { echo "FAIL $(2): no line matches '$$expected'"; exit 1; }; \
  done < tests/cases/$(2).expected; \
  echo "PASS $(2): $(1) fails as expected"
endef

sim_default_goal := $(.DEFAULT_GOAL)

.PHONY: sim-netlist sim-scan sim-clock-switch sim-xcheck sim-cases
sim-netlist: sim-scan sim-clock-switch sim-xcheck

sim-scan:
	$(call run_netlist_sim,sim-scan,$(SIM_NETLIST),$(call sim_scan,$(SIM_NETLIST)))

sim-clock-switch:
	$(call run_netlist_sim,sim-clock-switch,$(SIM_NETLIST),$(call sim_clock_switch,$(SIM_NETLIST)))

sim-xcheck:
	$(call run_netlist_sim,sim-xcheck,$(SIM_NETLIST),$(call sim_xcheck,$(SIM_NETLIST)))

case_netlist = $(SIM_DIR)/cases/$(1).v

sim-cases:
	$(call expect_netlist_sim_failure,sim-scan,netlist_scan_cut,$(call sim_scan,$(call case_netlist,netlist_scan_cut)))
	$(call expect_netlist_sim_failure,sim-scan,netlist_enable_hold,$(call sim_scan,$(call case_netlist,netlist_enable_hold)))
	$(call expect_netlist_sim_failure,sim-clock-switch,netlist_plain_clock_mux,$(call sim_clock_switch,$(call case_netlist,netlist_plain_clock_mux)))
	$(call expect_netlist_sim_failure,sim-clock-switch,netlist_stuck_request,$(call sim_clock_switch,$(call case_netlist,netlist_stuck_request)))
	$(call expect_netlist_sim_failure,sim-xcheck,netlist_unreset_irq,$(call sim_xcheck,$(call case_netlist,netlist_unreset_irq)))

# These targets leave the makefile's own default goal as it was.
.DEFAULT_GOAL := $(sim_default_goal)

# TESTBENCH IN THE SIMULATOR
# The runs of design.json, four-state, on the RTL with the kit's cell and SRAM models. A run passes only on
# exit 0 with BENCH PASS as its last line and the bench's line of the clk_wb period asked for.
# Another copy of the design is run by naming its description, RTL and testbench folder.
BENCH_DESIGN ?= design.json
BENCH_RTL ?= $(sort $(wildcard rtl/*.v))
TB_DIR ?= tb

# The bench takes 7.272 ns where it reads no +period_ns, and says which period it took only when it read one.
period_line = clk_wb period $$(printf %.3f $(SIM_WB_PERIOD)) ns

BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")
BENCH_SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps \
  -f tests/netlist/cells.f --top pna_tb $(BENCH_RTL) $(TB_DIR)/pna_tb.sv
# A macro of the bench defined for one build: $(call bench_define,NAME)
bench_define = +define+$(1)

.PHONY: sim-bench
sim-bench:
	@mkdir -p $(SIM_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_SIM) +test=$$run +period_ns=$(SIM_WB_PERIOD) > $(SIM_DIR)/bench_$$run.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $(SIM_DIR)/bench_$$run.log)" = "BENCH PASS" ] \
	    && grep -qx "$(period_line)" $(SIM_DIR)/bench_$$run.log; then \
	    echo "PASS bench $$run"; else echo "FAIL bench $$run (exit $$status)"; failed=1; fi; \
	done; exit $$failed

# RESET RUNS FROM RANDOM STARTS
# The reset runs with the clk_core probe (CORE_CLOCK_PROBE), from random register states: the design in two
# states with a random start in the simulator, and random initial values in Verilator.
RESET_RUNS ?= table_reset resets clock_stop
RESET_SEEDS ?= 3 17 101
RESET_DIR ?= $(BUILD)/reset_runs
RESET_VERILATOR = $(RESET_DIR)/verilator/Vpna_tb
SRAM_MODELS = $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

reset_sim = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps \
  -f tests/netlist/cells.f +define+CORE_CLOCK_PROBE --top pna_tb $(1) $(TB_DIR)/pna_tb.sv

# A reset run passes on exit 0 with the probe's phase line, the line of the clk_wb period asked for and
# BENCH PASS as its last line. Verilator's own closing lines start with "- " and are skipped. Prints pass or
# the reason.
# $(call judge_reset_log,LOG,EXIT)
judge_reset_log = if [ $(2) -ne 0 ]; then echo "exit $(2)"; \
  elif ! grep -q '^clk_core phases: ' $(1); then echo "no clk_core phase line"; \
  elif ! grep -qx "$(period_line)" $(1); then echo "no line '$(period_line)'"; \
  elif [ "$$(grep -v '^- ' $(1) | tail -1)" != "BENCH PASS" ]; then echo "last line: $$(grep -v '^- ' $(1) | tail -1)"; \
  else echo pass; fi

$(RESET_VERILATOR): $(RTL_FILES) $(TB_DIR)/pna_tb.sv $(wildcard $(TB_DIR)/cells/*.v)
	@mkdir -p $(dir $@)
	@echo "building the bench with the clk_core probe in Verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DCORE_CLOCK_PROBE \
	  --x-initial unique --x-assign unique -j $(SIM_THREADS) --top-module pna_tb --Mdir $(dir $@) \
	  $(RTL_FILES) $(SRAM_MODELS) $(wildcard $(TB_DIR)/cells/*.v) $(TB_DIR)/pna_tb.sv > $(RESET_DIR)/verilator_build.log 2>&1 \
	  || { tail -20 $(RESET_DIR)/verilator_build.log; echo "FAIL the bench does not build"; exit 1; }

.PHONY: sim-reset-seeds sim-reset-cases
sim-reset-seeds: $(RESET_VERILATOR)
	@mkdir -p $(RESET_DIR)
	@failed=0; for seed in $(RESET_SEEDS); do for run in $(RESET_RUNS); do for simulator in poppy verilator; do \
	  log=$(RESET_DIR)/$${simulator}_$${run}_$$seed.log; start=$$(date +%s%N); status=0; \
	  if [ $$simulator = poppy ]; then \
	    $(call reset_sim,$(RTL_FILES)) --seed $$seed --two-state=random:$$seed --two-state-module pna \
	      +test=$$run +period_ns=$(SIM_WB_PERIOD) > $$log 2>&1 || status=$$?; \
	  else \
	    $(RESET_VERILATOR) +verilator+rand+reset+2 +verilator+seed+$$seed +test=$$run +period_ns=$(SIM_WB_PERIOD) \
	      > $$log 2>&1 || status=$$?; \
	  fi; \
	  verdict=$$($(call judge_reset_log,$$log,$$status)); \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ "$$verdict" = pass ]; then \
	    echo "PASS $$simulator $$run seed $$seed ($$milliseconds ms)"; \
	  else \
	    echo "FAIL $$simulator $$run seed $$seed: $$verdict ($$milliseconds ms), log in $$log"; \
	    grep -m1 '^BENCH FAIL' $$log; failed=1; \
	  fi; \
	done; done; done; exit $$failed

# The shortest clk_core phases of the reset runs in a folder, with the number of logs that show each pair
# $(call reset_phases,DIR)
reset_phases = grep -ho 'shortest high .*' $(1)/poppy_*.log $(1)/verilator_*.log | sort | uniq -c

# RTL of a bad input: the case's changed files in place of their originals, chosen when the recipe runs
case_rtl = $$(for file in $(RTL_FILES); do copy=$(RESET_DIR)/cases/$(1)/$$(basename $$file); \
  if [ -f $$copy ]; then echo $$copy; else echo $$file; fi; done)

# A bad input must fail, with every line of its expected file in the log.
# $(call expect_reset_failure,CASE,RUN)
define expect_reset_failure
@test -s tests/cases/$(1).expected || { echo "FAIL $(1): no expected lines in tests/cases/$(1).expected"; exit 1; }
@rm -rf $(RESET_DIR)/cases/$(1) && mkdir -p $(RESET_DIR)/cases
tests/cases/$(1).py $(RESET_DIR)/cases/$(1)
@status=0; \
  $(call reset_sim,$(call case_rtl,$(1))) +test=$(2) +period_ns=$(SIM_WB_PERIOD) > $(RESET_DIR)/cases/$(1).log 2>&1 || status=$$?; \
  grep -m2 '^BENCH FAIL' $(RESET_DIR)/cases/$(1).log; \
  if [ "$$($(call judge_reset_log,$(RESET_DIR)/cases/$(1).log,$$status))" = pass ]; then \
    echo "FAIL $(1): the bad input passed"; exit 1; fi; \
  while read -r expected; do \
    grep -Eq "$$expected" $(RESET_DIR)/cases/$(1).log || { echo "FAIL $(1): no line matches '$$expected'"; exit 1; }; \
  done < tests/cases/$(1).expected; \
  echo "PASS $(1): $(2) fails as expected"
endef

# The unchanged RTL in the run of a case must pass, so that the case is seen to fail for its change alone.
# $(call expect_reset_pass,RUN)
define expect_reset_pass
@mkdir -p $(RESET_DIR)/cases
@status=0; \
  $(call reset_sim,$(RTL_FILES)) +test=$(1) +period_ns=$(SIM_WB_PERIOD) > $(RESET_DIR)/cases/unchanged_$(1)_$(SIM_WB_PERIOD).log 2>&1 || status=$$?; \
  verdict=$$($(call judge_reset_log,$(RESET_DIR)/cases/unchanged_$(1)_$(SIM_WB_PERIOD).log,$$status)); \
  grep '^clk_core phases: ' $(RESET_DIR)/cases/unchanged_$(1)_$(SIM_WB_PERIOD).log; \
  if [ "$$verdict" != pass ]; then echo "FAIL unchanged $(1): $$verdict, log in $(RESET_DIR)/cases/unchanged_$(1)_$(SIM_WB_PERIOD).log"; exit 1; fi; \
  echo "PASS unchanged $(1) at clk_wb $(SIM_WB_PERIOD) ns"
endef

sim-reset-cases:
	$(call expect_reset_failure,rtl_enable_async_reset,resets)
	$(call expect_reset_failure,rtl_select_written_kept,resets)
	$(call expect_reset_failure,rtl_done_previous_low,resets)
	$(call expect_reset_failure,rtl_start_live_settings,late_ack)
	$(call expect_reset_failure,rtl_start_outstanding_kept,table_reset)
	@verdict=$$($(call judge_reset_log,tests/cases/reset_run_no_probe.log,0)); \
	  if [ "$$verdict" = pass ]; then echo "FAIL reset_run_no_probe: a log without the phase line passed"; exit 1; fi; \
	  echo "$$verdict" | grep -Eq "$$(cat tests/cases/reset_run_no_probe.expected)" \
	    || { echo "FAIL reset_run_no_probe: '$$verdict' does not match the expected reason"; exit 1; }; \
	  echo "PASS reset_run_no_probe: $$verdict"

.DEFAULT_GOAL := $(sim_default_goal)

# SWITCHING ACTIVITY
# One testbench run on the RTL in Verilator with a SAIF dump of the design, for the flow's power estimate.
ACTIVITY_DIR ?= $(BUILD)/activity
ACTIVITY_RUN ?= workload
ACTIVITY_RTL ?= $(RTL_FILES)
ACTIVITY_VERILATOR = $(ACTIVITY_DIR)/verilator/Vpna_tb

$(ACTIVITY_VERILATOR): $(ACTIVITY_RTL) $(TB_DIR)/pna_tb.sv tests/power/activity.sv
	@mkdir -p $(dir $@)
	@echo "building the bench with a SAIF dump in Verilator"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --trace-saif \
	  -j $(SIM_THREADS) --top-module pna_tb --Mdir $(dir $@) $(ACTIVITY_RTL) $(SRAM_MODELS) \
	  $(wildcard $(TB_DIR)/cells/*.v) $(TB_DIR)/pna_tb.sv tests/power/activity.sv > $(ACTIVITY_DIR)/build.log 2>&1 \
	  || { tail -20 $(ACTIVITY_DIR)/build.log; echo "FAIL the bench does not build"; exit 1; }

.PHONY: sim-activity
sim-activity: $(ACTIVITY_VERILATOR)
	@status=0; $(ACTIVITY_VERILATOR) +test=$(ACTIVITY_RUN) +activity=$(ACTIVITY_DIR)/$(ACTIVITY_RUN).saif \
	  > $(ACTIVITY_DIR)/$(ACTIVITY_RUN).log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(ACTIVITY_DIR)/$(ACTIVITY_RUN).log | tail -1)" != "BENCH PASS" ]; then \
	    tail -5 $(ACTIVITY_DIR)/$(ACTIVITY_RUN).log; echo "FAIL activity run $(ACTIVITY_RUN) (exit $$status)"; exit 1; fi
	scripts/saif_activity $(ACTIVITY_DIR)/$(ACTIVITY_RUN).saif --scope pna_tb/dut --output $(ACTIVITY_DIR)/$(ACTIVITY_RUN).tsv

# UNIT TESTBENCHES
# One module's own testbench in the four-state simulator, with the kit's cell and SRAM models.
# $(call unit_sim,TOP,FILES)
unit_sim = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps \
  -f tests/netlist/cells.f --top $(1) $(2)
