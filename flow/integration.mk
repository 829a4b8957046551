# ==============================================================================
# integration.mk
# Figures for the chip's integration of htt_tunnel
# ==============================================================================

.PHONY: port_clock
.NOTPARALLEL: port_clock

OPENROAD ?= openroad

# ------------------------------------------------------------------------------
# Clock arrival at the port registers, one corner a session
# ------------------------------------------------------------------------------

# Reads the routed DEF and sign-off's parasitics as they stand, so it runs
# after a whole sign-off run and rebuilds nothing.
PORT_CLOCK_DIR      := build/port_clock
PORT_CLOCK_SPEF_DIR ?= build/signoff/htt_tunnel/parasitics
PORT_CLOCK_GROUPS   ?= a_rx_ a_tx_ b_rx_ b_tx_ br_in_ br_out_ apb_

$(PORT_CLOCK_DIR)/%.csv: FORCE
	@mkdir -p $(@D)
	rm -f $@
	CORNER=$* OUTPUT=$@ SPEF_DIR=$(PORT_CLOCK_SPEF_DIR) PORT_GROUPS="$(PORT_CLOCK_GROUPS)" \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/port_clock.tcl 2>&1 | tee $(@D)/$*.log

port_clock: $(foreach corner,$(CORNERS),$(PORT_CLOCK_DIR)/$(corner).csv)
