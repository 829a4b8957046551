# =============================================================================
# eco.tcl
# Timing ECO on the routed htt_tunnel
# =============================================================================

source flow/settings.tcl

# =============================================================================
# ECO settings
# =============================================================================

# The targets default to the margins of the route stage's repair on
# extracted wires. ECO_SETUP_TARGET (at ss) and ECO_HOLD_TARGET (at ss and
# ff) set others, in ns.
set eco_dir           [setting_from_env ECO_DIR build/eco]
set eco_input         [setting_from_env ECO_INPUT $route_dir/$design.odb]
set eco_setup_target  [setting_from_env ECO_SETUP_TARGET $route_setup_margin]
set eco_hold_target   [setting_from_env ECO_HOLD_TARGET $extracted_hold_margin]
set eco_rounds        [setting_from_env ECO_ROUNDS 3]

# Cells put before a hold endpoint, by their delay at ff in front of a scan
# input (0.05, 0.06, 0.11, 0.15 and 0.35 ns)
set eco_hold_cells    {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__dlymetal6s2s_1
                       sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlymetal6s6s_1
                       sky130_fd_sc_hd__dlygate4sd3_1}

# Checks as name, scene, path delay and least slack
set checks [list \
    setup_ss  slow  max  $eco_setup_target \
    setup_ff  fast  max  0.0 \
    hold_ss   slow  min  $eco_hold_target \
    hold_ff   fast  min  $eco_hold_target]

# =============================================================================
# Design
# =============================================================================

read_corner_views
read_db $eco_input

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

file mkdir $eco_dir
set block [ord::get_db_block]
source scripts/clock_report.tcl

# Options that only the team's router takes come from its hook in tools/
set hold_tool_options {}
set droute_tool_options {}
if {[file exists tools/route_options.tcl]} {
    source tools/route_options.tcl
}

# =============================================================================
# Procedures
# =============================================================================

# Slew, load and fanout limits with the scan and test ports free, as the
# route stage counts them
proc limit_violations {} {
    unset_case_analysis [get_ports $::case_ports]
    set count [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                   [sta::max_fanout_violation_count]]
    read_sdc $::func_sdc
    return $count
}

# Worst slack, the sum of the shortfalls and the count of endpoints below
# each target, and the total negative slack
proc timing_figures {} {
    set figures [dict create]
    foreach {check scene path_delay target} $::checks {
        set ends [find_timing_paths -scenes $scene -path_delay $path_delay -slack_max $target \
                      -group_path_count 1000000 -endpoint_path_count 1]
        set short 0.0
        foreach end $ends {
            set short [expr {$short + min(0.0, [sta::time_sta_ui [$end slack]] - $target)}]
        }
        dict set figures $check [list [worst_slack -$path_delay -scene $scene] $short [llength $ends] \
                                     [total_negative_slack -$path_delay -scene $scene]]
    }
    dict set figures limits [limit_violations]
    return $figures
}

# Least margin over the targets, which orders the rounds
proc shortfall {figures} {
    set least 1e9
    foreach {check scene path_delay target} $::checks {
        set least [expr {min($least, [lindex [dict get $figures $check] 0] - $target)}]
    }
    return $least
}

proc limit_sum {figures} {
    return [tcl::mathop::+ {*}[dict get $figures limits]]
}

proc targets_met {round} {
    return [expr {[shortfall [dict get $round figures]] >= 0
                  && [limit_sum [dict get $round figures]] == 0
                  && [dict get $round drc] == 0 && [dict get $round antennas] == 0}]
}

set timing_header [format "%-8s %8s %8s %5s %8s %8s %5s %8s %8s %5s %5s %4s %6s %5s" \
                       round "setup ss" short ends "setup ff" "hold ss" ends "hold ff" short ends \
                       slew cap fanout drc]
