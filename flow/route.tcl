# =============================================================================
# route.tcl
# Repair, antennas, detailed routing and extraction of htt_tunnel
# =============================================================================

source flow/settings.tcl

read_corner_views

# A run that stopped can go on from the database saved before or after
# detailed routing (ROUTE_RESUME=detail or finish).
set resume [setting_from_env ROUTE_RESUME ""]
switch -- $resume {
    ""      { read_db $groute_dir/$design.odb }
    detail  { read_db $route_dir/$design.repaired.odb }
    finish  { read_db $route_dir/$design.routed.odb }
    default { error "ROUTE_RESUME must be empty, detail or finish, not $resume" }
}

set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set hold_cells [cell_list $kit(hold_cells)]
set_dont_use [concat [cell_list $kit(dont_use)] [cell_list $kit(clock_cells)] $hold_cells]
pad_npc_cells

file mkdir $route_dir
set block [ord::get_db_block]

# Options that only the team's router takes come from its hook in tools/
set hold_tool_options {}
set droute_tool_options {}
if {[file exists tools/route_options.tcl]} {
    source tools/route_options.tcl
}

# =============================================================================
# Procedures
# =============================================================================

set step_times {}
proc step_done {name started} {
    set minutes [expr {([clock seconds] - $started) / 60.0}]
    lappend ::step_times [list $name $minutes]
    puts [format "route step   %-30s %7.1f min" $name $minutes]
}

# The functional constraints hold the scan and test ports by case
# analysis, which leaves the nets behind them constant and unjudged, but
# both modes must meet the slew and load limits there. Limits are counted
# and repaired with these ports free.
proc limit_violations {} {
    unset_case_analysis [get_ports $::case_ports]
    set count [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    read_sdc $::func_sdc
    return $count
}

set timing_header [format "%-26s %8s %9s %8s %8s %6s %6s" \
                       "" "setup ss" "TNS ss" "hold ss" "hold ff" slew cap]
proc timing_row {label} {
    return [format "%-26s %8.3f %9.3f %8.3f %8.3f %6d %6d" $label \
                [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
                [worst_slack -min -scene slow] [worst_slack -min -scene fast] {*}[limit_violations]]
}

proc timing_met {setup_target} {
    return [expr {[worst_slack -max -scene slow] >= $setup_target && [worst_slack -min -scene slow] >= 0
                  && [worst_slack -min -scene fast] >= 0 && [limit_violations] eq {0 0}}]
}

# Total overflow from the global router's final congestion table
proc total_overflow {log} {
    set in_table 0
    foreach line [split $log \n] {
        if {[string match "*Final congestion report*" $line]} {
            set in_table 1
        } elseif {$in_table && [regexp {^\s*Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} \
                                    $line -> total]} {
            return $total
        }
    }
    error "global route: no final congestion table in the router's output"
}

# The scan enable tree, the scan port gates and the lockup outputs were
# kept from repair at placement, and the reset distribution from the clock
# tree on (flow/settings.tcl). Their long wires break the slew limit (up
# to 12 ns on scan_out, 5.8 ns in the enable tree), so the limits are
# repaired with them set free, and they are kept again before timing repair.
# The reset tree is traced again each time, so that buffers which the limit
# repair adds to it are kept too.
proc repair_kept {} {
    return [concat [get_cells -quiet {scan_enable_* scan_in_gate_* scan_out_gate_*}] \
                [get_nets -of_objects [get_ports scan_en]] [get_nets -quiet {scan_enable_* scan_lockup_*}] \
                [reset_tree]]
}

proc repair_limits {} {
    set kept [repair_kept]
    unset_dont_touch $kept
    unset_case_analysis [get_ports $::case_ports]
    repair_design -slew_margin $::route_slew_margin -cap_margin $::route_slew_margin
    read_sdc $::func_sdc
    set_dont_touch [repair_kept]
}

proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin {*}$::hold_tool_options
    set_dont_use $::hold_cells
}

# The router cures antennas up to the limit. A second repair keeps the
# margin on the routed wires too, and a route joins the new cells.
proc route_in_detail {} {
    set options [list -output_drc $::route_dir/drc.rpt -droute_end_iter $::droute_iterations \
                     -bottom_routing_layer $::kit(min_routing_layer) \
                     -top_routing_layer $::kit(max_routing_layer) -verbose 1 {*}$::droute_tool_options]
    detailed_route {*}$options

    # Antenna repair leaves nets under dont_touch alone, and the long wires
    # of the scan enable tree and the reset tree are among those that need
    # diodes.
    set kept [repair_kept]
    unset_dont_touch $kept
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    set_dont_touch [repair_kept]
    check_placement
    detailed_route {*}$options
}

proc extract_for_timing {} {
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file $::kit(rc_rules,$corner)
        write_spef $::route_dir/$::design.$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::route_dir/$::design.$corner.spef
    }
}

