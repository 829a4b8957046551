# ==============================================================================
# tools.mk
# Tool command lines used by the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH         = gatesyn
SYNTH_VERSION = $(SYNTH) --version

# Arguments: KIT_TCL RTL_LIST SDC OUT_DIR THREADS
SYNTH_RUN     = $(SYNTH) tools/synth.tcl

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

PNR           = laypnr
PNR_VERSION   = $(PNR) --version

# Arguments: SCRIPT
PNR_RUN       = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM           = poppy
SIM_VERSION   = $(SIM) --version

# Arguments: -f FILE_LIST --top TOP --seed N
SIM_RUN       = $(SIM) sim

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV         = eqcheck
EQUIV_VERSION = $(EQUIV) --version

# Arguments: JOB_FILE
EQUIV_RUN     = $(EQUIV) --config
