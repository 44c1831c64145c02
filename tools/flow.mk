# ==============================================================
# flow.mk  Tool commands of the flow
# ==============================================================

THREADS ?= 4

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

SYNTH_TOOL    := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_COMMAND  = SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------

# The router takes OpenROAD's command line and Tcl
LAYOUT_TOOL    := laypnr
LAYOUT_COMMAND  = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)
LAYOUT_HOOKS   := tools/hooks
HANDOFF_TIMING_COMMAND = tools/handoff_timing.sh

# --------------------------------------------------------------
# Simulation
# --------------------------------------------------------------

SIMULATOR     := poppy
SIMULATE       = $(SIMULATOR) sim
FOUR_STATE_COMMAND = tools/four_state.sh
ACTIVITY_COMMAND   = tools/activity.sh

# --------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------

EQUIV_TOOL    := eqcheck
EQUIV_COMMAND  = EQUIV_THREADS=$(THREADS) tools/equiv.sh
