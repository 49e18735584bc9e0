TOP := pna
BUILD ?= build/pna
FLOW_THREADS ?= 6
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_DIR ?= constraints
SDC_HELPER_DIR ?= /opt/signoff
MODES := wideband precision shift
MISSION_SDC = $(SDC_DIR)/pna_wideband.sdc
SDC_FILES = $(wildcard $(SDC_DIR)/*.sdc)

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STD_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STD_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
DONT_USE_SYNTH := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_sdf* sg13g2_dl*

export TOP FLOW_THREADS RTL_FILES SDC_DIR SDC_HELPER_DIR FLOW_SETTINGS OUTLINE_DEF PLATFORM_DIR TECH_LEF STD_LEF \
  STD_LIB_SLOW STD_LIB_FAST MACRO_LEFS MACRO_LIBS_SLOW MACRO_LIBS_FAST DONT_USE_SYNTH SYNTH_OPTIONS
export BUILD_DIR = $(BUILD)

include tools/tools.mk
include tools/sim.mk

.PHONY: all synth floorplan place timing picture ci-flow clean-flow FORCE \
  cts grt route eco routed-repair gds views picture-route clock-figures hold-report
all: place

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates: each stamp holds the sums of
# the inputs and is rewritten only when these differ. Settings count by their sections, a speed grade's too.
hash := \#
settings_part = awk '/^$(hash) [A-Z ]+$$/ {part = substr($$0, 3); gsub(/ /, "_", part)} $(foreach name,$(1),part == "$(name)" ||) 0' \
  flow/settings.tcl $(FLOW_SETTINGS)
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(sort $(1)); $(if $(2),$(call settings_part,SHARED $(2)) | sha256sum;) echo '$(3)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
STAMPS := $(BUILD)/stamps
# A level may place its macros by a floorplan script of its own.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PNR_COMMON = flow/load.tcl $(PNR_PROCS) $(SDC_FILES)

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,,$(DONT_USE_SYNTH)$(if $(SYNTH_OPTIONS), $(SYNTH_OPTIONS)))
$(STAMPS)/floorplan: $(BUILD)/synth.v FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPT) flow/tracks.tcl $(PNR_COMMON) $(OUTLINE_DEF),FLOORPLAN PINS TRACKS SCAN)
$(STAMPS)/scan_swap: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl $(PNR_COMMON),SCAN)
$(STAMPS)/power_grid: $(BUILD)/2_2_scan_swap.odb FORCE
	$(call stamp,$< flow/power_grid.tcl $(PNR_COMMON),POWER_GRID)
$(STAMPS)/global_place: $(BUILD)/2_3_power_grid.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(PNR_COMMON),GLOBAL_PLACEMENT)
$(STAMPS)/scan_stitch: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl flow/spare_cells.tcl $(PNR_COMMON),SCAN PINS)
$(STAMPS)/detail_place: $(BUILD)/3_2_scan_stitch.odb FORCE
	$(call stamp,$< flow/detail_place.tcl $(PNR_COMMON),DETAILED_PLACEMENT)
$(STAMPS)/timing: $(BUILD)/place.odb FORCE
	$(call stamp,$< flow/report_timing.tcl $(PNR_COMMON))
$(STAMPS)/picture: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.def flow/picture.tcl)
$(STAMPS)/flow_checks: $(BUILD)/3_2_scan_stitch.odb FORCE
	$(call stamp,$< flow/flow_checks.tcl $(CONSTRAINT_LOG_CHECK) $(PNR_COMMON))
$(STAMPS)/equivalence: $(BUILD)/3_2_scan_stitch.odb FORCE
	$(call stamp,$(BUILD)/3_2_scan_stitch.v $(RTL_FILES) $(EQUIVALENCE) $(EQUIVALENCE_JOB))
$(STAMPS)/floorplan_check: $(BUILD)/3_2_scan_stitch.odb FORCE
	$(call stamp,$(BUILD)/3_2_scan_stitch.def $(BUILD)/2_2_scan_swap.def scripts/check_floorplan \
	  flow/settings.tcl tests/cases/floorplan_bad.tcl tests/cases/floorplan_bad.expected $(FLOW_SETTINGS) \
	  $(if $(OUTLINE_DEF),$(OUTLINE_DEF) tests/cases/outline_moved.py tests/cases/outline_moved.expected) \
	  $(if $(FLOORPLAN_LIMITS),$(FLOORPLAN_LIMITS) tests/cases/compact_pins_swapped.py tests/cases/compact_pins_swapped.expected))

$(STAMPS)/scan_clock: $(BUILD)/place.odb FORCE
	$(call stamp,$< flow/scan_clock.tcl $(PNR_COMMON),CLOCK_TREE DETAILED_PLACEMENT)
$(STAMPS)/clock_tree: $(BUILD)/4_1_scan_clock.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/clock_nets.tcl $(PNR_COMMON),CLOCK_TREE DETAILED_PLACEMENT)
$(STAMPS)/cts_repair: $(BUILD)/4_2_clock_tree.odb FORCE
	$(call stamp,$< flow/cts_repair.tcl $(PNR_COMMON),TIMING_REPAIR DETAILED_PLACEMENT)
$(STAMPS)/grt: $(BUILD)/cts.odb FORCE
	$(call stamp,$< flow/grt.tcl $(PNR_COMMON),TIMING_REPAIR DETAILED_PLACEMENT GLOBAL_ROUTE)
$(STAMPS)/route: $(BUILD)/grt.odb FORCE
	$(call stamp,$< flow/route.tcl $(PNR_COMMON),GLOBAL_ROUTE DETAILED_ROUTE)
$(STAMPS)/eco: $(BUILD)/route.odb FORCE
	$(call stamp,$< flow/eco.tcl $(PNR_COMMON),GLOBAL_ROUTE DETAILED_ROUTE TIMING_REPAIR ECO)
# The routed database passes through the ECO stage only where its timing needs it. FINAL_STAGE names the
# stage whose database becomes final.odb.
FINAL_STAGE ?= eco
$(STAMPS)/final: $(BUILD)/$(FINAL_STAGE).odb FORCE
	$(call stamp,$< flow/final.tcl flow/final_timing.tcl scripts/scale_spef $(PNR_COMMON),EXTRACTION,$(FINAL_STAGE))
FINAL_FILES = $(BUILD)/final.def $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef
$(STAMPS)/gds: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.def flow/gds.py,,$(GDS_FILES))
$(STAMPS)/views: $(BUILD)/final.odb FORCE
	$(call stamp,$(FINAL_FILES) flow/views.tcl flow/views_sdc.tcl $(PNR_COMMON),VIEWS)
$(STAMPS)/picture_route: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.def flow/picture.tcl)
$(STAMPS)/hold_report: $(BUILD)/final.odb FORCE
	$(call stamp,$(FINAL_FILES) flow/report_hold.tcl $(PNR_COMMON))
$(STAMPS)/clock_figures: $(BUILD)/final.odb FORCE
	$(call stamp,$(FINAL_FILES) scripts/clock_figures scripts/clock_figures.tcl flow/clock_nets.tcl $(PNR_COMMON) \
	  tests/cases/clock_limits_tight.txt tests/cases/clock_limits_tight.expected,CLOCK_TREE CLOCK_FIGURES)

# SYNTHESIS
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(BUILD)/logs
	rm -rf $(BUILD)/stages
	$(SYNTHESIZE) $(BUILD) $(MISSION_SDC) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }

# FLOORPLAN, SCAN FLOPS AND POWER GRID
floorplan: $(BUILD)/2_3_power_grid.odb
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(PNR) -log $(BUILD)/logs/floorplan.log $(FLOORPLAN_SCRIPT) > /dev/null
$(BUILD)/2_2_scan_swap.odb: $(STAMPS)/scan_swap
	$(call pnr_stage,scan_swap)
$(BUILD)/2_3_power_grid.odb: $(STAMPS)/power_grid
	$(call pnr_stage,power_grid)

# PLACEMENT
place: $(BUILD)/place.odb $(BUILD)/reports/place_timing.ok
$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place
	$(call pnr_stage,global_place)
$(BUILD)/3_2_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call pnr_stage,scan_stitch)
$(BUILD)/place.odb: $(STAMPS)/detail_place
	$(call pnr_stage,detail_place)

timing: $(BUILD)/reports/place_timing.ok
$(BUILD)/reports/place_timing.ok: $(STAMPS)/timing
	for mode in $(MODES); do \
	  TIMING_MODE=$$mode $(call pnr_stage,report_timing) || exit 1; \
	  mv $(BUILD)/logs/report_timing.log $(BUILD)/logs/report_timing_$$mode.log; \
	  grep -E '^(worst|tns|functional)' $(BUILD)/reports/place_timing_$$mode.txt | sed "s/^/$$mode /"; \
	done
	touch $@

# PICTURE
picture: $(BUILD)/place.png
$(BUILD)/place.png: $(STAMPS)/picture
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(FLOW_THREADS) flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1

# CLOCK TREES AND REPAIR
cts: $(BUILD)/cts.odb
$(BUILD)/4_1_scan_clock.odb: $(STAMPS)/scan_clock
	$(call pnr_stage,scan_clock)
$(BUILD)/4_2_clock_tree.odb: $(STAMPS)/clock_tree
	$(call pnr_stage,cts)
$(BUILD)/cts.odb: $(STAMPS)/cts_repair
	$(call pnr_stage,cts_repair)
	cat $(BUILD)/reports/cts_timing.txt

# ROUTING
grt: $(BUILD)/grt.odb
$(BUILD)/grt.odb: $(STAMPS)/grt
	$(call pnr_stage,grt)
	cat $(BUILD)/reports/grt_timing.txt

route: $(BUILD)/route.odb $(BUILD)/final.odb
$(BUILD)/route.odb: $(STAMPS)/route
	$(call pnr_stage,route)
	cat $(BUILD)/reports/route_summary.txt

eco: $(BUILD)/eco.odb $(BUILD)/final.odb
$(BUILD)/eco.odb: $(STAMPS)/eco
	$(call pnr_stage,eco)
	cat $(BUILD)/reports/eco_timing.txt

# Extraction has one set of rules, so the corners take their RC at the spread that sign-off gives these
# rules around nominal.
RC_SLOW = 1.12
RC_FAST = 0.88

# ROUTED REPAIR
# Repair on the routed database at its own extraction, scaled to the corners as sign-off scales it.
routed-repair: $(BUILD)/routed_repair.odb
$(STAMPS)/routed_repair: $(BUILD)/route.odb FORCE
	$(call stamp,$< flow/routed_extract.tcl flow/routed_repair.tcl scripts/scale_spef $(PNR_COMMON),\
	  TIMING_REPAIR DETAILED_PLACEMENT GLOBAL_ROUTE DETAILED_ROUTE EXTRACTION ROUTED_REPAIR)
$(BUILD)/routed_repair.odb: $(STAMPS)/routed_repair
	$(call pnr_stage,routed_extract)
	scripts/scale_spef --factor $(RC_SLOW) $(BUILD)/route_nominal.spef $(BUILD)/route_slow.spef
	scripts/scale_spef --factor $(RC_FAST) $(BUILD)/route_nominal.spef $(BUILD)/route_fast.spef
	$(call pnr_stage,routed_repair)
	cat $(BUILD)/reports/routed_timing_before_repair.txt $(BUILD)/reports/routed_repair.txt
$(BUILD)/final.odb: $(STAMPS)/final
	FINAL_SOURCE=$(FINAL_STAGE) $(call pnr_stage,final)
	scripts/scale_spef --factor $(RC_SLOW) $(BUILD)/final_nominal.spef $(BUILD)/final_slow.spef
	scripts/scale_spef --factor $(RC_FAST) $(BUILD)/final_nominal.spef $(BUILD)/final_fast.spef
	$(call pnr_stage,final_timing)
	cat $(BUILD)/reports/final_timing.txt

# GDS
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(STAMPS)/gds
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --lefs $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS) --gds $(GDS_FILES) --out $@ > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	tail -2 $(BUILD)/logs/gds.log

# HAND-OFF VIEWS
# Each corner's Liberty comes from a session with that corner alone.
views: $(BUILD)/views/views.ok
$(BUILD)/views/views.ok: $(STAMPS)/views
	@mkdir -p $(BUILD)/views
	for corner in slow fast; do \
	  for mode in $(MODES); do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(call pnr_stage,views) || exit 1; \
	    mv $(BUILD)/logs/views.log $(BUILD)/logs/views_$${mode}_$$corner.log; \
	  done; \
	done
	for mode in $(MODES); do \
	  VIEW_MODE=$$mode $(call pnr_stage,views_sdc) || exit 1; \
	  mv $(BUILD)/logs/views_sdc.log $(BUILD)/logs/views_sdc_$$mode.log; \
	done
	cp $(BUILD)/final.v $(BUILD)/views/$(TOP).v
	cp $(BUILD)/final_slow.spef $(BUILD)/views/$(TOP)_slow.spef
	cp $(BUILD)/final_fast.spef $(BUILD)/views/$(TOP)_fast.spef
	ls $(BUILD)/views
	touch $@

# ROUTED PICTURE
PICTURE_WIDTH = 1000
picture-route: $(BUILD)/route.png
$(BUILD)/route.png: $(STAMPS)/picture_route
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads $(FLOW_THREADS) flow/picture.tcl \
	  > $(BUILD)/logs/picture_route.log 2>&1

# HOLD PATHS
# The worst hold endpoints of each mode at the fast corner by class, and where the hold buffers went.
hold-report: $(BUILD)/reports/hold_report.ok
$(BUILD)/reports/hold_report.ok: $(STAMPS)/hold_report
	for mode in $(MODES); do \
	  HOLD_MODE=$$mode $(call pnr_stage,report_hold) || exit 1; \
	  mv $(BUILD)/logs/report_hold.log $(BUILD)/logs/report_hold_$$mode.log; \
	  grep '^summary' $(BUILD)/reports/hold_paths_$$mode.txt; \
	done
	grep '^summary' $(BUILD)/reports/hold_buffers.txt
	touch $@

# CLOCK FIGURES
# The tight limits must fail exactly as expected, and not for want of an input.
CLOCK_FIGURES = scripts/clock_figures --timer "$(TIMER)" --build $(BUILD) --threads $(FLOW_THREADS)
clock-figures: $(BUILD)/reports/clock_figures.ok
$(BUILD)/reports/clock_figures.ok: $(STAMPS)/clock_figures
	$(CLOCK_FIGURES) > $(BUILD)/reports/clock_figures.txt || { cat $(BUILD)/reports/clock_figures.txt; exit 1; }
	cat $(BUILD)/reports/clock_figures.txt
	$(CLOCK_FIGURES) --limits tests/cases/clock_limits_tight.txt > $(BUILD)/reports/clock_figures_tight.txt; \
	  test $$? -eq 1 && grep '^FAIL' $(BUILD)/reports/clock_figures_tight.txt | diff - tests/cases/clock_limits_tight.expected
	touch $@

# CI FLOW CHECKS
# Through global placement and scan stitching: constraint and layout checks in every mode, equivalence of the
# stitched netlist with the RTL, and the floorplan and scan targets.
ci-flow: $(BUILD)/ci/flow_checks.ok $(BUILD)/ci/equivalence.ok $(BUILD)/ci/floorplan.ok

$(BUILD)/ci/flow_checks.ok: $(STAMPS)/flow_checks
	@mkdir -p $(dir $@)
	status=0; \
	$(CONSTRAINT_LOG_CHECK) $(foreach stage,floorplan global_place scan_stitch,$(BUILD)/logs/$(stage).log) || status=1; \
	for mode in $(MODES); do \
	  CHECK_MODE=$$mode $(call pnr_stage,flow_checks) || status=1; \
	  mv $(BUILD)/logs/flow_checks.log $(BUILD)/logs/flow_checks_$$mode.log; \
	  sed "s/^/$$mode /" $(BUILD)/reports/flow_checks_$$mode.txt || status=1; \
	done; \
	exit $$status
	touch $@

$(BUILD)/ci/equivalence.ok: $(STAMPS)/equivalence
	@mkdir -p $(dir $@)
	$(EQUIVALENCE) $(BUILD)/3_2_scan_stitch.v $(BUILD)/stages $(BUILD)/equivalence > $(BUILD)/logs/equivalence.log 2>&1 \
	  || { tail -5 $(BUILD)/logs/equivalence.log; exit 1; }
	tail -2 $(BUILD)/logs/equivalence.log
	touch $@

FLOORPLAN_CHECK = scripts/check_floorplan --def $(BUILD)/3_2_scan_stitch.def --floorplan-def $(BUILD)/2_2_scan_swap.def \
  $(foreach lef,$(TECH_LEF) $(STD_LEF) $(MACRO_LEFS),--lef $(lef)) --settings flow/settings.tcl \
  $(if $(FLOW_SETTINGS),--settings $(FLOW_SETTINGS))

# The bad settings, or on a kept outline a copy of it with a moved pin and a wider die, must fail exactly as
# expected, and not for want of an input.
FLOORPLAN_BAD_SETTINGS = $(FLOORPLAN_CHECK) --settings tests/cases/floorplan_bad.tcl > $(BUILD)/reports/check_floorplan_bad.txt; \
  test $$? -eq 1 && grep '^FAIL' $(BUILD)/reports/check_floorplan_bad.txt | diff - tests/cases/floorplan_bad.expected
FLOORPLAN_BAD_OUTLINE = tests/cases/outline_moved.py $(OUTLINE_DEF) $(BUILD)/ci/outline_moved.def && \
  { $(FLOORPLAN_CHECK) --outline-def $(BUILD)/ci/outline_moved.def > $(BUILD)/reports/check_floorplan_bad.txt; \
  test $$? -eq 1 && grep '^FAIL' $(BUILD)/reports/check_floorplan_bad.txt | cut -d' ' -f1-3 | sort -u \
  | diff - tests/cases/outline_moved.expected; }
# A new outline is held to the die goals of its locked limits and keeps the pin edges and order of OUTLINE_DEF.
# Its case grows the die and swaps two west pins.
FLOORPLAN_LIMITS ?=
FLOORPLAN_ARGS = $(if $(FLOORPLAN_LIMITS),--pin-source $(OUTLINE_DEF) --limits $(FLOORPLAN_LIMITS),\
  $(if $(OUTLINE_DEF),--outline-def $(OUTLINE_DEF)))
FLOORPLAN_BAD_COMPACT = tests/cases/compact_pins_swapped.py $(BUILD)/3_2_scan_stitch.def $(BUILD)/ci/compact_pins_swapped.def && \
  { $(FLOORPLAN_CHECK) $(FLOORPLAN_ARGS) --def $(BUILD)/ci/compact_pins_swapped.def > $(BUILD)/reports/check_floorplan_bad.txt; \
  test $$? -eq 1 && grep '^FAIL' $(BUILD)/reports/check_floorplan_bad.txt | cut -d' ' -f1-3 | sort -u \
  | diff - tests/cases/compact_pins_swapped.expected; }
$(BUILD)/ci/floorplan.ok: $(STAMPS)/floorplan_check
	@mkdir -p $(dir $@)
	$(FLOORPLAN_CHECK) $(FLOORPLAN_ARGS) > $(BUILD)/reports/check_floorplan.txt \
	  || { grep -v '^PASS' $(BUILD)/reports/check_floorplan.txt; exit 1; }
	grep '^NOTE' $(BUILD)/reports/check_floorplan.txt || true
	tail -1 $(BUILD)/reports/check_floorplan.txt
	$(if $(FLOORPLAN_LIMITS),$(FLOORPLAN_BAD_COMPACT),$(if $(OUTLINE_DEF),$(FLOORPLAN_BAD_OUTLINE),$(FLOORPLAN_BAD_SETTINGS)))
	touch $@

clean-flow:
	rm -rf $(BUILD)

# COMMANDS
# The layout scripts against OpenROAD's help; the case uses the router's own command and option.
.PHONY: check-commands
check-commands:
	@mkdir -p $(BUILD)/ci
	$(COMMAND_CHECK) flow/*.tcl scripts/*.tcl > $(BUILD)/ci/commands.txt || { grep -v '^PASS' $(BUILD)/ci/commands.txt; exit 1; }
	tail -1 $(BUILD)/ci/commands.txt
	$(COMMAND_CHECK) tests/cases/commands_bad.tcl > $(BUILD)/ci/commands_bad.txt; \
	  test $$? -eq 1 && grep '^FAIL' $(BUILD)/ci/commands_bad.txt | cut -d' ' -f1-4 | diff - tests/cases/commands_bad.expected

# RESET RULE
# No asynchronous clear reaches an SRAM input or a clock-gate enable; the case breaks one and must fail.
.PHONY: check-sram-controls
check-sram-controls: $(BUILD)/synth.v
	@mkdir -p $(BUILD)/ci
	scripts/check_sram_controls $(BUILD)/synth.v
	tests/cases/sram_control_async_reset.py $(BUILD)/synth.v $(BUILD)/ci/sram_control_bad.v
	! scripts/check_sram_controls $(BUILD)/ci/sram_control_bad.v > $(BUILD)/ci/sram_control_bad.txt
	grep -q 'A_WEN: asynchronous clear' $(BUILD)/ci/sram_control_bad.txt

# PRESETN CROSSING
# presetn clears at once only flops that reach no data input but their own and the request's, the one flop
# that takes a launch with presetn. The case gives the transfer's wait flop the clear of PREADY and must fail.
.PHONY: check-presetn-crossing
check-presetn-crossing: $(BUILD)/synth.v
	@mkdir -p $(BUILD)/ci
	scripts/check_presetn_crossing $(BUILD)/synth.v
	tests/cases/presetn_clear_on_launch.py $(BUILD)/synth.v $(BUILD)/ci/presetn_bad.v
	! scripts/check_presetn_crossing $(BUILD)/ci/presetn_bad.v > $(BUILD)/ci/presetn_bad.txt
	grep -q '^FAIL u_apb.request.*access_wait' $(BUILD)/ci/presetn_bad.txt

# HELD ACCESS
# pclk data reaches the flops of other clocks only from the held access or at a synchronizer's first stage.
# The case gives a window data flop the live fit length register and must fail.
.PHONY: check-held-access
check-held-access: $(BUILD)/synth.v
	@mkdir -p $(BUILD)/ci
	scripts/check_held_access $(BUILD)/synth.v
	tests/cases/held_access_live_register.py $(BUILD)/synth.v $(BUILD)/ci/held_access_bad.v
	! scripts/check_held_access $(BUILD)/ci/held_access_bad.v > $(BUILD)/ci/held_access_bad.txt
	grep -q '^FAIL u_spectrum.u_window.win_data_in\[2\].*u_apb.fit_length\[0\]' $(BUILD)/ci/held_access_bad.txt

# SIGN-OFF
# From a clean checkout: the layout to GDS and views, the project's own checks on the routed netlist, then
# the sign-off command over every check.
SIGNOFF_THREADS ?= 8
SIGNOFF_OUT ?= build/signoff/pna
.PHONY: signoff signoff-pna signoff-pna-checks
# The top's TopMetal2 straps feed the static drop where they cross ours (integration notes, Power).
IR_STRAP_PITCH ?= 150
IR_STRAP_OFFSET ?= 75
# Release 1.0 first, then the ECO of release 1.1 on its routed database, then the speed grade of release 1.2
# and the power-recovered level of release 1.3 on the outline of the routed 1.0 database, and the compact
# derivative of release 1.4 with the pin order of that database, the metal-only ECO of release 1.5 on the
# routed 1.4 database and the single-port derivative of release 1.6: each level's layout and the project's
# own checks on it, one level after the other, as the later levels read the earlier builds. Then the sign-off
# commands of the seven levels and the gated-stretch runs of 1.3 in both simulators and on the 1.1
# copy, SIGNOFF_LANES at a time and each at SIGNOFF_LANE_THREADS, as they read the builds and write only their
# own folders. Each sign-off command takes up to about 10 GB, and four beside the bench builds ran out of the
# 47 GB of the machine that signed off release 1.4, so three run at a time.
SIGNOFF_LANES ?= 3
SIGNOFF_LANE_THREADS ?= 3
SIGNOFF_RUNS = signoff-pna-run signoff-eco1-run signoff-grade-run signoff-lp-run signoff-compact-run \
  signoff-compact-eco1-run signoff-sp-run signoff-lp-bench
.PHONY: signoff-checks signoff-runs signoff-lp-bench $(SIGNOFF_RUNS)
signoff:
	$(MAKE) --no-print-directory signoff-checks
	$(MAKE) --no-print-directory signoff-runs
signoff-checks:
	$(MAKE) --no-print-directory signoff-pna-checks
	$(MAKE) --no-print-directory signoff-eco1-checks
	$(MAKE) --no-print-directory signoff-grade-checks
	$(MAKE) --no-print-directory signoff-lp-checks
	$(MAKE) --no-print-directory signoff-compact-checks
	$(MAKE) --no-print-directory signoff-compact-eco1-checks
	$(MAKE) --no-print-directory signoff-sp-checks
signoff-runs:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory --output-sync=target -k -j $(SIGNOFF_LANES) \
	    SIGNOFF_THREADS=$(SIGNOFF_LANE_THREADS) SIM_THREADS=$(SIGNOFF_LANE_THREADS) $(SIGNOFF_RUNS); status=$$?; \
	  echo "sign-off runs side by side: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status
signoff-lp-bench:
	$(MAKE) --no-print-directory lp-sim-bench lp-sim-bench-base
signoff-pna: signoff-pna-checks
	$(MAKE) --no-print-directory signoff-pna-run
signoff-pna-run:
	signoff run signoff/pna.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)
signoff-pna-checks: gds views check-views clock-figures hold-report picture-route check-sram-controls \
  check-presetn-crossing check-held-access
	scripts/check_presetn_crossing $(BUILD)/final.v
	scripts/check_held_access $(BUILD)/final.v
	$(MAKE) sim-netlist SIM_NETLIST=$(BUILD)/final.v
	scripts/ir_sources --def $(BUILD)/final.def --pitch $(IR_STRAP_PITCH) --offset $(IR_STRAP_OFFSET) \
	  --output $(BUILD)/pna_power.toml
	diff -q $(BUILD)/pna_power.toml signoff/pna_power.toml || \
	  { echo "signoff/pna_power.toml is stale: copy $(BUILD)/pna_power.toml over it"; exit 1; }

# VIEW CHECK
# The hand-off views against the routed layout and flat timing, then bad copies of the views. A copy must add
# exactly the failures that its case lists to those of the real views, and not for want of an input.
VIEW_THREADS ?= 4
VIEW_CHECK_OUT ?= $(BUILD)/view_check
VIEW_CHECK = $(PYTHON_EXE) scripts/check_views --build $(BUILD) --timer "$(TIMER)" --warnings tools/timer_warnings \
  --constraints $(SDC_DIR) --threads $(VIEW_THREADS)
VIEW_CASES = $(VIEW_CHECK_OUT)/cases
view_failures = grep '^FAIL' $(1) | cut -d: -f1 | sort -u
# The GDS case deletes a reference to this master, which a level without it names with a case of its own.
VIEW_GDS_MASTER ?= RM_IHPSG13_1P_64x64_c2_bm_bist
VIEW_GDS_CASE ?= gds_broken
# Case name, the command that writes the bad copy, and what the check reads in place of the real view
define view_case
$(2) > /dev/null || status=1; \
$(VIEW_CHECK) --out $(VIEW_CASES)/$(1) $(3) > $(VIEW_CASES)/$(1).txt; \
test $$? -eq 1 && $(call view_failures,$(VIEW_CASES)/$(1).txt) | comm -13 $(VIEW_CASES)/real.txt - \
  | diff - tests/cases/views_$(1).expected && echo "PASS case views_$(1)" \
  || { echo "FAIL case views_$(1)"; status=1; };
endef
.PHONY: check-views
check-views: FLOW_THREADS = $(VIEW_THREADS)
check-views:
	@mkdir -p $(VIEW_CASES)
	@status=0; \
	$(VIEW_CHECK) --out $(VIEW_CHECK_OUT) > $(VIEW_CHECK_OUT)/check_views.txt || status=1; \
	grep -v '^PASS' $(VIEW_CHECK_OUT)/check_views.txt; \
	$(call view_failures,$(VIEW_CHECK_OUT)/check_views.txt) > $(VIEW_CASES)/real.txt; \
	$(call view_case,pin_moved,tests/cases/views_pin_moved.py $(BUILD)/views/$(TOP).lef $(VIEW_CASES)/$(TOP).lef,\
	  --only lef --replace $(TOP).lef=$(VIEW_CASES)/$(TOP).lef) \
	$(call view_case,supply_layer,tests/cases/views_supply_layer.py $(BUILD)/views/$(TOP).lef \
	  $(VIEW_CASES)/$(TOP)_supply.lef,--only lef --replace $(TOP).lef=$(VIEW_CASES)/$(TOP)_supply.lef) \
	$(call view_case,$(VIEW_GDS_CASE),$(PYTHON_EXE) tests/cases/views_gds_broken.py $(BUILD)/final.gds \
	  $(VIEW_CASES)/final.gds --master $(VIEW_GDS_MASTER),--only gds --replace final.gds=$(VIEW_CASES)/final.gds) \
	$(call view_case,arc_removed,tests/cases/views_arc_removed.py $(BUILD)/views/$(TOP)_wideband_slow.lib \
	  $(VIEW_CASES)/$(TOP)_wideband_slow.lib,--only liberty --mode wideband --corner slow \
	  --replace $(TOP)_wideband_slow.lib=$(VIEW_CASES)/$(TOP)_wideband_slow.lib) \
	$(call view_case,model_ports,tests/cases/views_model_ports.py $(BUILD)/views/$(TOP)_wideband_slow.lib \
	  $(VIEW_CASES)/$(TOP)_ports.lib,--only liberty --mode wideband --corner slow \
	  --replace $(TOP)_wideband_slow.lib=$(VIEW_CASES)/$(TOP)_ports.lib) \
	$(call view_case,clock_renamed,tests/cases/views_clock_renamed.py $(BUILD)/views/$(TOP)_wideband.sdc \
	  $(VIEW_CASES)/$(TOP)_wideband.sdc,--only sdc --mode wideband \
	  --replace $(TOP)_wideband.sdc=$(VIEW_CASES)/$(TOP)_wideband.sdc) \
	tail -1 $(VIEW_CHECK_OUT)/check_views.txt; \
	exit $$status

# HAND-OFF
# The views of the routed database as chip integration receives them, with a manifest of their sums. The
# run names the sign-off run that judged this database, and RELEASE chooses 1.0, the ECO of 1.1, the speed
# grade of 1.2, the power-recovered level of 1.3, the compact derivative of 1.4, its metal-only ECO of 1.5 or
# the single-port derivative of 1.6.
HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?= unrecorded
RELEASE ?= 1.0
HANDOFF_BUILD = $(if $(filter 1.1,$(RELEASE)),$(ECO_BUILD),$(if $(filter 1.2,$(RELEASE)),$(GRADE_BUILD),\
  $(if $(filter 1.3,$(RELEASE)),$(LP_BUILD),$(if $(filter 1.4,$(RELEASE)),$(COMPACT_BUILD),\
  $(if $(filter 1.5,$(RELEASE)),$(COMPACT_ECO_BUILD),$(if $(filter 1.6,$(RELEASE)),$(SP_BUILD),$(BUILD)))))))
HANDOFF_FILES = $(HANDOFF_BUILD)/final.gds:gds:-:- $(HANDOFF_BUILD)/views/$(TOP).lef:lef:-:- $(HANDOFF_BUILD)/views/$(TOP).v:netlist:-:- \
  $(foreach corner,slow fast,$(HANDOFF_BUILD)/views/$(TOP)_$(corner).spef:spef:-:$(corner)) \
  $(foreach mode,$(MODES),$(HANDOFF_BUILD)/views/$(TOP)_$(mode).sdc:sdc:$(mode):- \
    $(foreach corner,slow fast,$(HANDOFF_BUILD)/views/$(TOP)_$(mode)_$(corner).lib:liberty:$(mode):$(corner))) \
  doc/integration.rst:notes:-:-
.PHONY: handoff handoff-views
handoff-views:
ifeq ($(RELEASE),1.1)
	$(MAKE) --no-print-directory eco1
	$(ECO_MAKE) check-views
else ifeq ($(RELEASE),1.2)
	$(MAKE) --no-print-directory grade-outline
	$(MAKE) --no-print-directory grade-flow GRADE_TARGET="gds views check-views"
else ifeq ($(RELEASE),1.3)
	$(MAKE) --no-print-directory grade-outline
	$(MAKE) --no-print-directory lp-flow LP_TARGET="gds views check-views"
else ifeq ($(RELEASE),1.4)
	$(MAKE) --no-print-directory compact-flow COMPACT_TARGET="gds views check-views"
else ifeq ($(RELEASE),1.5)
	$(MAKE) --no-print-directory compact-eco COMPACT_ECO_TARGET="gds views check-views"
else ifeq ($(RELEASE),1.6)
	$(MAKE) --no-print-directory sp-flow SP_TARGET="gds views check-views"
else ifeq ($(RELEASE),1.0)
	$(MAKE) --no-print-directory gds views check-views
else
	@echo "FAIL handoff: RELEASE is 1.0, 1.1, 1.2, 1.3, 1.4, 1.5 or 1.6"; exit 1
endif
handoff: handoff-views
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	@commit=$$(git rev-parse --short=12 HEAD); \
	  if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then commit="$$commit-modified"; fi; \
	  printf 'file\tkind\tmode\tcorner\tsha256\trelease\tcommit\trun\n' > $(HANDOFF_DIR)/MANIFEST.tsv; \
	  for entry in $(HANDOFF_FILES); do \
	    set -- $$(echo $$entry | tr ':' ' '); source=$$1; kind=$$2; mode=$$3; corner=$$4; \
	    test -f $$source || { echo "FAIL handoff: no $$source"; exit 1; }; \
	    name=$$(basename $$source); if [ $$kind = gds ]; then name=$(TOP).gds; fi; \
	    cp $$source $(HANDOFF_DIR)/$$name; \
	    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $$name $$kind $$mode $$corner \
	      $$(sha256sum $(HANDOFF_DIR)/$$name | cut -d' ' -f1) $(RELEASE) $$commit $(HANDOFF_RUN) >> $(HANDOFF_DIR)/MANIFEST.tsv; \
	  done
	cut -f1-4,6 $(HANDOFF_DIR)/MANIFEST.tsv | column -t

# The clock table of the integration notes (section Clocks): insertion and skew from each level's clock
# figures, arrivals and port skew from its sign-off run. It reads the builds as make signoff leaves them.
.PHONY: handoff-figures
handoff-figures:
	$(PYTHON_EXE) scripts/handoff_figures --level 1.0:$(BUILD):$(SIGNOFF_OUT) \
	  --level 1.1:$(ECO_BUILD):$(ECO_SIGNOFF_OUT) --level 1.2:$(GRADE_BUILD):$(GRADE_SIGNOFF_OUT) \
	  --level 1.3:$(LP_BUILD):$(LP_SIGNOFF_OUT) --level 1.4:$(COMPACT_BUILD):$(COMPACT_SIGNOFF_OUT) \
	  --level 1.5:$(COMPACT_ECO_BUILD):$(COMPACT_ECO_SIGNOFF_OUT) --level 1.6:$(SP_BUILD):$(SP_SIGNOFF_OUT)

# RELEASE 1.1 ECO
# The RTL, testbench and model changes are patches applied to a copy; the 1.0 sources and flow stay as
# they are, and the ECO starts from the routed 1.0 database.
ECO := pna_eco1
ECO_BUILD ?= build/$(ECO)
ECO_START_BUILD ?= build/pna
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: eco-source eco-synth
eco-source: $(ECO_SRC)/design.json
$(ECO_BUILD)/stamps/source: FORCE
	$(call stamp,$(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/cells/*.v model/*.py) design.json scripts/eco_copy)
$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/source
	scripts/eco_copy $(ECO_SRC) $(ECO_PATCHES)

# The patched copy is synthesized once, as the equivalence reference and the source of the change list. It
# has a folder of its own, apart from the names that the final stages use in the ECO's build.
ECO_SYNTH = $(ECO_BUILD)/synth
eco-synth: $(ECO_SYNTH)/synth.v
$(ECO_BUILD)/stamps/eco_synth: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl,,$(DONT_USE_SYNTH))
$(ECO_SYNTH)/synth.v: $(ECO_BUILD)/stamps/eco_synth
	@mkdir -p $(ECO_SYNTH)/logs
	rm -rf $(ECO_SYNTH)/stages
	RTL_FILES="$(ECO_RTL_FILES)" $(SYNTHESIZE) $(ECO_SYNTH) $(MISSION_SDC) > $(ECO_SYNTH)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH)/logs/synth.log; exit 1; }
	cat $(ECO_SYNTH)/synth_area.txt

# CHANGE LIST
# Derived from the patched copy's netlist against the routed 1.0 netlist, and committed. The ECO applies the
# committed list, and stops if a fresh derivation differs from it.
ECO_CHANGES = eco/$(ECO).changes
ECO_CHANGED_REGISTERS = u_apb.irq$$_DFF_PN0_ u_apb.apb_prdata[1]$$_DFFE_PN0P_
ECO_CHANGE_LIST = scripts/eco_change_list --start $(ECO_START_BUILD)/final.v --start-synth $(ECO_START_BUILD)/synth.v \
  --new $(ECO_SYNTH)/synth.v $(foreach lib,$(STD_LIB_SLOW) $(MACRO_LIBS_SLOW),--liberty $(lib)) --prefix eco1_ \
  --scan-twin sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 $(foreach name,$(ECO_CHANGED_REGISTERS),--changed '$(name)')
.PHONY: eco-change-list
eco-change-list: $(ECO_BUILD)/change_list.ok
$(ECO_BUILD)/stamps/change_list: $(ECO_START_BUILD)/final.odb $(ECO_SYNTH)/synth.v FORCE
	$(call stamp,$(ECO_START_BUILD)/final.v $(ECO_START_BUILD)/synth.v $(ECO_SYNTH)/synth.v $(ECO_CHANGES) scripts/eco_change_list)
$(ECO_BUILD)/change_list.ok: $(ECO_BUILD)/stamps/change_list
	$(ECO_CHANGE_LIST) --output $(ECO_BUILD)/$(ECO).changes
	diff -q $(ECO_BUILD)/$(ECO).changes $(ECO_CHANGES) || \
	  { echo "the change list differs from $(ECO_CHANGES): review $(ECO_BUILD)/$(ECO).changes and commit it"; exit 1; }
	touch $@

# ECO STAGES
# Each stage saves its database in the ECO's build folder; the start is the routed 1.0 database.
eco_stage = BUILD_DIR=$(ECO_BUILD) $(PNR) -log $(ECO_BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null
.PHONY: eco1-apply
eco1-apply: $(ECO_BUILD)/eco1_apply.odb
$(ECO_BUILD)/stamps/eco1_apply: $(ECO_START_BUILD)/final.odb $(ECO_BUILD)/change_list.ok FORCE
	$(call stamp,$(ECO_START_BUILD)/final.def $(ECO_CHANGES) flow/eco1_apply.tcl $(PNR_COMMON),GLOBAL_ROUTE DETAILED_ROUTE DETAILED_PLACEMENT)
$(ECO_BUILD)/eco1_apply.odb: $(ECO_BUILD)/stamps/eco1_apply
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ECO_START=$(ECO_START_BUILD)/final.odb ECO_CHANGES=$(ECO_CHANGES) $(call eco_stage,eco1_apply)
	cat $(ECO_BUILD)/reports/eco1_apply.txt

# Repair times the new layout at its own extraction, scaled to the corners as sign-off scales it.
.PHONY: eco1-repair eco1
eco1-repair: $(ECO_BUILD)/eco1_repair.odb
$(ECO_BUILD)/stamps/eco1_repair: $(ECO_BUILD)/eco1_apply.odb FORCE
	$(call stamp,$< flow/eco1_extract.tcl flow/eco1_repair.tcl flow/eco1_settings.tcl scripts/scale_spef $(PNR_COMMON),\
	  TIMING_REPAIR DETAILED_PLACEMENT GLOBAL_ROUTE DETAILED_ROUTE EXTRACTION SCAN)
$(ECO_BUILD)/eco1_repair.odb: $(ECO_BUILD)/stamps/eco1_repair
	$(call eco_stage,eco1_extract)
	scripts/scale_spef --factor $(RC_SLOW) $(ECO_BUILD)/eco1_apply_nominal.spef $(ECO_BUILD)/eco1_apply_slow.spef
	scripts/scale_spef --factor $(RC_FAST) $(ECO_BUILD)/eco1_apply_nominal.spef $(ECO_BUILD)/eco1_apply_fast.spef
	$(call eco_stage,eco1_repair)
	cat $(ECO_BUILD)/reports/eco1_timing_before_repair.txt $(ECO_BUILD)/reports/eco1_repair.txt

# The ECO's database then passes through the same final stages as 1.0: extraction, timing, GDS and views.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) FINAL_STAGE=eco1_repair
eco1: $(ECO_BUILD)/eco1_repair.odb
	$(ECO_MAKE) gds views

# The patched copy's testbench in the four-state simulator, and its reset runs from random starts.
ECO_SIM = BENCH_DESIGN=$(ECO_SRC)/design.json BENCH_RTL="$(ECO_RTL_FILES)" TB_DIR=$(ECO_SRC)/tb
ECO_RESET_RUNS ?= table_reset resets clock_stop
.PHONY: eco-sim-bench eco-sim-reset-seeds
eco-sim-bench: eco-source
	$(MAKE) --no-print-directory sim-bench $(ECO_SIM) SIM_DIR=$(ECO_BUILD)/bench_sim
eco-sim-reset-seeds: eco-source
	$(MAKE) --no-print-directory sim-reset-seeds $(ECO_SIM) RTL_FILES="$(ECO_RTL_FILES)" \
	  RESET_DIR=$(ECO_BUILD)/reset_runs RESET_RUNS="$(ECO_RESET_RUNS)"

# PICTURE OF THE ECO
# The corner of the APB registers and the sequencer, with the ECO's cells apart from the start cells.
ECO_PICTURE_AREA ?= 1800 80 2207 380
.PHONY: picture-eco1
picture-eco1: $(ECO_BUILD)/eco1.png
$(ECO_BUILD)/eco1.png: $(ECO_BUILD)/final.def scripts/picture_eco
	$(PYTHON_EXE) scripts/picture_eco --def $< $(foreach lef,$(STD_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  --area $(ECO_PICTURE_AREA) --new 'eco1_.*' --new '.*drop_.*' --width $(PICTURE_WIDTH) --output $@

# SIGN-OFF OF RELEASE 1.1
# The project's own checks on the ECO's routed netlist and views, then the sign-off command on the ECO's
# configuration. The kit's extra DRC rules run here, as the configuration leaves them on.
ECO_SIGNOFF_OUT ?= build/signoff/$(ECO)
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
.PHONY: signoff-eco1 signoff-eco1-checks
signoff-eco1: signoff-eco1-checks
	$(MAKE) --no-print-directory signoff-eco1-run
signoff-eco1-run:
	signoff run signoff/$(ECO).toml -j $(SIGNOFF_THREADS) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_ARGS)
signoff-eco1-checks: eco1
	$(ECO_MAKE) check-views clock-figures hold-report
	$(MAKE) --no-print-directory sim-netlist SIM_NETLIST=$(ECO_BUILD)/final.v \
	  SIM_SCAN_CHAINS=$(ECO_BUILD)/reports/scan_chains.txt SIM_DIR=$(ECO_BUILD)/netlist_sim
	scripts/check_sram_controls $(ECO_SYNTH)/synth.v
	scripts/check_presetn_crossing $(ECO_SYNTH)/synth.v
	scripts/check_held_access $(ECO_SYNTH)/synth.v
	scripts/check_presetn_crossing $(ECO_BUILD)/final.v
	scripts/check_held_access $(ECO_BUILD)/final.v
	scripts/ir_sources --def $(ECO_BUILD)/final.def --pitch $(IR_STRAP_PITCH) --offset $(IR_STRAP_OFFSET) \
	  --output $(ECO_BUILD)/pna_power.toml
	diff -q $(ECO_BUILD)/pna_power.toml signoff/pna_power.toml || \
	  { echo "the ECO's supply sources differ from signoff/pna_power.toml"; exit 1; }

include eco/bench.mk

# RELEASE 1.2 SPEED GRADE
# pna_150: the function of release 1.1 laid out afresh for clk_wb at 6.666 ns on the outline and pins of
# release 1.0. Its sources are a copy with the 1.1 patches and then the speed grade's own patches in speed/;
# its constraints stand in constraints/pna_150 and its flow settings in flow/settings_150.tcl.
GRADE := pna_150
GRADE_BUILD ?= build/$(GRADE)
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_PATCHES = $(ECO_PATCHES) $(sort $(wildcard speed/*.patch))
GRADE_RTL_FILES = $(addprefix $(GRADE_SRC)/rtl/,$(notdir $(RTL_FILES)))
GRADE_SDC_DIR = constraints/$(GRADE)

.PHONY: grade-source
grade-source: $(GRADE_SRC)/design.json
$(GRADE_BUILD)/stamps/source: FORCE
	$(call stamp,$(GRADE_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst tb/cells/*.v model/*.py) design.json scripts/eco_copy)
$(GRADE_SRC)/design.json: $(GRADE_BUILD)/stamps/source
	scripts/eco_copy $(GRADE_SRC) $(GRADE_PATCHES)

# The speed grade's flow is the 1.0 flow in a build folder of its own, with its sources, constraints and
# settings, on the outline of the routed 1.0 DEF.
GRADE_OUTLINE_DEF ?= build/pna/final.def
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) RTL_FILES="$(GRADE_RTL_FILES)" \
  SDC_DIR=$(GRADE_SDC_DIR) FLOW_SETTINGS=flow/settings_150.tcl OUTLINE_DEF=$(GRADE_OUTLINE_DEF) FINAL_STAGE=routed_repair
GRADE_TARGET ?= place
.PHONY: grade-flow grade-outline
grade-outline: $(BUILD)/final.odb
grade-flow: grade-source
	$(GRADE_MAKE) $(GRADE_TARGET)

# SIGN-OFF OF RELEASE 1.2
# The speed grade's layout to GDS and views, the project's own checks on its routed netlist with its own
# period and phase limit, the reset runs at both periods, then the sign-off command on its configuration.
GRADE_SIGNOFF_OUT ?= build/signoff/$(GRADE)
GRADE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
.PHONY: signoff-grade signoff-grade-checks
signoff-grade: signoff-grade-checks
	$(MAKE) --no-print-directory signoff-grade-run
signoff-grade-run:
	signoff run signoff/$(GRADE).toml -j $(SIGNOFF_THREADS) --out $(GRADE_SIGNOFF_OUT) $(GRADE_SIGNOFF_ARGS)
signoff-grade-checks: grade-outline
	$(MAKE) --no-print-directory grade-flow GRADE_TARGET="gds views check-views clock-figures hold-report picture-route"
	$(MAKE) --no-print-directory grade-sim-netlist grade-sim-reset-seeds
	scripts/check_sram_controls $(GRADE_BUILD)/synth.v
	scripts/check_presetn_crossing $(GRADE_BUILD)/synth.v
	scripts/check_held_access $(GRADE_BUILD)/synth.v
	scripts/check_presetn_crossing $(GRADE_BUILD)/final.v
	scripts/check_held_access $(GRADE_BUILD)/final.v
	scripts/ir_sources --def $(GRADE_BUILD)/final.def --pitch $(IR_STRAP_PITCH) --offset $(IR_STRAP_OFFSET) \
	  --output $(GRADE_BUILD)/pna_power.toml
	diff -q $(GRADE_BUILD)/pna_power.toml signoff/pna_power.toml || \
	  { echo "the speed grade's supply sources differ from signoff/pna_power.toml"; exit 1; }
include speed/bench.mk

# RELEASE 1.3 POWER RECOVERY
# pna_lp: the function of release 1.1 at the clocks of release 1.0 with dropped-pulse clock gating, laid out
# afresh on the outline and pins of release 1.0. Its sources are a copy with the 1.1 patches and then its own
# patches in power/; its constraints are those of release 1.1, and its flow settings stand in
# flow/settings_lp.tcl.
LP := pna_lp
LP_BUILD ?= build/$(LP)
LP_SRC = $(LP_BUILD)/src
LP_PATCHES = $(ECO_PATCHES) $(sort $(wildcard power/*.patch))
LP_RTL_FILES = $(addprefix $(LP_SRC)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: lp-source lp-flow
lp-source: $(LP_SRC)/design.json
$(LP_BUILD)/stamps/source: FORCE
	$(call stamp,$(LP_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst tb/cells/*.v model/*.py) design.json scripts/eco_copy)
$(LP_SRC)/design.json: $(LP_BUILD)/stamps/source
	scripts/eco_copy $(LP_SRC) $(LP_PATCHES)

# The flow of release 1.2 on the kept outline, in a build folder of its own.
LP_OUTLINE_DEF ?= build/pna/final.def
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL_FILES)" \
  SDC_DIR=constraints FLOW_SETTINGS=flow/settings_lp.tcl OUTLINE_DEF=$(LP_OUTLINE_DEF) FINAL_STAGE=routed_repair
LP_TARGET ?= place
lp-flow: lp-source
	$(LP_MAKE) $(LP_TARGET)

# SIGN-OFF OF RELEASE 1.3
# The layout to GDS and views, the project's own checks on its routed netlist, then the sign-off command on
# its configuration.
LP_SIGNOFF_OUT ?= build/signoff/$(LP)
LP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
.PHONY: signoff-lp signoff-lp-checks
signoff-lp: signoff-lp-checks
	$(MAKE) --no-print-directory signoff-lp-run
signoff-lp-run:
	signoff run signoff/$(LP).toml -j $(SIGNOFF_THREADS) --out $(LP_SIGNOFF_OUT) $(LP_SIGNOFF_ARGS)
signoff-lp-checks: grade-outline
	$(MAKE) --no-print-directory lp-flow LP_TARGET="gds views check-views clock-figures hold-report picture-route"
	$(MAKE) --no-print-directory sim-netlist SIM_NETLIST=$(LP_BUILD)/final.v \
	  SIM_SCAN_CHAINS=$(LP_BUILD)/reports/scan_chains.txt SIM_DIR=$(LP_BUILD)/netlist_sim
	$(MAKE) --no-print-directory lp-sim-reset-seeds
	scripts/check_sram_controls $(LP_BUILD)/synth.v
	scripts/check_presetn_crossing $(LP_BUILD)/synth.v
	scripts/check_held_access $(LP_BUILD)/synth.v
	scripts/check_presetn_crossing $(LP_BUILD)/final.v
	scripts/check_held_access $(LP_BUILD)/final.v
	scripts/ir_sources --def $(LP_BUILD)/final.def --pitch $(IR_STRAP_PITCH) --offset $(IR_STRAP_OFFSET) \
	  --output $(LP_BUILD)/pna_power.toml
	diff -q $(LP_BUILD)/pna_power.toml signoff/pna_power.toml || \
	  { echo "the supply sources of pna_lp differ from signoff/pna_power.toml"; exit 1; }

# RELEASE 1.3 TESTBENCH
LP_RESET_RUNS ?= table_reset resets clock_stop
LP_SIM = BENCH_DESIGN=$(LP_SRC)/design.json BENCH_RTL="$(LP_RTL_FILES)" TB_DIR=$(LP_SRC)/tb
.PHONY: lp-sim-reset-seeds
lp-sim-reset-seeds: lp-source
	$(MAKE) --no-print-directory sim-reset-seeds $(LP_SIM) RTL_FILES="$(LP_RTL_FILES)" \
	  RESET_DIR=$(LP_BUILD)/reset_runs RESET_RUNS="$(LP_RESET_RUNS)"

# POWER ESTIMATE
# The flow's own estimate at the typical corner, from the activity of the workload run on the RTL.
STD_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
POWER_STAGE ?= place
.PHONY: power-estimate
power-estimate:
	POWER_LIBS="$(STD_LIB_TYP) $(MACRO_LIBS_TYP)" POWER_ODB=$(BUILD)/$(POWER_STAGE).odb \
	  POWER_ACTIVITY=$(BUILD)/activity/workload.tsv POWER_REPORT=$(BUILD)/reports/power_$(POWER_STAGE).txt \
	  $(PNR) -log $(BUILD)/logs/report_power_$(POWER_STAGE).log flow/report_power.tcl > /dev/null
	head -14 $(BUILD)/reports/power_$(POWER_STAGE).txt
include power/bench.mk

# RELEASE 1.3 BAD INPUTS
# Each gating hazard written into the power-recovered copy must fail the run named with it, with every line of
# its expected file, and the unchanged copy must pass the same run first.
.PHONY: lp-sim-cases lp-sim-cases-run
lp-sim-cases: lp-source
	$(MAKE) --no-print-directory lp-sim-cases-run $(LP_SIM) RTL_FILES="$(LP_RTL_FILES)" \
	  RESET_DIR=$(LP_BUILD)/reset_runs
	$(MAKE) --no-print-directory lp-sim-front

lp-sim-cases-run: export LP_RTL_DIR = $(LP_SRC)/rtl
lp-sim-cases-run:
	$(call expect_reset_pass,gate_latency)
	$(call expect_reset_failure,power_close_without_count,gate_latency)
	$(call expect_reset_failure,power_open_late,gate_latency)
	$(call expect_reset_pass,gate_resets)
	$(call expect_reset_failure,power_marks_gated,gate_resets)

# The close stage and the gate state across rst_n, which no run at the ports can tell apart: a close only
# lasts two cycles and every start opens the gate. The unit testbench looks at them inside the front end.
LP_FRONT_DIR = $(LP_BUILD)/front_reset
lp_front_sim = $(call unit_sim,front_reset_tb,$(1) tests/power/front_reset_tb.sv)
.PHONY: lp-sim-front lp-front-unit
lp-sim-front: lp-source
	$(MAKE) --no-print-directory lp-front-unit
	LP_RTL_DIR=$(LP_SRC)/rtl tests/cases/power_close_survives_reset.py $(LP_FRONT_DIR)/power_close_survives_reset
	@status=0; $(call lp_front_sim,$(LP_FRONT_DIR)/power_close_survives_reset/pna_front.v \
	  $(filter-out %/pna_front.v,$(LP_RTL_FILES))) > $(LP_FRONT_DIR)/power_close_survives_reset.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^PASS front_reset' $(LP_FRONT_DIR)/power_close_survives_reset.log; then \
	    echo "FAIL power_close_survives_reset: the bad input passed"; exit 1; fi; \
	  while read -r expected; do \
	    grep -Eq "$$expected" $(LP_FRONT_DIR)/power_close_survives_reset.log \
	      || { echo "FAIL power_close_survives_reset: no line matches '$$expected'"; exit 1; }; \
	  done < tests/cases/power_close_survives_reset.expected; \
	  echo "PASS power_close_survives_reset: front_reset fails as expected"

# The unit testbench on the power-recovered copy as it stands, with no dependence on its patches: the command
# of a sign-off fault, and the unchanged run of lp-sim-front.
lp-front-unit:
	@mkdir -p $(LP_FRONT_DIR)
	@status=0; $(call lp_front_sim,$(LP_RTL_FILES)) > $(LP_FRONT_DIR)/unchanged.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL)' $(LP_FRONT_DIR)/unchanged.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS front_reset' $(LP_FRONT_DIR)/unchanged.log; then \
	    echo "FAIL front_reset on $(LP_SRC) (exit $$status)"; exit 1; fi

# SIGN-OFF FAULTS OF RELEASE 1.3
# The build of each [[fault]] of the pna_lp configuration: it writes one gating hazard of tests/cases into the
# power-recovered copy in place. The fault's command then runs the copy as it stands, the gated-stretch runs in
# Verilator (lp-gate-verilator) or the front end's unit testbench (lp-front-unit), and must fail.
LP_FAULT ?=
LP_FAULT_DIR = $(LP_BUILD)/faults/$(LP_FAULT)
.PHONY: lp-fault-build
lp-fault-build:
	@case "$(LP_FAULT)" in power_*) test -x tests/cases/$(LP_FAULT).py ;; *) false ;; esac \
	  || { echo "FAIL LP_FAULT='$(LP_FAULT)' is not a power case of tests/cases"; exit 1; }
	@test -f $(LP_SRC)/design.json || { echo "FAIL $(LP_SRC) is not built"; exit 1; }
	rm -rf $(LP_FAULT_DIR)
	LP_RTL_DIR=$(LP_SRC)/rtl tests/cases/$(LP_FAULT).py $(LP_FAULT_DIR)
	cp $(LP_FAULT_DIR)/*.v $(LP_SRC)/rtl/

# RELEASE 1.4 COMPACT DERIVATIVE
# pna_compact: the function of release 1.3 laid out afresh on a die 15% smaller than release 1.0's, with the
# pins on the edges and in the order of the routed 1.0 database. Its sources are the power-recovered copy.
COMPACT := pna_compact
COMPACT_BUILD ?= build/$(COMPACT)
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) RTL_FILES="$(LP_RTL_FILES)" \
  SDC_DIR=constraints FLOW_SETTINGS=flow/settings_compact.tcl OUTLINE_DEF=$(LP_OUTLINE_DEF) FINAL_STAGE=routed_repair \
  FLOORPLAN_LIMITS=signoff/$(COMPACT).limits.toml SYNTH_OPTIONS="$(COMPACT_SYNTH_OPTIONS)"
COMPACT_TARGET ?= place
.PHONY: compact-flow
compact-flow: lp-source grade-outline
	$(COMPACT_MAKE) $(COMPACT_TARGET)

# Synthesis alone needs no outline, so CI runs it without the routed 1.0 database.
.PHONY: compact-synth
compact-synth: lp-source
	$(COMPACT_MAKE) synth

# AREA BREAKDOWN
# Standard-cell area by unit and kind, and core area by region, of a routed database.
.PHONY: area-breakdown
area-breakdown: $(BUILD)/final.def
	@mkdir -p $(BUILD)/reports
	scripts/area_breakdown --def $(BUILD)/final.def $(foreach lef,$(STD_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  --netlist $(BUILD)/final.v --floorplan $(BUILD)/reports/floorplan.txt --settings flow/settings.tcl \
	  $(if $(FLOW_SETTINGS),--settings $(FLOW_SETTINGS)) --tsv $(BUILD)/reports/area_breakdown.tsv \
	  > $(BUILD)/reports/area_breakdown.txt
	cat $(BUILD)/reports/area_breakdown.txt
	scripts/area_breakdown --def tests/cases/area_breakdown_missing_macro.def \
	  $(foreach lef,$(STD_LEF) $(MACRO_LEFS),--lef $(lef)) --netlist $(BUILD)/final.v \
	  --floorplan $(BUILD)/reports/floorplan.txt --settings flow/settings.tcl > /dev/null 2> $(BUILD)/reports/area_breakdown_bad.txt; \
	  test $$? -eq 1 && grep -Eq -f tests/cases/area_breakdown_missing_macro.expected $(BUILD)/reports/area_breakdown_bad.txt

# SIGN-OFF OF RELEASE 1.4
# The layout with the floorplan, scan and equivalence checks, to GDS and views, the project's own checks on
# its routed netlist, its own supply sources, then the sign-off command on its configuration. The reset runs
# from random starts are those of the power-recovered copy, which it shares.
COMPACT_SIGNOFF_OUT ?= build/signoff/$(COMPACT)
COMPACT_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
.PHONY: signoff-compact signoff-compact-checks signoff-compact-run
signoff-compact: signoff-compact-checks
	$(MAKE) --no-print-directory signoff-compact-run
signoff-compact-run:
	signoff run signoff/$(COMPACT).toml -j $(SIGNOFF_THREADS) --out $(COMPACT_SIGNOFF_OUT) $(COMPACT_SIGNOFF_ARGS)
signoff-compact-checks: lp-source grade-outline
	$(MAKE) --no-print-directory compact-flow \
	  COMPACT_TARGET="ci-flow gds views check-views clock-figures hold-report picture-route area-breakdown"
	$(MAKE) --no-print-directory sim-netlist SIM_NETLIST=$(COMPACT_BUILD)/final.v \
	  SIM_SCAN_CHAINS=$(COMPACT_BUILD)/reports/scan_chains.txt SIM_DIR=$(COMPACT_BUILD)/netlist_sim
	$(MAKE) --no-print-directory sim-reset-seeds $(LP_SIM) RTL_FILES="$(LP_RTL_FILES)" \
	  RESET_DIR=$(COMPACT_BUILD)/reset_runs RESET_RUNS="$(LP_RESET_RUNS)"
	scripts/check_sram_controls $(COMPACT_BUILD)/synth.v
	scripts/check_presetn_crossing $(COMPACT_BUILD)/synth.v
	scripts/check_held_access $(COMPACT_BUILD)/synth.v
	scripts/check_presetn_crossing $(COMPACT_BUILD)/final.v
	scripts/check_held_access $(COMPACT_BUILD)/final.v
	scripts/ir_sources --def $(COMPACT_BUILD)/final.def --pitch $(IR_STRAP_PITCH) --offset $(IR_STRAP_OFFSET) \
	  --output $(COMPACT_BUILD)/pna_power.toml
	diff -q $(COMPACT_BUILD)/pna_power.toml signoff/pna_compact_power.toml || \
	  { echo "signoff/pna_compact_power.toml is stale: copy $(COMPACT_BUILD)/pna_power.toml over it"; exit 1; }

# SCAN FLOPS OF A ROUTED NETLIST
# Every flop of the routed netlist must be on a chain traced through it, an unused spare, or named in
# SCAN_NON_SCAN_LIST (spare flops that an ECO takes as registers). The bad input is a spare flop that drives
# a gate without being listed, run with the same list, and it must fail with exactly the expected lines.
SCAN_NON_SCAN_LIST ?=
scan_flops_check = scripts/check_scan_flops $(1) $(BUILD)/reports/scan_chains.txt \
  $(if $(SCAN_NON_SCAN_LIST),--non-scan $(SCAN_NON_SCAN_LIST))

.PHONY: check-scan-flops
check-scan-flops: $(BUILD)/final.v $(BUILD)/reports/scan_chains.txt $(SCAN_NON_SCAN_LIST)
	@mkdir -p $(BUILD)/reports $(BUILD)/ci
	$(call scan_flops_check,$(BUILD)/final.v) > $(BUILD)/reports/check_scan_flops.txt \
	  || { grep -v '^PASS' $(BUILD)/reports/check_scan_flops.txt; exit 1; }
	tail -2 $(BUILD)/reports/check_scan_flops.txt
	tests/cases/scan_flop_unlisted.py $(BUILD)/final.v $(BUILD)/ci/scan_flop_unlisted.v
	@$(call scan_flops_check,$(BUILD)/ci/scan_flop_unlisted.v) > $(BUILD)/ci/check_scan_flops_bad.txt; \
	  status=$$?; grep '^FAIL' $(BUILD)/ci/check_scan_flops_bad.txt; \
	  if [ $$status -ne 1 ]; then echo "FAIL scan_flop_unlisted: the check ended with exit $$status, not 1"; exit 1; fi; \
	  while read -r expected; do \
	    grep -Eq "$$expected" $(BUILD)/ci/check_scan_flops_bad.txt \
	      || { echo "FAIL scan_flop_unlisted: no line matches '$$expected'"; exit 1; }; \
	  done < tests/cases/scan_flop_unlisted.expected; \
	  failed=$$(grep -c '^FAIL' $(BUILD)/ci/check_scan_flops_bad.txt); \
	  if [ $$failed -ne $$(wc -l < tests/cases/scan_flop_unlisted.expected) ]; then \
	    echo "FAIL scan_flop_unlisted: $$failed FAIL lines, not those of tests/cases/scan_flop_unlisted.expected alone"; exit 1; fi; \
	  echo "PASS scan_flop_unlisted: the scan flop check fails as expected"

# RELEASE 1.5 METAL-ONLY ECO
# pna_compact_eco1: the clock switch interrupt on the routed pna_compact database, built from its spare cells
# alone. The RTL and testbench changes are patches in eco/compact_eco1 on the copy that pna_compact is built
# from; the 1.4 sources and flow stay as they are.
COMPACT_ECO := pna_compact_eco1
COMPACT_ECO_BUILD ?= build/$(COMPACT_ECO)
COMPACT_ECO_SRC = $(COMPACT_ECO_BUILD)/src
COMPACT_ECO_PATCHES = $(LP_PATCHES) $(sort $(wildcard eco/compact_eco1/*.patch))
COMPACT_ECO_RTL_FILES = $(addprefix $(COMPACT_ECO_SRC)/rtl/,$(notdir $(RTL_FILES)))
COMPACT_ECO_SIM = BENCH_DESIGN=$(COMPACT_ECO_SRC)/design.json BENCH_RTL="$(COMPACT_ECO_RTL_FILES)" \
  TB_DIR=$(COMPACT_ECO_SRC)/tb

.PHONY: compact-eco-source compact-eco-sim-bench
compact-eco-source: $(COMPACT_ECO_SRC)/design.json
$(COMPACT_ECO_BUILD)/stamps/source: FORCE
	$(call stamp,$(COMPACT_ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst tb/cells/*.v model/*.py) design.json scripts/eco_copy)
$(COMPACT_ECO_SRC)/design.json: $(COMPACT_ECO_BUILD)/stamps/source
	scripts/eco_copy $(COMPACT_ECO_SRC) $(COMPACT_ECO_PATCHES)

compact-eco-sim-bench: compact-eco-source
	$(MAKE) --no-print-directory sim-bench $(COMPACT_ECO_SIM) SIM_DIR=$(COMPACT_ECO_BUILD)/bench_sim

# START OF THE ECO
# The routed pna_compact DEF as make rebuilds it must place every instance, fill included, as release 1.4 did.
COMPACT_ECO_DIGEST = eco/compact_eco1/placement.digest
.PHONY: compact-eco-start compact-eco-plan compact-eco-apply compact-eco
compact-eco-start: $(COMPACT_ECO_BUILD)/start.ok
$(COMPACT_ECO_BUILD)/stamps/start: FORCE
	$(call stamp,$(COMPACT_BUILD)/final.def $(COMPACT_ECO_DIGEST) scripts/placement_digest)
$(COMPACT_ECO_BUILD)/start.ok: $(COMPACT_ECO_BUILD)/stamps/start
	scripts/placement_digest $(COMPACT_BUILD)/final.def --expect $(COMPACT_ECO_DIGEST)
	@mkdir -p $(COMPACT_ECO_BUILD)/ci
	tests/cases/digest_cell_moved.py $(COMPACT_BUILD)/final.def $(COMPACT_ECO_BUILD)/ci/digest_cell_moved.def
	@scripts/placement_digest $(COMPACT_ECO_BUILD)/ci/digest_cell_moved.def --expect $(COMPACT_ECO_DIGEST) \
	  > $(COMPACT_ECO_BUILD)/ci/digest_cell_moved.txt; status=$$?; rm $(COMPACT_ECO_BUILD)/ci/digest_cell_moved.def; \
	  test $$status -eq 1 && grep -Eq -f tests/cases/digest_cell_moved.expected $(COMPACT_ECO_BUILD)/ci/digest_cell_moved.txt \
	  && echo "PASS digest_cell_moved: a moved cell stops the ECO" \
	  || { echo "FAIL digest_cell_moved: exit $$status"; cat $(COMPACT_ECO_BUILD)/ci/digest_cell_moved.txt; exit 1; }
	touch $@

# CONNECTION PLAN
# The change list mapped onto the spare groups nearest the APB registers, with every join and its load counts.
# The plan is committed; the ECO applies it and stops if a fresh derivation differs.
COMPACT_ECO_CHANGES = eco/compact_eco1/$(COMPACT_ECO).changes
COMPACT_ECO_PLAN = eco/compact_eco1/$(COMPACT_ECO).plan
compact-eco-plan: $(COMPACT_ECO_BUILD)/plan.ok
$(COMPACT_ECO_BUILD)/stamps/plan: $(COMPACT_ECO_BUILD)/start.ok FORCE
	$(call stamp,$(COMPACT_BUILD)/final.v $(COMPACT_BUILD)/final.def $(COMPACT_ECO_CHANGES) $(COMPACT_ECO_PLAN) scripts/spare_eco)
$(COMPACT_ECO_BUILD)/plan.ok: $(COMPACT_ECO_BUILD)/stamps/plan
	scripts/spare_eco --netlist $(COMPACT_BUILD)/final.v --def $(COMPACT_BUILD)/final.def \
	  $(foreach lib,$(STD_LIB_SLOW) $(MACRO_LIBS_SLOW),--liberty $(lib)) $(foreach lef,$(STD_LEF),--lef $(lef)) \
	  --changes $(COMPACT_ECO_CHANGES) \
	  --output $(COMPACT_ECO_BUILD)/$(COMPACT_ECO).plan
	diff -q $(COMPACT_ECO_BUILD)/$(COMPACT_ECO).plan $(COMPACT_ECO_PLAN) || \
	  { echo "the plan differs from $(COMPACT_ECO_PLAN): review $(COMPACT_ECO_BUILD)/$(COMPACT_ECO).plan and commit it"; exit 1; }
	touch $@

# SPARE CELLS CONNECTED AND ROUTED
compact-eco-apply: $(COMPACT_ECO_BUILD)/spare_eco.odb
$(COMPACT_ECO_BUILD)/stamps/spare_eco $(COMPACT_ECO_BUILD)/spare_eco.odb: FLOW_SETTINGS = flow/settings_compact.tcl
$(COMPACT_ECO_BUILD)/stamps/spare_eco: $(COMPACT_ECO_BUILD)/plan.ok FORCE
	$(call stamp,$(COMPACT_BUILD)/final.def $(COMPACT_ECO_PLAN) flow/spare_eco.tcl $(PNR_COMMON),GLOBAL_ROUTE DETAILED_ROUTE)
$(COMPACT_ECO_BUILD)/spare_eco.odb: $(COMPACT_ECO_BUILD)/stamps/spare_eco
	@mkdir -p $(COMPACT_ECO_BUILD)/logs $(COMPACT_ECO_BUILD)/reports
	ECO_START=$(COMPACT_BUILD)/final.odb ECO_PLAN=$(COMPACT_ECO_PLAN) BUILD_DIR=$(COMPACT_ECO_BUILD) \
	  $(PNR) -log $(COMPACT_ECO_BUILD)/logs/spare_eco.log flow/spare_eco.tcl > /dev/null
	cat $(COMPACT_ECO_BUILD)/reports/spare_eco.txt

# The ECO's database then passes through the final stages of pna_compact: extraction, timing, GDS and views.
COMPACT_ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_ECO_BUILD) RTL_FILES="$(COMPACT_ECO_RTL_FILES)" \
  SDC_DIR=constraints FLOW_SETTINGS=flow/settings_compact.tcl FINAL_STAGE=spare_eco
COMPACT_ECO_TARGET ?= gds views
compact-eco: compact-eco-source
	$(MAKE) --no-print-directory compact-flow COMPACT_TARGET=$(COMPACT_BUILD)/final.odb
	$(MAKE) --no-print-directory $(COMPACT_ECO_BUILD)/spare_eco.odb
	$(COMPACT_ECO_MAKE) $(COMPACT_ECO_TARGET)

# REFERENCE NETLIST
# The patched copy is synthesized once, with the settings of pna_compact, as the reference for equivalence.
COMPACT_ECO_SYNTH = $(COMPACT_ECO_BUILD)/synth
.PHONY: compact-eco-synth
compact-eco-synth: $(COMPACT_ECO_SYNTH)/synth.v
$(COMPACT_ECO_BUILD)/stamps/eco_synth: $(COMPACT_ECO_SRC)/design.json FORCE
	$(call stamp,$(COMPACT_ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl,,$(DONT_USE_SYNTH) $(COMPACT_SYNTH_OPTIONS))
$(COMPACT_ECO_SYNTH)/synth.v: $(COMPACT_ECO_BUILD)/stamps/eco_synth
	@mkdir -p $(COMPACT_ECO_SYNTH)/logs
	rm -rf $(COMPACT_ECO_SYNTH)/stages
	RTL_FILES="$(COMPACT_ECO_RTL_FILES)" SYNTH_OPTIONS="$(COMPACT_SYNTH_OPTIONS)" $(SYNTHESIZE) $(COMPACT_ECO_SYNTH) \
	  $(MISSION_SDC) > $(COMPACT_ECO_SYNTH)/logs/synth.log 2>&1 || { tail -20 $(COMPACT_ECO_SYNTH)/logs/synth.log; exit 1; }
	cat $(COMPACT_ECO_SYNTH)/synth_area.txt

# GATING FAULTS ON THE ECO'S COPY
# The four hazards of release 1.3 are written into the ECO's patched copy and run there, as for pna_compact.
COMPACT_ECO_LP_ARGS = LP_BUILD=$(COMPACT_ECO_BUILD)/lp LP_SRC=$(COMPACT_ECO_SRC) LP_LIMITS=signoff/$(COMPACT_ECO).limits.toml
.PHONY: compact-eco-fault-build compact-eco-gate-verilator compact-eco-front-unit
compact-eco-fault-build:
	$(MAKE) --no-print-directory lp-fault-build $(COMPACT_ECO_LP_ARGS) LP_FAULT=$(LP_FAULT)
compact-eco-gate-verilator:
	$(MAKE) --no-print-directory lp-gate-verilator $(COMPACT_ECO_LP_ARGS)
compact-eco-front-unit:
	$(MAKE) --no-print-directory lp-front-unit $(COMPACT_ECO_LP_ARGS)

# PICTURE OF RELEASE 1.5
# The east end with the seven spare groups that the plan uses: the used spare cells apart from the start cells,
# framed, and the wire segments of the nets that the ECO touched that the start DEF does not hold.
COMPACT_ECO_PICTURE_AREA ?= 1540 40 2043 580
.PHONY: picture-compact-eco
picture-compact-eco: $(COMPACT_ECO_BUILD)/eco.png
$(COMPACT_ECO_BUILD)/eco.png: $(COMPACT_ECO_BUILD)/final.def $(COMPACT_ECO_PLAN) scripts/picture_eco
	$(PYTHON_EXE) scripts/picture_eco --def $< $(foreach lef,$(STD_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  --area $(COMPACT_ECO_PICTURE_AREA) $(foreach cell,$(shell awk '$$1 == "cell" { print $$3 }' $(COMPACT_ECO_PLAN)),--new '$(cell)') \
	  --wires $(COMPACT_ECO_BUILD)/reports/spare_eco_nets.txt --start-def $(COMPACT_BUILD)/final.def \
	  --width $(PICTURE_WIDTH) --output $@

# MASK LAYERS OF RELEASE 1.5
# The layers on which the ECO's GDS differs from that of pna_compact, for the release notes (about 2.5 minutes).
.PHONY: compact-eco-layers
compact-eco-layers: $(COMPACT_ECO_BUILD)/reports/gds_layers.txt
$(COMPACT_ECO_BUILD)/reports/gds_layers.txt: $(COMPACT_BUILD)/final.gds $(COMPACT_ECO_BUILD)/final.gds scripts/gds_layers
	$(PYTHON_EXE) scripts/gds_layers $(COMPACT_BUILD)/final.gds $(COMPACT_ECO_BUILD)/final.gds --top $(TOP) > $@.new
	mv $@.new $@
	tail -1 $@

# SIGN-OFF OF RELEASE 1.5
# The ECO's layout to GDS and views, the project's own checks on its routed netlist, then the sign-off command.
# The chains are those of pna_compact, which the ECO leaves as they are; the three spare flops that it takes are
# listed as non-scan flops. The clock switch simulation counts one setting of IRQ_STATUS.switched per switch.
COMPACT_ECO_SIGNOFF_OUT ?= build/signoff/$(COMPACT_ECO)
COMPACT_ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
COMPACT_ECO_NON_SCAN = eco/compact_eco1/non_scan_flops.txt
.PHONY: signoff-compact-eco1 signoff-compact-eco1-checks signoff-compact-eco1-run compact-eco-neighbours
signoff-compact-eco1: signoff-compact-eco1-checks
	$(MAKE) --no-print-directory signoff-compact-eco1-run
signoff-compact-eco1-run:
	signoff run signoff/$(COMPACT_ECO).toml -j $(SIGNOFF_THREADS) --out $(COMPACT_ECO_SIGNOFF_OUT) $(COMPACT_ECO_SIGNOFF_ARGS)
compact-eco-neighbours: $(COMPACT_ECO_BUILD)/spare_eco.odb
	scripts/routed_neighbours --start $(COMPACT_BUILD)/final.def --eco $(COMPACT_ECO_BUILD)/spare_eco.def \
	  --touched $(COMPACT_ECO_BUILD)/reports/spare_eco_nets.txt | tee $(COMPACT_ECO_BUILD)/reports/routed_neighbours.txt
	tests/cases/neighbour_clock_moved.py $(COMPACT_BUILD)/final.def $(COMPACT_ECO_BUILD)/ci/neighbour_clock_moved.def
	@scripts/routed_neighbours --start $(COMPACT_BUILD)/final.def --eco $(COMPACT_ECO_BUILD)/ci/neighbour_clock_moved.def \
	  --touched $(COMPACT_ECO_BUILD)/reports/spare_eco_nets.txt > $(COMPACT_ECO_BUILD)/ci/neighbour_clock_moved.txt; \
	  status=$$?; rm $(COMPACT_ECO_BUILD)/ci/neighbour_clock_moved.def; \
	  test $$status -eq 1 && grep -Eq -f tests/cases/neighbour_clock_moved.expected $(COMPACT_ECO_BUILD)/ci/neighbour_clock_moved.txt \
	  && echo "PASS neighbour_clock_moved: a moved clock net fails" \
	  || { echo "FAIL neighbour_clock_moved: exit $$status"; cat $(COMPACT_ECO_BUILD)/ci/neighbour_clock_moved.txt; exit 1; }
signoff-compact-eco1-checks: lp-source grade-outline compact-eco-synth
	$(MAKE) --no-print-directory compact-eco COMPACT_ECO_TARGET="gds views check-views clock-figures hold-report picture-route"
	$(MAKE) --no-print-directory compact-eco-neighbours picture-compact-eco compact-eco-layers
	@mkdir -p $(COMPACT_ECO_BUILD)/reports
	cp $(COMPACT_BUILD)/reports/scan_chains.txt $(COMPACT_ECO_BUILD)/reports/scan_chains.txt
	$(MAKE) --no-print-directory check-scan-flops BUILD=$(COMPACT_ECO_BUILD) SCAN_NON_SCAN_LIST=$(COMPACT_ECO_NON_SCAN)
	$(MAKE) --no-print-directory sim-netlist sim-cases BUILD=$(COMPACT_ECO_BUILD) SIM_NETLIST=$(COMPACT_ECO_BUILD)/final.v \
	  SIM_SCAN_CHAINS=$(COMPACT_ECO_BUILD)/reports/scan_chains.txt SIM_DIR=$(COMPACT_ECO_BUILD)/netlist_sim \
	  SIM_SWITCH_ARGS=+switched_bit
	$(MAKE) --no-print-directory sim-reset-seeds $(COMPACT_ECO_SIM) RTL_FILES="$(COMPACT_ECO_RTL_FILES)" \
	  RESET_DIR=$(COMPACT_ECO_BUILD)/reset_runs RESET_RUNS="$(LP_RESET_RUNS)"
	scripts/check_sram_controls $(COMPACT_ECO_SYNTH)/synth.v
	scripts/check_presetn_crossing $(COMPACT_ECO_SYNTH)/synth.v
	scripts/check_held_access $(COMPACT_ECO_SYNTH)/synth.v
	scripts/check_presetn_crossing $(COMPACT_ECO_BUILD)/final.v
	scripts/check_held_access $(COMPACT_ECO_BUILD)/final.v
	scripts/ir_sources --def $(COMPACT_ECO_BUILD)/final.def --pitch $(IR_STRAP_PITCH) --offset $(IR_STRAP_OFFSET) \
	  --output $(COMPACT_ECO_BUILD)/pna_power.toml
	diff -q $(COMPACT_ECO_BUILD)/pna_power.toml signoff/pna_compact_power.toml || \
	  { echo "the ECO's supply sources differ from signoff/pna_compact_power.toml"; exit 1; }

include eco/compact_eco1/bench.mk

# RELEASE 1.6 SINGLE-PORT DERIVATIVE
# pna_sp: the function of release 1.5 on single-port accumulators and twiddle table, laid out afresh on a
# smaller die with the pins on the edges and in the order of the routed 1.0 database. The memory and
# testbench changes are patches in sp/ on the copy that pna_compact_eco1 is built from.
SP := pna_sp
SP_BUILD ?= build/$(SP)
SP_SRC = $(SP_BUILD)/src
SP_PATCHES = $(COMPACT_ECO_PATCHES) $(sort $(wildcard sp/*.patch))
SP_RTL_FILES = $(addprefix $(SP_SRC)/rtl/,$(filter-out pna_sram_1p_64x64.v,$(notdir $(RTL_FILES))))
SP_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SP_SIM = BENCH_DESIGN=$(SP_SRC)/design.json BENCH_RTL="$(SP_RTL_FILES)" TB_DIR=$(SP_SRC)/tb MACROS="$(SP_MACROS)"

.PHONY: sp-source sp-sim-bench sp-flow
sp-source: $(SP_SRC)/design.json
$(SP_BUILD)/stamps/source: FORCE
	$(call stamp,$(SP_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst tb/cells/*.v model/*.py) design.json scripts/eco_copy)
$(SP_SRC)/design.json: $(SP_BUILD)/stamps/source
	scripts/eco_copy $(SP_SRC) $(SP_PATCHES)

sp-sim-bench: sp-source
	$(MAKE) --no-print-directory sim-bench $(SP_SIM) SIM_DIR=$(SP_BUILD)/bench_sim

# The flow of release 1.4 with the derivative's own floorplan settings, in a build folder of its own.
SP_MAKE = $(MAKE) --no-print-directory BUILD=$(SP_BUILD) RTL_FILES="$(SP_RTL_FILES)" MACROS="$(SP_MACROS)" \
  FLOORPLAN_SCRIPT=flow/floorplan_sp.tcl VIEW_GDS_MASTER=RM_IHPSG13_1P_256x16_c2_bm_bist VIEW_GDS_CASE=gds_broken_1p_256x16 \
  SDC_DIR=constraints FLOW_SETTINGS=flow/settings_sp.tcl OUTLINE_DEF=$(LP_OUTLINE_DEF) FINAL_STAGE=routed_repair \
  FLOORPLAN_LIMITS=signoff/$(SP).limits.toml SYNTH_OPTIONS="$(COMPACT_SYNTH_OPTIONS)"
SP_TARGET ?= place
sp-flow: sp-source grade-outline
	$(SP_MAKE) $(SP_TARGET)

.PHONY: sp-synth
sp-synth: sp-source
	$(SP_MAKE) synth

# GATING FAULTS ON THE DERIVATIVE'S COPY
# The four hazards of release 1.3 are written into the derivative's patched copy and run there.
SP_LP_ARGS = LP_BUILD=$(SP_BUILD)/lp LP_SRC=$(SP_SRC) LP_RTL_FILES="$(SP_RTL_FILES)" MACROS="$(SP_MACROS)" \
  LP_LIMITS=signoff/$(SP).limits.toml
.PHONY: sp-fault-build sp-gate-verilator sp-front-unit
sp-fault-build:
	$(MAKE) --no-print-directory lp-fault-build $(SP_LP_ARGS) LP_FAULT=$(LP_FAULT)
sp-gate-verilator:
	$(MAKE) --no-print-directory lp-gate-verilator $(SP_LP_ARGS)
sp-front-unit:
	$(MAKE) --no-print-directory lp-front-unit $(SP_LP_ARGS)

# SIGN-OFF OF RELEASE 1.6
# The layout with the floorplan, scan and equivalence checks, to GDS and views, the project's own checks on
# its routed netlist with the new-bit count of the clock switch simulation, its own supply sources, then the
# sign-off command on its configuration.
SP_SIGNOFF_OUT ?= build/signoff/$(SP)
SP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
.PHONY: signoff-sp signoff-sp-checks signoff-sp-run
signoff-sp: signoff-sp-checks
	$(MAKE) --no-print-directory signoff-sp-run
signoff-sp-run:
	signoff run signoff/$(SP).toml -j $(SIGNOFF_THREADS) --out $(SP_SIGNOFF_OUT) $(SP_SIGNOFF_ARGS)
signoff-sp-checks: sp-source grade-outline
	$(MAKE) --no-print-directory sp-flow \
	  SP_TARGET="ci-flow gds views check-views clock-figures hold-report picture-route area-breakdown check-scan-flops"
	$(MAKE) --no-print-directory sim-netlist sim-cases BUILD=$(SP_BUILD) SIM_NETLIST=$(SP_BUILD)/final.v MACROS="$(SP_MACROS)" \
	  SIM_SCAN_CHAINS=$(SP_BUILD)/reports/scan_chains.txt SIM_DIR=$(SP_BUILD)/netlist_sim SIM_SWITCH_ARGS=+switched_bit
	$(MAKE) --no-print-directory sim-reset-seeds $(SP_SIM) RTL_FILES="$(SP_RTL_FILES)" \
	  RESET_DIR=$(SP_BUILD)/reset_runs RESET_RUNS="$(LP_RESET_RUNS)"
	$(MAKE) --no-print-directory sp-sim-multipliers-2 sp-sim-cycles sp-sim-cases
	scripts/check_sram_controls $(SP_BUILD)/synth.v
	scripts/check_presetn_crossing $(SP_BUILD)/synth.v
	scripts/check_held_access $(SP_BUILD)/synth.v
	scripts/check_presetn_crossing $(SP_BUILD)/final.v
	scripts/check_held_access $(SP_BUILD)/final.v
	scripts/ir_sources --def $(SP_BUILD)/final.def --pitch $(IR_STRAP_PITCH) --offset $(IR_STRAP_OFFSET) \
	  --output $(SP_BUILD)/pna_power.toml
	diff -q $(SP_BUILD)/pna_power.toml signoff/pna_sp_power.toml || \
	  { echo "signoff/pna_sp_power.toml is stale: copy $(SP_BUILD)/pna_power.toml over it"; exit 1; }

# TWO MULTIPLIERS
# The single port takes a read and a write per bin at m = 2 as well, with bins two cycles apart. The bench's
# description runs on a copy of the top with m = 2, where the accumulator assertion must stay quiet.
SP_M2_DIR = $(SP_BUILD)/multipliers_2
SP_M2_RUNS ?= single workload precision
.PHONY: sp-sim-multipliers-2
sp-sim-multipliers-2: sp-source
	@mkdir -p $(SP_M2_DIR)
	sed 's/^  parameter MULTIPLIERS = 1$$/  parameter MULTIPLIERS = 2/' $(SP_SRC)/rtl/pna.v > $(SP_M2_DIR)/pna.v
	@grep -qx '  parameter MULTIPLIERS = 2' $(SP_M2_DIR)/pna.v || { echo "FAIL no MULTIPLIERS = 1 in $(SP_SRC)/rtl/pna.v"; exit 1; }
	$(MAKE) --no-print-directory sim-bench $(SP_SIM) BENCH_RTL="$(SP_M2_DIR)/pna.v $(filter-out %/pna.v,$(SP_RTL_FILES))" \
	  BENCH_RUNS="$(SP_M2_RUNS)" SIM_DIR=$(SP_M2_DIR)
	@grep -qx 'FIGURE multipliers 2' $(SP_M2_DIR)/bench_workload.log || { echo "FAIL the workload did not run at m = 2"; exit 1; }
	@echo "PASS the description's runs $(SP_M2_RUNS) at m = 2"

include sp/bench.mk
