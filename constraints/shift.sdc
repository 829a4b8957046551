# ==============================================================================
# shift.sdc
# Scan shift mode constraints for htt_tunnel
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 1.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# The reset synchronizers pass rst_n and presetn straight through, so the
# tester controls the resets.
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n released while the chains shift, because a reset
# would clear the flops that are shifting.
set_case_analysis 1 [get_ports rst_n]

# The tester holds presetn released for the same reason.
set_case_analysis 1 [get_ports presetn]

# ------------------------------------------------------------------------------
# Port budgets, ns outside the block
# ------------------------------------------------------------------------------

set link_budget   10.0
set bridge_budget 10.0
set apb_budget    10.0
set scan_budget   10.0

source [file join [file dirname [info script]] common.sdc]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# Both clocks come from the tester in phase, so the lockup latches between
# the domains are timed like any other shift path. Every scan flop takes its
# scan input in this mode, yet the kit's scan flop views check their
# functional data pins whatever the scan enable, so the functional crossings
# from pclk into clk flops would fail hold by the 3 to 4 ns by which the clk
# tree is longer. Those data pins capture nothing in shift.
set clk_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] \
                       -filter "direction == input && (lib_pin_name == D || lib_pin_name == DE)"]
set_false_path -hold -from [get_clocks pclk] -to $clk_data_pins
