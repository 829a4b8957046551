# ==============================================================================
# netlist_sim.mk
# Scan shift and reset unknowns on the placed netlist
# ==============================================================================

.PHONY: scan_sim xprop_sim sim_cases

SIMCHK_DIR   := build/simchk
SIM_NETLIST  ?= $(PLACE_DIR)/htt_tunnel.v
SCAN_LIST    ?= $(PLACE_DIR)/scan_chains.txt
SIM_THREADS  ?= 4
SIM_MODELS   := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/verilog/$(sram).v)
SIM_CASES    := $(wildcard tests/cases/*.txt)

# ------------------------------------------------------------------------------
# Scan shift through all 16 chains, every macro deselected
# ------------------------------------------------------------------------------

scan_sim: $(SIM_NETLIST) $(SCAN_LIST)
	mkdir -p $(SIMCHK_DIR)
	printf '%s\n' $(SIM_MODELS) $(SIM_NETLIST) tests/scan_shift_tb.sv > $(SIMCHK_DIR)/scan_sim.f
	$(SIM_GATE_RUN) -f $(SIMCHK_DIR)/scan_sim.f --top scan_shift_tb +chains=$(SCAN_LIST) \
	    2>&1 | tee $(SIMCHK_DIR)/scan_sim.log
	grep -qx 'scan shift: 16 passed, 0 failed' $(SIMCHK_DIR)/scan_sim.log
	grep -qx 'macro deselect: 12 passed, 0 failed' $(SIMCHK_DIR)/scan_sim.log

# ------------------------------------------------------------------------------
# Control outputs after reset, idle inputs at 0 and at x
# ------------------------------------------------------------------------------

xprop_sim: $(SIM_NETLIST)
	mkdir -p $(SIMCHK_DIR)
	printf '%s\n' $(SIM_MODELS) $(SIM_NETLIST) tests/xprop_tb.sv > $(SIMCHK_DIR)/xprop_sim.f
	for idle in 0 x; do \
	    $(SIM_GATE_RUN) -f $(SIMCHK_DIR)/xprop_sim.f --top xprop_tb +idle_inputs=$$idle \
	        2>&1 | tee $(SIMCHK_DIR)/xprop_sim_$$idle.log; \
	    grep -qx 'xprop: 19 passed, 0 failed' $(SIMCHK_DIR)/xprop_sim_$$idle.log; \
	done

# ------------------------------------------------------------------------------
# Faulty netlist copies, each of which must fail as its case file expects
# ------------------------------------------------------------------------------

sim_cases: $(patsubst tests/cases/%.txt,$(SIMCHK_DIR)/cases/%.pass,$(SIM_CASES))

$(SIMCHK_DIR)/cases/scan_%.pass: tests/cases/scan_%.txt scripts/sim_case.tcl tests/scan_shift_tb.sv \
    $(SIM_NETLIST) $(SCAN_LIST) FORCE
	mkdir -p $(@D)
	rm -f $@
	$(TCLSH) scripts/sim_case.tcl edit $(SIM_NETLIST) $< $(@D)/scan_$*.v
	printf '%s\n' $(SIM_MODELS) $(@D)/scan_$*.v tests/scan_shift_tb.sv > $(@D)/scan_$*.f
	! $(SIM_GATE_RUN) -f $(@D)/scan_$*.f --top scan_shift_tb +chains=$(SCAN_LIST) > $(@D)/scan_$*.log 2>&1
	$(TCLSH) scripts/sim_case.tcl check $< $(@D)/scan_$*.log
	rm -f $(@D)/scan_$*.v
	touch $@

$(SIMCHK_DIR)/cases/xprop_%.pass: tests/cases/xprop_%.txt scripts/sim_case.tcl tests/xprop_tb.sv \
    $(SIM_NETLIST) FORCE
	mkdir -p $(@D)
	rm -f $@
	$(TCLSH) scripts/sim_case.tcl edit $(SIM_NETLIST) $< $(@D)/xprop_$*.v
	printf '%s\n' $(SIM_MODELS) $(@D)/xprop_$*.v tests/xprop_tb.sv > $(@D)/xprop_$*.f
	! $(SIM_GATE_RUN) -f $(@D)/xprop_$*.f --top xprop_tb > $(@D)/xprop_$*.log 2>&1
	$(TCLSH) scripts/sim_case.tcl check $< $(@D)/xprop_$*.log
	rm -f $(@D)/xprop_$*.v
	touch $@
