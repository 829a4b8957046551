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

# Netlists: the kit's functional cell models without timing, and one unit of
# delay from clock to output on every flop, so that data never overtakes a
# clock through its buffers and gates in zero time.
# Arguments: -f FILE_LIST --top TOP
SIM_GATE_RUN  = $(SIM) sim -nospecify -DFUNCTIONAL -DUNIT_DELAY=\#1 --timescale 1ns/1ps --threads $(SIM_THREADS)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV         = eqcheck
EQUIV_VERSION = $(EQUIV) --version

# Arguments: JOB_FILE
EQUIV_RUN     = $(EQUIV) --config