# =============================================================================
# Net names
# =============================================================================

# Timing reads the nodes of a net that is named like an instance as that
# instance's pins, so the net loses its parasitics.
set shared 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        puts "route names  net [$net getName] is named like an instance"
        incr shared
    }
}
if {$shared > 0} {
    error "$shared nets are named like instances"
}

# =============================================================================
# Repair on global routes
# =============================================================================

set repair_rows {}
if {$resume eq ""} {
    set started [clock seconds]
    estimate_parasitics -global_routing
    lappend repair_rows [timing_row "global route"]
    set cells_before [llength [$block getInsts]]

    # Port buffers. The scan ports are constant in the functional mode and
    # their gates are kept, which buffer_ports skips, so both are set free
    # while it runs.
    set scan_gates [get_cells -quiet {scan_in_gate_* scan_out_gate_*}]
    global_route -start_incremental -allow_congestion -critical_nets_percentage $groute_critical_nets
    unset_case_analysis [get_ports $case_ports]
    unset_dont_touch $scan_gates
    buffer_ports
    set_dont_touch $scan_gates
    read_sdc $func_sdc
    detailed_placement
    global_route -end_incremental -allow_congestion -critical_nets_percentage $groute_critical_nets

    for {set round 1} {$round <= $route_repair_rounds} {incr round} {
        global_route -start_incremental -allow_congestion -critical_nets_percentage $groute_critical_nets
        repair_limits
        repair_timing -setup -setup_margin $groute_setup_margin
        repair_hold $route_hold_margin
        detailed_placement
        global_route -end_incremental -allow_congestion -critical_nets_percentage $groute_critical_nets

        # The incremental update leaves several times the overflow of a
        # whole new route, so the die is routed again.
        tee -variable route_log [list global_route -allow_congestion -verbose \
                                     -critical_nets_percentage $groute_critical_nets \
                                     -congestion_report_file $route_dir/congestion.rpt]
        set overflow [total_overflow $route_log]

        set kept [repair_kept]
        unset_dont_touch $kept
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        set_dont_touch [repair_kept]
        global_connect
        estimate_parasitics -global_routing
        lappend repair_rows "[timing_row "round $round"] overflow $overflow"
        puts "route repair $timing_header"
        puts "route repair [lindex $repair_rows end]"
        if {[timing_met $groute_setup_margin]} {
            break
        }
    }
    set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
    check_placement
    step_done "repair and antennas" $started

    write_db $route_dir/$design.repaired.odb
}

# =============================================================================
# Detailed route
# =============================================================================

if {$resume ne "finish"} {
    set started [clock seconds]
    route_in_detail
    step_done "detailed route" $started

    write_db $route_dir/$design.routed.odb
}

# =============================================================================
# Repair on extracted parasitics
# =============================================================================

# Misses that show only on the extracted wires are mended in place, each
# round followed by a route of the changed nets. A router hook may give a
# repair of its own that takes back a round that ends worse.
set started [clock seconds]
set eco_rows {}
if {[llength [info procs repair_extracted]] > 0} {
    extract_for_timing
    lappend eco_rows [timing_row "extracted, before repair"]
    puts "route repair [lindex $eco_rows end]"
    if {![timing_met $route_setup_margin]} {
        unset_dont_use $hold_cells
        repair_extracted
        set_dont_use $hold_cells
        extract_for_timing
        lappend eco_rows [timing_row "extracted, after repair"]
        puts "route repair [lindex $eco_rows end]"
    }
} else {
    for {set round 1} {$round <= $route_repair_rounds} {incr round} {
        extract_for_timing
        lappend eco_rows [timing_row "extracted, round $round"]
        puts "route repair [lindex $eco_rows end]"
        if {[timing_met $route_setup_margin]} {
            break
        }
        global_route -start_incremental -allow_congestion -critical_nets_percentage $groute_critical_nets
        repair_limits
        if {[worst_slack -max -scene slow] < $route_setup_margin} {
            repair_timing -setup -setup_margin $route_setup_margin
        }
        repair_hold $extracted_hold_margin
        detailed_placement
        global_route -end_incremental -allow_congestion -critical_nets_percentage $groute_critical_nets
        route_in_detail
    }
}
step_done "repair after routing" $started