proc timing_row {round} {
    set figures [dict get $round figures]
    lassign [dict get $figures setup_ss] setup_ss setup_short setup_ends
    lassign [dict get $figures setup_ff] setup_ff
    lassign [dict get $figures hold_ss] hold_ss hold_ss_short hold_ss_ends
    lassign [dict get $figures hold_ff] hold_ff hold_short hold_ends
    return [format "%-8s %8.3f %8.3f %5d %8.3f %8.3f %5d %8.3f %8.3f %5d %5d %4d %6d %5d" \
                [dict get $round name] $setup_ss $setup_short $setup_ends $setup_ff \
                $hold_ss $hold_ss_ends $hold_ff $hold_short $hold_ends \
                {*}[dict get $figures limits] [dict get $round drc]]
}

# Master, origin and orientation of every cell
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Pins of every signal net
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Checksum of every signal wire's encoding, which holds its points, layers
# and vias
proc wire_checksums {} {
    set shapes [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        set codes {}
        if {$wire ne "NULL"} {
            for {set index 0} {$index < [$wire count]} {incr index} {
                lappend codes [$wire getOpcode $index] [$wire getData $index]
            }
        }
        dict set shapes [$net getName] [zlib crc32 [join $codes]]
    }
    return $shapes
}

# Names whose entry differs between two snapshots or is new in the second
proc changed_names {before after} {
    set names {}
    dict for {name value} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $value} {
            lappend names $name
        }
    }
    return $names
}

proc removed_names {before after} {
    set names {}
    foreach name [dict keys $before] {
        if {![dict exists $after $name]} {
            lappend names $name
        }
    }
    return $names
}

# Timing reads the nodes of a net that is named like an instance as that
# instance's pins, so the net loses its parasitics.
proc check_net_names {} {
    set shared 0
    foreach net [$::block getNets] {
        if {[$::block findInst [$net getName]] ne "NULL"} {
            puts "eco names    net [$net getName] is named like an instance"
            incr shared
        }
    }
    if {$shared > 0} {
        error "$shared nets are named like instances"
    }
}

# The scan enable tree, the scan port gates, the lockup outputs and the
# reset distribution are kept from repair, but their long wires need the
# slew limit repaired, so they are set free for that repair alone. The
# reset tree is traced again afterwards, so that new buffers in it are kept.
proc repair_limits {} {
    set cells [get_cells -quiet {scan_enable_* scan_in_gate_* scan_out_gate_*}]
    set nets [concat [get_nets -of_objects [get_ports scan_en]] \
                  [get_nets -quiet {scan_enable_* scan_lockup_*}]]
    unset_dont_touch $cells
    unset_dont_touch $nets
    unset_dont_touch [reset_tree]
    unset_case_analysis [get_ports $::case_ports]
    repair_design -slew_margin $::route_slew_margin -cap_margin $::route_slew_margin
    read_sdc $::func_sdc
    set_dont_touch $cells
    set_dont_touch $nets
    set_dont_touch [reset_tree]
}

# Hold repair pads thousands of endpoints that meet the margin narrowly, and
# the router then moves the wires around every new cell. Each endpoint that
# misses gets one cell of its own instead, the least of the list that
# reaches the hold target and keeps the setup target. The repair takes what
# is left, such as ports.
proc repair_hold {} {
    set names {}
    foreach scene {slow fast} {
        foreach end [find_timing_paths -scenes $scene -path_delay min -slack_max $::eco_hold_target \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            lappend names [get_full_name [[$end path] pin]]
        }
    }
    unset_dont_use $::hold_cells
    set added 0
    foreach name [lsort -unique $names] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set cell {}
        set previous {}
        foreach master $::eco_hold_cells {
            if {$cell eq ""} {
                set cell [insert_buffer -buffer_cell $master -load_pins $pin \
                              -buffer_name eco_hold -net_name eco_hold_net]
            } else {
                replace_cell $cell $master
            }
            if {[get_property $pin slack_max] < $::eco_setup_target} {
                if {$previous eq ""} {
                    remove_buffers [list [get_full_name $cell]]
                    set cell {}
                } else {
                    replace_cell $cell $previous
                }
                break
            }
            if {[get_property $pin slack_min] >= $::eco_hold_target} {
                break
            }
            set previous $master
        }
        if {$cell ne ""} {
            incr added
        }
    }
    puts "eco hold     $added cells before [llength [lsort -unique $names]] endpoints"

    if {[worst_slack -min -scene slow] < $::eco_hold_target
        || [worst_slack -min -scene fast] < $::eco_hold_target} {
        repair_timing -hold -hold_margin $::eco_hold_target {*}$::hold_tool_options
    }
    set_dont_use $::hold_cells
}

