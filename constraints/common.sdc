# ==============================================================================
# common.sdc
# Constraints shared by every mode of htt_tunnel
# ==============================================================================
#
# Sourced by each mode file after its clocks, case analysis and budgets.

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% at every corner.
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
foreach master $sram_masters {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$master]
}

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.025 [get_ports -filter "direction == output" {br_in_* br_out_*}]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers, so they follow
# the clock tree once it is built.
source /opt/signoff/sdc.tcl

proc port_budget {clock budget patterns} {
    set outside [at_mean_arrival $clock]
    set inputs  [get_ports -filter "direction == input"  $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    set_input_delay  {*}$outside -max $budget $inputs
    set_input_delay  {*}$outside -min 0.0     $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0     $outputs
}

#           clock  budget          ports
port_budget clk    $link_budget    {a_rx_* a_tx_* b_tx_* b_rx_*}
port_budget clk    $bridge_budget  {br_in_* br_out_*}
port_budget pclk   $apb_budget     {apb_*}
port_budget clk    $scan_budget    {scan_in* scan_out*}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

set crossing_bound 10.0

# The resets carry no outside delay, so the bound below covers the whole path
# from the pin.
set_input_delay {*}[at_mean_arrival clk]  0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] 0.0 [get_ports presetn]

# rst_n is asserted at any time and released through its synchronizer, so
# its paths are bounded by one core period and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]

# No hold check on rst_n, for the reason above.
set_false_path -hold -from [get_ports rst_n]

# presetn is asserted at any time and released through its synchronizer, so
# its paths are bounded by one core period and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports presetn]

# No hold check on presetn, for the reason above.
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# Transition limit
# ------------------------------------------------------------------------------

# The timer takes no transition limit on a single pin, so the SRAM address and
# mask pins are held to this design limit, which is the kit cells' own. Their
# Liberty limit of 0.04 ns is beyond any cell at ss. The flow's run-time view
# gives them the macro's default of 0.5 ns instead.
set_max_transition 1.5 [current_design]