# =============================================================================
# Fill and checks
# =============================================================================

set started [clock seconds]
set antennas [check_antennas -report_file $route_dir/antenna.rpt]

filler_placement $filler_cells
global_connect
check_placement

# Every cell's supply pins must be on a net after the fill
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    error "$floating supply pins on no net after global_connect"
}

set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $antenna_diode} {
        incr diodes
    }
}

drt::check_drc -output_file $route_dir/drc_final.rpt
set violations 0
set channel [open $route_dir/drc_final.rpt]
foreach line [split [read $channel] \n] {
    if {[regexp -nocase {^\s*violation type} $line]} {
        incr violations
    }
}
close $channel
step_done "fill and checks" $started

write_db $route_dir/$design.odb
write_def $route_dir/$design.def
write_verilog -remove_cells [physical_only_masters] $route_dir/$design.v

# =============================================================================
# Timing on extracted parasitics
# =============================================================================

set started [clock seconds]
extract_for_timing
step_done "extraction" $started

source scripts/clock_report.tcl
clock_report $route_dir/clock_report.txt "after detailed route, extracted parasitics"

foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $route_dir/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $route_dir/hold_$scene.rpt
}
unset_case_analysis [get_ports $case_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $route_dir/electrical.rpt
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
read_sdc $func_sdc

# =============================================================================
# Summary
# =============================================================================

set summary [open $route_dir/summary.txt w]
puts $summary "Routing of $design, signals on $signal_layers, clocks on $clock_layers"
puts $summary ""
puts $summary "Repair, func mode, propagated clocks, ns; limits with the scan and test ports free"
puts $summary $timing_header
foreach row [concat $repair_rows $eco_rows] {
    puts $summary $row
}
if {[info exists cells_added]} {
    puts $summary [format "%-34s %10d" "cells added before routing" $cells_added]
}
puts $summary ""
puts $summary [format "%-34s %10d" "router violations at the end" $violations]
puts $summary [format "%-34s %10d" "antenna violations" $antennas]
puts $summary [format "%-34s %10d" "antenna diodes" $diodes]
puts $summary ""
puts $summary "Timing on extracted parasitics, func mode, propagated clocks, ns"
puts $summary [format "%-34s %10.3f" "setup WNS at ss" [expr {min(0.0, [worst_slack -max -scene slow])}]]
puts $summary [format "%-34s %10.3f" "setup TNS at ss" [total_negative_slack -max -scene slow]]
puts $summary [format "%-34s %10.3f" "setup WNS at ff" [expr {min(0.0, [worst_slack -max -scene fast])}]]
puts $summary [format "%-34s %10.3f" "setup TNS at ff" [total_negative_slack -max -scene fast]]
puts $summary [format "%-34s %10.3f" "setup worst slack at ss" [worst_slack -max -scene slow]]
puts $summary [format "%-34s %10.3f" "hold WNS at ss" [expr {min(0.0, [worst_slack -min -scene slow])}]]
puts $summary [format "%-34s %10.3f" "hold TNS at ss" [total_negative_slack -min -scene slow]]
puts $summary [format "%-34s %10.3f" "hold WNS at ff" [expr {min(0.0, [worst_slack -min -scene fast])}]]
puts $summary [format "%-34s %10.3f" "hold TNS at ff" [total_negative_slack -min -scene fast]]
puts $summary [format "%-34s %10.3f" "hold worst slack at ff" [worst_slack -min -scene fast]]
puts $summary [format "%-34s %10d" "slew violations" [lindex $limits 0]]
puts $summary [format "%-34s %10d" "capacitance violations" [lindex $limits 1]]
puts $summary ""
puts $summary "Step times, minutes"
foreach entry $step_times {
    puts $summary [format "%-34s %10.1f" {*}$entry]
}
close $summary