# The router cures antennas up to the limit. A second repair keeps the
# margin on the routed wires too, and a route joins the new cells.
proc route_in_detail {folder} {
    set options [list -output_drc $folder/drc.rpt -droute_end_iter $::droute_iterations \
                     -bottom_routing_layer $::kit(min_routing_layer) \
                     -top_routing_layer $::kit(max_routing_layer) -verbose 1 {*}$::droute_tool_options]
    detailed_route {*}$options
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    check_placement
    detailed_route {*}$options
}

proc fill_rows {} {
    filler_placement $::filler_cells
    global_connect
    check_placement

    set floating 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr floating
            }
        }
    }
    if {$floating > 0} {
        error "$floating supply pins on no net after global_connect"
    }
}

proc router_violations {report} {
    drt::check_drc -output_file $report
    set violations 0
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp -nocase {^\s*violation type} $line]} {
            incr violations
        }
    }
    close $channel
    return $violations
}

proc extract_for_timing {folder} {
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file $::kit(rc_rules,$corner)
        write_spef $folder/$::design.$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $folder/$::design.$corner.spef
    }
}

# Layout, netlist and reports of a round, with its extraction already there
set output_files {}
foreach corner {slow fast} {
    lappend output_files $design.$corner.spef setup_$corner.rpt hold_$corner.rpt
}
lappend output_files $design.odb $design.def $design.v electrical.rpt clock_report.txt \
    antenna.rpt drc_final.rpt
proc write_round {folder} {
    write_db $folder/$::design.odb
    write_def $folder/$::design.def
    write_verilog -remove_cells [physical_only_masters] $folder/$::design.v
    foreach scene {slow fast} {
        report_checks -scenes $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 3 > $folder/setup_$scene.rpt
        report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 3 > $folder/hold_$scene.rpt
    }
    unset_case_analysis [get_ports $::case_ports]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
    read_sdc $::func_sdc
    clock_report $folder/clock_report.txt "after the ECO round, extracted parasitics"
}

proc count_master {name} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            incr count
        }
    }
    return $count
}

# =============================================================================
# Routed design as read
# =============================================================================

set eco_started [clock seconds]
check_net_names
set input_wires [wire_checksums]
set touched_nets [dict create]

set folder $eco_dir/round_0
file mkdir $folder
extract_for_timing $folder
set current [dict create name input folder $folder figures [timing_figures] \
                 antennas [check_antennas -report_file $folder/antenna.rpt] \
                 drc [router_violations $folder/drc_final.rpt] diodes [count_master $antenna_diode] \
                 added 0 removed 0 resized 0 moved 0 touched 0 rerouted 0 changed 0 untouched 0]
write_round $folder
dict set current minutes [expr {([clock seconds] - $eco_started) / 60.0}]
set rounds [list $current]
puts "eco          $timing_header"
puts "eco          [timing_row $current]"

# =============================================================================
# Rounds
# =============================================================================

