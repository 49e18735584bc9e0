# NETLIST SIMULATION
# Runs the routed netlist once it exists, else the stitched placed one. Another netlist can be
# given on the command line (make sim-scan SIM_NETLIST=...).
SIM_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/3_2_scan_stitch.v)
SIM_DIR ?= $(BUILD)/netlist_sim
SIM_SEED ?= 1
SIM_THREADS ?= 2
SIM_SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt

# Zero delay and four states from X, with the kit's cell models and their specify blocks left out.
NETLIST_SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
  -nospecify -f tests/netlist/cells.f +incdir+tests/netlist
sim_scan = $(NETLIST_SIM) --top scan_tb tests/netlist/scan_tb.sv $(1) +chains=$(SIM_SCAN_CHAINS)
sim_clock_switch = $(NETLIST_SIM) --top clock_switch_tb tests/netlist/clock_switch_tb.sv $(1)
sim_xcheck = $(NETLIST_SIM) --top xcheck_tb tests/netlist/xcheck_tb.sv $(1)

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
# exit 0 with BENCH PASS as its last line.
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --timescale 1ns/1ps \
  -f tests/netlist/cells.f --top pna_tb $(sort $(wildcard rtl/*.v)) tb/pna_tb.sv

.PHONY: sim-bench
sim-bench:
	@mkdir -p $(SIM_DIR)
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(BENCH_SIM) +test=$$run +period_ns=7.272 > $(SIM_DIR)/bench_$$run.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $(SIM_DIR)/bench_$$run.log)" = "BENCH PASS" ]; then \
	    echo "PASS bench $$run"; else echo "FAIL bench $$run (exit $$status)"; failed=1; fi; \
	done; exit $$failed
