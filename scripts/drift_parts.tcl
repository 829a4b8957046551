# ==============================================================================
# drift_parts.tcl
# Setup slack of chosen endpoints, timed in steps
# ==============================================================================
#
# Usage: STEP=ideal|propagated|underated|spef DATABASE=ODB ENDPOINTS=FILE
#        OUTPUT=FILE [SPEF=FILE] through the router, from the project root.
# Steps: ideal clocks on placement estimates, propagated clocks on them, the
# same without clock derates, and propagated clocks on a SPEF. The placed
# and the final database at ideal clocks differ by the later repairs.

source flow/settings.tcl

set step     [setting_from_env STEP ""]
set database [setting_from_env DATABASE ""]
set output   [setting_from_env OUTPUT ""]
if {$step ni {ideal propagated underated spef} || $database eq "" || $output eq ""} {
    error "STEP must be ideal, propagated, underated or spef, with DATABASE and OUTPUT"
}

read_views
read_db $database
if {$step ne "ideal"} {
    set ::clock_tree_built 1
}
if {$step eq "spef"} {
    read_spef [setting_from_env SPEF ""]
}
read_sdc $func_sdc

if {$step eq "underated"} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind -clock
        set_timing_derate -late 1.0 $kind -clock
    }
}
if {$step ne "spef"} {
    set_wire_values
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
}

# ==============================================================================
# Endpoints
# ==============================================================================

set channel [open [setting_from_env ENDPOINTS ""]]
set endpoints [split [string trim [read $channel]] \n]
close $channel

set channel [open $output w]
puts $channel "endpoint,startpoint,slack"
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts $channel "$name,,"
        continue
    }
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
    set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
    puts $channel "$name,$start,[get_property $path slack]"
}
close $channel