# Each round edits, routes, fills and extracts the design. The round is kept
# if its counts of limit, router and antenna violations are each no worse
# than the last kept round's, and its timing no further below the targets.
# Otherwise its database is set aside and the last kept one is written.
# Timing above every target counts as met, because a round that cleared 26
# slew misses was once set aside for 6 ps less setup at +1.3 ns.
set kept $current
set outcome "no violation at the start, so the routed design is written unchanged"
if {![targets_met $current]} {
    set outcome "round limit reached"
}
for {set number 1} {$number <= $eco_rounds && ![targets_met $kept]} {incr number} {
    set started [clock seconds]
    set figures [dict get $kept figures]
    set folder $eco_dir/round_$number
    file mkdir $folder

    remove_fillers
    set cells_before [cell_states]
    set pins_before [net_pins]
    set wires_before [wire_checksums]

    # Sizing and buffering
    global_route -start_incremental -allow_congestion -critical_nets_percentage $groute_critical_nets
    if {[limit_sum $figures] > 0} {
        repair_limits
    }
    if {[lindex [dict get $figures setup_ss] 0] < $eco_setup_target
        || [lindex [dict get $figures setup_ff] 0] < 0} {
        repair_timing -setup -setup_margin $eco_setup_target
    }
    if {[lindex [dict get $figures hold_ss] 0] < $eco_hold_target
        || [lindex [dict get $figures hold_ff] 0] < $eco_hold_target} {
        repair_hold
    }

    # Legalization of new and changed cells alone
    set cells_edited [cell_states]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [dict get $cells_edited $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set cells_after [cell_states]
    set changed_cells [changed_names $cells_before $cells_after]
    set removed_cells [removed_names $cells_before $cells_after]
    set shifted 0
    foreach inst $locked {
        if {[dict get $cells_after [$inst getName]] ne [dict get $cells_before [$inst getName]]} {
            incr shifted
        }
    }
    if {$shifted > 0} {
        error "$shifted locked cells moved in legalization"
    }
    set added 0
    set resized 0
    set moved 0
    foreach name $changed_cells {
        if {![dict exists $cells_before $name]} {
            incr added
        } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex [dict get $cells_after $name] 0]} {
            incr resized
        } else {
            incr moved
        }
    }

    # Wires of every net whose pins changed or moved
    set pins_after [net_pins]
    set round_nets [dict create]
    foreach name [changed_names $pins_before $pins_after] {
        dict set round_nets $name 1
    }
    foreach name $changed_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set round_nets [$net getName] 1
            }
        }
    }
    set destroyed 0
    foreach name [dict keys $round_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco edits    $added cells added, [llength $removed_cells] removed, $resized resized,\
          $moved moved; wires of $destroyed nets removed"
    global_route -end_incremental -allow_congestion -critical_nets_percentage $groute_critical_nets
    check_net_names

    # Routing, antennas, fill and checks
    route_in_detail $folder
    set antennas [check_antennas -report_file $folder/antenna.rpt]
    fill_rows
    set drc [router_violations $folder/drc_final.rpt]

    # Nets that the round touched, antenna cells included, and wires that
    # changed against the round's start and the routed input
    foreach name [changed_names $pins_before [net_pins]] {
        dict set round_nets $name 1
    }
    dict for {name flag} $round_nets {
        dict set touched_nets $name 1
    }
    set wires_after [wire_checksums]
    set rerouted [llength [changed_names $wires_before $wires_after]]
    set changed 0
    set untouched 0
    dict for {name checksum} $input_wires {
        if {[dict exists $wires_after $name] && [dict get $wires_after $name] ne $checksum} {
            incr changed
            if {![dict exists $touched_nets $name]} {
                incr untouched
            }
        }
    }

    extract_for_timing $folder
    set current [dict create name "round $number" folder $folder figures [timing_figures] \
                     antennas $antennas drc $drc diodes [count_master $antenna_diode] \
                     added $added removed [llength $removed_cells] resized $resized moved $moved \
                     touched [dict size $round_nets] rerouted $rerouted changed $changed untouched $untouched]
    write_round $folder
    dict set current minutes [expr {([clock seconds] - $started) / 60.0}]
    lappend rounds $current
    puts "eco          $timing_header"
    puts "eco          [timing_row $current]"

    set new_figures [dict get $current figures]
    if {min([shortfall $new_figures], 0.0) < min([shortfall $figures], 0.0)
        || [limit_sum $new_figures] > [limit_sum $figures]
        || $drc > [dict get $kept drc] || $antennas > [dict get $kept antennas]} {
        set outcome "round $number was worse than [dict get $kept name] and is set aside"
        break
    }
    set kept $current
    if {[targets_met $kept]} {
        set outcome "targets met in round $number"
    }
}

