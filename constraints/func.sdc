# ==============================================================================
# func.sdc
# Functional mode constraints for htt_tunnel
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 10.0 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]

set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -setup 0.75 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan flops take their functional data and clock gates follow their
# enables.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers drive every asynchronous reset.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Port budgets, ns outside the block
# ------------------------------------------------------------------------------

set link_budget    4.5
set bridge_budget  5.5
set apb_budget    10.0
set scan_budget   10.0

source [file join [file dirname [info script]] common.sdc]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# In functional mode clk and pclk are asynchronous. Every crossing lands in a
# synchronizer or the APB handshake, so it is bounded by one core period and
# has no hold check. In shift mode both clocks come from the tester in phase,
# so these exceptions stay out of it and the lockup latches get their hold
# check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# The same bound from pclk to clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# A synchronizer takes each value from clk to pclk, so no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# A synchronizer takes each value from pclk to clk, so no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
