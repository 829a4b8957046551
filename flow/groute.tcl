# =============================================================================
# groute.tcl
# Global route, congestion and routed timing of htt_tunnel
# =============================================================================

source flow/settings.tcl

read_corner_views
read_db $cts_dir/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Global route
# =============================================================================

foreach {layer share} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Long nets keep to the upper layers from here on. The range is stored in
# the database, so the later stages and the layer RC fit's own global route
# keep it too.
if {$long_net_length > 0} {
    if {![file exists tools/net_layers.tcl]} {
        error "long nets on $long_net_layers need the router's hook tools/net_layers.tcl"
    }
    source tools/net_layers.tcl
    set long_nets [long_signal_nets $long_net_length]
    keep_nets_on_layers $long_nets $long_net_layers
    puts [format "long nets    %d signal nets over %.0f um kept to %s" \
              [llength $long_nets] $long_net_length $long_net_layers]
}

# The route is kept whatever its overflow, so that the congestion of this
# outline can be measured on the flow's own stages.
file mkdir $groute_dir
tee -variable route_log [list global_route -allow_congestion -verbose \
                             -critical_nets_percentage $groute_critical_nets \
                             -congestion_report_file $groute_dir/congestion.rpt \
                             -guide_file $groute_dir/$design.guide]

# Overflow by layer from the router's final congestion table
set overflow {}
set in_table 0
foreach line [split $route_log \n] {
    if {[string match "*Final congestion report*" $line]} {
        set in_table 1
        continue
    }
    if {$in_table && [regexp {^\s*(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} \
                          $line -> layer resource demand usage max_h max_v total]} {
        lappend overflow [list $layer $resource $demand $usage $max_h $max_v $total]
        if {$layer eq "Total"} {
            break
        }
    }
}
if {[llength $overflow] == 0 || [lindex $overflow end 0] ne "Total"} {
    error "global route: no final congestion table in the router's output"
}
regexp {Total wirelength:\s*([0-9.]+)} $route_log -> wire_length

# =============================================================================
# Timing on the global routes
# =============================================================================

estimate_parasitics -global_routing

source scripts/clock_report.tcl
clock_report $groute_dir/clock_report.txt "after global route, global route parasitics"

foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $groute_dir/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $groute_dir/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $groute_dir/electrical.rpt

# =============================================================================
# Summary
# =============================================================================

set summary [open $groute_dir/summary.txt w]
puts $summary "Global route of $design, signals on $signal_layers, clocks on $clock_layers"
puts $summary ""
puts $summary "Layer adjustments: [join [lmap {layer share} $groute_adjustments {concat $layer $share}] {, }]"
puts $summary "Critical nets: $groute_critical_nets%"
if {$long_net_length > 0} {
    puts $summary [format "Long nets: %d signal nets over %.0f um kept to %s" \
                       [llength $long_nets] $long_net_length $long_net_layers]
}
puts $summary ""
puts $summary [format "%-6s %10s %10s %8s %6s %6s %10s" \
                   layer resource demand usage "max H" "max V" overflow]
foreach row $overflow {
    lassign $row layer resource demand usage max_h max_v total
    puts $summary [format "%-6s %10d %10d %7.2f%% %6d %6d %10d" \
                       $layer $resource $demand $usage $max_h $max_v $total]
}
puts $summary ""
puts $summary [format "%-34s %10s um" "wire length" [expr {[info exists wire_length] ? $wire_length : "unknown"}]]
puts $summary ""
puts $summary "Timing with propagated clocks and global route parasitics, func mode"
puts $summary [format "%-34s %10.3f ns" "setup WNS at ss" [expr {min(0.0, [worst_slack -max -scene slow])}]]
puts $summary [format "%-34s %10.3f ns" "setup TNS at ss" [total_negative_slack -max -scene slow]]
puts $summary [format "%-34s %10.3f ns" "setup worst slack at ss" [worst_slack -max -scene slow]]
puts $summary [format "%-34s %10.3f ns" "setup worst slack at ff" [worst_slack -max -scene fast]]
puts $summary [format "%-34s %10.3f ns" "setup TNS at ff" [total_negative_slack -max -scene fast]]
puts $summary [format "%-34s %10.3f ns" "hold WNS at ss" [expr {min(0.0, [worst_slack -min -scene slow])}]]
puts $summary [format "%-34s %10.3f ns" "hold TNS at ss" [total_negative_slack -min -scene slow]]
puts $summary [format "%-34s %10.3f ns" "hold WNS at ff" [expr {min(0.0, [worst_slack -min -scene fast])}]]
puts $summary [format "%-34s %10.3f ns" "hold TNS at ff" [total_negative_slack -min -scene fast]]
close $summary

# =============================================================================
# Checkpoint
# =============================================================================

write_db $groute_dir/$design.odb
write_def $groute_dir/$design.def
