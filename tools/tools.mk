# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl
# Options of the build. The levels up to release 1.3 take the defaults. The compact level of release 1.4
# searches longer and pays less area for the clock that the build misses by its own estimate, since the
# layout repairs the paths that stay long.
SYNTH_OPTIONS ?=
COMPACT_SYNTH_OPTIONS = -effort high -goal area

# PLACE AND ROUTE
PNR = laypnr -threads $(FLOW_THREADS) -no_splash -exit
pnr_stage = $(PNR) -log $(BUILD)/logs/$(1).log flow/$(1).tcl > /dev/null
# The router's own commands and options, as procedures that the stages call
export PNR_PROCS = tools/pnr.tcl

# EQUIVALENCE
# Only exit 0 is a proof. The budget bounds the wall time of the search.
EQUIVALENCE = tools/run_equivalence
EQUIVALENCE_JOB = tools/eqcheck.yaml
EQUIVALENCE_BUDGET_S ?= 3600
export EQUIVALENCE_BUDGET_S

# LOG CHECKS
# A constraint that names nothing is only a warning in the timer, so the logs are searched for it.
CONSTRAINT_LOG_CHECK = tools/check_constraint_log

# TIMER
# The project's own checks take the timer's command line from here.
TIMER = laypnr -threads $(FLOW_THREADS) -no_splash -exit

# COMMAND CHECK
# Every command and option of the layout scripts must be in OpenROAD's own help, or stand in the tool layer.
COMMAND_CHECK = tools/compare_commands --timer "openroad -no_splash -exit" --layer $(PNR_PROCS)