# =============================================================================
# Outputs
# =============================================================================

foreach file $output_files {
    file rename -force [dict get $kept folder]/$file $eco_dir/$file
}
foreach round $rounds {
    if {$round ne $kept} {
        foreach file {odb def v slow.spef fast.spef} {
            file delete [dict get $round folder]/$design.$file
        }
    }
}

# =============================================================================
# Summary
# =============================================================================

set figures [dict get $kept figures]
set met [targets_met $kept]

set summary [open $eco_dir/summary.txt w]
puts $summary "ECO of $design on the routed design, signals on $signal_layers, clocks on $clock_layers"
puts $summary ""
puts $summary [format "%-34s %10.3f" "setup target at ss" $eco_setup_target]
puts $summary [format "%-34s %10.3f" "hold target at ss and ff" $eco_hold_target]
puts $summary ""
puts $summary "Rounds, func mode, propagated clocks, extracted parasitics, ns. Short is the"
puts $summary "sum of the shortfalls below the target and ends their count; limits with the"
puts $summary "scan and test ports free."
puts $summary $timing_header
foreach round $rounds {
    puts $summary [timing_row $round]
}
puts $summary ""
puts $summary "Edits by round. Touched nets have pins that changed or moved; rerouted nets"
puts $summary "have wires that changed in the round; changed and untouched count wires that"
puts $summary "differ from the routed input."
puts $summary [format "%-8s %6s %7s %7s %5s %7s %8s %7s %9s %7s" \
                   round added removed resized moved touched rerouted changed untouched minutes]
foreach round $rounds {
    puts $summary [format "%-8s %6d %7d %7d %5d %7d %8d %7d %9d %7.1f" [dict get $round name] \
                       {*}[lmap key {added removed resized moved touched rerouted changed untouched minutes} \
                               {dict get $round $key}]]
}
puts $summary ""
puts $summary "Outcome: $outcome."
puts $summary [format "%-34s %10s" "round written" [dict get $kept name]]
puts $summary [format "%-34s %10s" "targets met" [expr {$met ? "yes" : "no"}]]
puts $summary ""
puts $summary [format "%-34s %10d" "router violations at the end" [dict get $kept drc]]
puts $summary [format "%-34s %10d" "antenna violations" [dict get $kept antennas]]
puts $summary [format "%-34s %10d" "antenna diodes" [dict get $kept diodes]]
puts $summary ""
puts $summary "Timing on extracted parasitics, func mode, propagated clocks, ns"
foreach {name check} {setup setup_ss setup setup_ff hold hold_ss hold hold_ff} {
    lassign [dict get $figures $check] worst short ends total
    set corner [string range $check end-1 end]
    puts $summary [format "%-34s %10.3f" "$name WNS at $corner" [expr {min(0.0, $worst)}]]
    puts $summary [format "%-34s %10.3f" "$name TNS at $corner" $total]
}
puts $summary [format "%-34s %10.3f" "setup worst slack at ss" [lindex [dict get $figures setup_ss] 0]]
puts $summary [format "%-34s %10.3f" "hold worst slack at ss" [lindex [dict get $figures hold_ss] 0]]
puts $summary [format "%-34s %10.3f" "hold worst slack at ff" [lindex [dict get $figures hold_ff] 0]]
lassign [dict get $figures limits] slew cap fanout
puts $summary [format "%-34s %10d" "slew violations" $slew]
puts $summary [format "%-34s %10d" "capacitance violations" $cap]
puts $summary [format "%-34s %10d" "fanout violations" $fanout]
puts $summary ""
puts $summary [format "%-34s %10.1f" "run time, minutes" [expr {([clock seconds] - $eco_started) / 60.0}]]
close $summary

puts "eco          $outcome"
if {!$met} {
    error "eco: targets missed, see $eco_dir/summary.txt"
}
