# ==============================================================================
# equiv.mk
# Equivalence check of a netlist against the RTL
# ==============================================================================

.PHONY: equiv

EQUIV_DIR     := build/equiv
EQUIV_NETLIST ?= $(SYNTH_DIR)/htt_tunnel.v
EQUIV_CLAIM   ?= paired
EQUIV_PORTS   ?=
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 1800

# The reference is written from the list that synthesis read, and the
# synthesis stages guide the search for any netlist given.
equiv: $(SYNTH_DIR)/done $(EQUIV_NETLIST)
	mkdir -p $(EQUIV_DIR)
	SYNTH='$(SYNTH)' EQUIV_RUN='$(EQUIV_RUN)' $(TCLSH) tools/equiv.tcl $(SETUP_DIR)/kit.tcl \
	    $(SYNTH_DIR)/rtl.f $(SYNTH_DIR)/stages $(EQUIV_NETLIST) $(EQUIV_DIR) $(EQUIV_THREADS) \
	    $(EQUIV_CLAIM) $(EQUIV_BUDGET) $(EQUIV_PORTS) 2>&1 | tee $(EQUIV_DIR)/equiv.log
