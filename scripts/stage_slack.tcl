# ==============================================================================
# stage_slack.tcl
# Setup slack of every endpoint at one stage
# ==============================================================================
#
# Usage: STAGE=place|cts|groute|route OUTPUT=FILE through the router, or
#        STAGE=signoff OUTPUT=FILE REFERENCE_SPEF=SPEF through the open tool,
#        from the project root

source flow/settings.tcl

set stage  [setting_from_env STAGE ""]
set output [setting_from_env OUTPUT ""]
if {$stage ni {place cts groute route signoff} || $output eq ""} {
    error "STAGE must be place, cts, groute, route or signoff, and OUTPUT a file"
}

# SPEF, with a check that its names matched. Drivers on no net (spare
# outputs of tie cells, antenna loads and SRAM data) count as unannotated,
# about 1% of the nets, while names that fail to match leave most of them.
proc read_parasitics {spef args} {
    if {![file exists $spef]} {
        error "no parasitics at $spef"
    }

    # Sign-off writes a flat layout's SPEF with the divider | where names hold
    # a slash, and the timer must then split names at it.
    set channel [open $spef]
    set header [read $channel 2000]
    close $channel
    if {[regexp -line {^\*DIVIDER\s+(\S)} $header -> divider] && $divider ne "/"} {
        sta::set_path_divider $divider
        read_spef {*}$args $spef
        sta::set_path_divider /
    } else {
        read_spef {*}$args $spef
    }
    with_output_to_variable annotation { report_parasitic_annotation }
    set nets [llength [[ord::get_db_block] getNets]]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || $unannotated > 0.05 * $nets} {
        error "$spef leaves drivers unannotated: [string trim $annotation]"
    }
    puts "stage slack  $spef: $unannotated drivers unannotated, $nets nets"
}

# ==============================================================================
# Design and parasitics, as each stage times itself
# ==============================================================================

# Placement times the slow corner alone, the later stages the slow and fast
# ones, and sign-off one corner in each session. The corners change the
# register that the port budgets count from, so each stage keeps its own.
if {$stage in {place signoff}} {
    read_views
    set scene_option {}
} else {
    read_corner_views
    set scene_option {-scenes slow}
}

switch -- $stage {
    place {
        read_db $place_dir/$design.odb
        read_sdc $func_sdc
        set_wire_values
        set_routing_layers -signal $signal_layers -clock $clock_layers
        expect_clock_tree
        estimate_parasitics -placement
        set parasitics "placement estimate, ideal clocks at the expected insertion"
    }
    cts {
        read_db $cts_dir/$design.odb
        set ::clock_tree_built 1
        read_sdc $func_sdc
        set_wire_values
        set_routing_layers -signal $signal_layers -clock $clock_layers
        estimate_parasitics -placement
        set parasitics "placement estimate, propagated clocks"
    }
    groute {
        read_db $groute_dir/$design.odb
        set ::clock_tree_built 1
        read_sdc $func_sdc
        set_wire_values
        set_routing_layers -signal $signal_layers -clock $clock_layers
        estimate_parasitics -global_routing
        set parasitics "global route estimate, propagated clocks"
    }
    route {
        read_db $route_dir/$design.odb
        set ::clock_tree_built 1
        foreach corner {slow fast} {
            read_parasitics $route_dir/$design.$corner.spef -corner $corner
        }
        read_sdc $func_sdc
        set parasitics "$route_dir/$design.slow.spef and .fast.spef, propagated clocks"
    }
    signoff {
        set spef [setting_from_env REFERENCE_SPEF ""]
        read_def $final_dir/$design.def
        set ::clock_tree_built 1
        read_parasitics $spef
        read_sdc $func_sdc
        set_propagated_clock [all_clocks]

        # Nets reduced while the SDC asked for clock arrivals keep no later
        # port load, so the SPEF is read again, as sign-off does.
        read_parasitics $spef
        set parasitics "$spef on $final_dir/$design.def, propagated clocks"
    }
}

# ==============================================================================
# Endpoints
# ==============================================================================

# The worst path to each endpoint in each path group, at the slow corner.
# Unconstrained endpoints are left out.
set report [list report_checks -path_delay max {*}$scene_option -group_path_count [sta::endpoint_count] \
                -endpoint_path_count 1 -format end -digits 4 -no_line_splits]
with_output_to_variable paths $report
set slacks [dict create]
foreach line [split $paths \n] {
    if {[regexp {^(\S+) \([^)]*\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
        }
    }
}

# Every endpoint with a finite slack must have been read from the report
set constrained 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
        incr constrained
    }
}
if {$constrained == 0 || [dict size $slacks] != $constrained} {
    error "[dict size $slacks] endpoints read from the timing report of $constrained constrained"
}

file mkdir [file dirname $output]
set channel [open $output.new w]
puts $channel "# $parasitics, slow corner, $func_sdc"
puts $channel "endpoint,slack"
dict for {endpoint slack} $slacks {
    puts $channel "$endpoint,$slack"
}
close $channel
file rename -force $output.new $output

set worst [tcl::mathfunc::min {*}[dict values $slacks]]
set negative [tcl::mathop::+ 0.0 {*}[lmap slack [dict values $slacks] {expr {min($slack, 0.0)}}]]
puts [format "stage slack  %-8s %6d endpoints, worst %.3f ns, TNS %.3f ns" \
          $stage [dict size $slacks] $worst $negative]
