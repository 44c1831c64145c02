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

# The router takes OpenROAD's command line and Tcl, and every session
# reads the hooks that hold its own commands
LAYOUT_HOOKS   := tools/hooks
LAYOUT_TOOL    := laypnr
LAYOUT_COMMAND  = FLOW_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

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
