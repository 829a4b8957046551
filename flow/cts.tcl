# =============================================================================
# cts.tcl
# Clock trees, timing repair and legalization of htt_tunnel
# =============================================================================

source flow/settings.tcl

read_corner_views
read_db $place_dir/$design.odb
pad_npc_cells
read_sdc $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# =============================================================================
# Clock trees
# =============================================================================

# Clock cells are free for the tree alone, and delay cells wait for hold
# repair.
set clock_cells [cell_list $kit(clock_cells)]
set hold_cells  [cell_list $kit(hold_cells)]
set_dont_use [concat [cell_list $kit(dont_use)] $hold_cells]

# A tree builder may balance the SRAM clock pins on a branch of their own,
# apart from the registers beside them. The pins leave the clock net while
# the trees are built and join the register tree afterwards.
set macro_clock_pins {}
foreach macro [$block getInsts] {
    set master [$macro getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach lib_pin [get_lib_pins [$master getName]/*] {
        if {![get_property $lib_pin is_clock]} {
            continue
        }
        set iterm [$macro findITerm [get_name $lib_pin]]
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
            lappend macro_clock_pins $iterm [[lindex [$net getBTerms] 0] getName]
            $iterm disconnect
        }
    }
}

# Options that only the team's router takes come from its hook in tools/
set cts_tool_options {}
if {[file exists tools/cts_options.tcl]} {
    source tools/cts_options.tcl
}
set_max_transition -clock_path $cts_max_slew [all_clocks]
clock_tree_synthesis -buf_list $clock_cells -root_buf $cts_root_cell \
    -sink_clustering_size $cts_cluster_size {*}$cts_tool_options

# Sense of a clock cell: 1 for a buffer, -1 for an inverter, 0 for a gate
set senses [dict create]
proc sense {master} {
    if {![dict exists $::senses $master]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set value 0
        if {$cell ne "" && [get_property $cell is_buffer]} {
            set value 1
        } elseif {$cell ne "" && [get_property $cell is_inverter]} {
            set value -1
        }
        dict set ::senses $master $value
    }
    return [dict get $::senses $master]
}

# Port and inversions behind a clock net, through buffers and inverters
# alone; empty behind a clock gate
proc clock_source {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            break
        }
        switch -- [sense [[[$driver getInst] getMaster] getName]] {
            1  {}
            -1 {incr inversions}
            default {
                break
            }
        }
        set net [[[$driver getInst] getFirstInput] getNet]
    }
    return {}
}

# Leaf buffers of registers that each clock reaches ungated and upright, by
# their place
set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [sense [[[$driver getInst] getMaster] getName]] != 1} {
        continue
    }
    lassign [clock_source $net] source inversions
    if {$source ne "" && $inversions % 2 == 0} {
        lappend leaves [list [$driver getInst] $source {*}[centre [[$driver getInst] getBBox]]]
    }
}

# Each macro clock pin gets a leaf buffer of its own beside the nearest
# register leaf buffer and on the same parent net, so that it is clocked
# with those registers. Hung on the register leaf itself, the wire to the
# macro would take that leaf past the slew limit.
set dbu [$block getDefUnits]
foreach {iterm port} $macro_clock_pins {
    lassign [centre [$iterm getBBox]] x y
    set nearest {}
    foreach leaf $leaves {
        lassign $leaf buffer source leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$source eq $port && ($nearest eq "" || $distance < [lindex $nearest 1])} {
            set nearest [list $buffer $distance $leaf_x $leaf_y]
        }
    }
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$nearest eq ""} {
        error "no register leaf of $port for $pin_name"
    }
    lassign $nearest buffer distance leaf_x leaf_y
    set parent [[$buffer getFirstInput] getNet]
    $iterm connect $parent
    insert_buffer -buffer_cell $cts_macro_cell -load_pins [get_pins $pin_name] \
        -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
        -buffer_name macro_clock -net_name macro_clock_net
    puts [format "macro clock  %-40s beside %-24s %6.1f um away, on %s" \
              $pin_name [$buffer getName] [expr {double($distance) / $dbu}] [$parent getName]]
}

# =============================================================================
# Timing repair
# =============================================================================

# Port budgets follow the mean clock arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc

set_dont_use $clock_cells

# The registers and buffers beside the macros keep their sites, so that
# repair and legalization place new cells around them.
set beside {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}
            || [lsearch -exact $macro_clock_pins $iterm] >= 0} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set partner [driver_iterm $net]
        } else {
            set partner [lsearch -all -inline -not [$net getITerms] $iterm]
        }
        if {[llength $partner] == 1 && $partner ne "NULL"
            && [[$partner getInst] getPlacementStatus] eq "PLACED"} {
            [$partner getInst] setPlacementStatus FIRM
            lappend beside [$partner getInst]
        }
    }
}

estimate_parasitics -placement
puts [format "clock tree   setup WNS %.3f ns, TNS %.3f ns at ss; hold WNS %.3f ns at ss, %.3f ns at ff" \
          [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] \
          [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
# The reset trees stay kept from timing repair (flow/settings.tcl). They
# are traced again, so that buffers added to them since placement are kept
# too; the flag stays in the database for the later stages.
set_dont_touch [reset_tree]
repair_timing -setup -setup_margin $cts_setup_margin

# Hold repair at both corners, with the delay cells free for it alone
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $hold_cells
detailed_placement
foreach inst $beside {
    $inst setPlacementStatus PLACED
}
check_placement

# =============================================================================
# Reports
# =============================================================================

file mkdir $cts_dir
estimate_parasitics -placement
report_cts -out_file $cts_dir/cts.rpt
source scripts/clock_report.tcl
clock_report $cts_dir/clock_report.txt "after the clock tree, placement parasitics"

foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $cts_dir/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $cts_dir/hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $cts_dir/electrical.rpt
with_output_to_variable skew_report { report_clock_skew -digits 3 }
with_output_to_variable latency_report { report_clock_latency -digits 3 }

set summary [open $cts_dir/timing_summary.txt w]
puts $summary "Timing of $design after the clock tree, func mode, propagated clocks, placement parasitics"
puts $summary ""
puts $summary [format "%-34s %10.3f ns" "setup WNS at ss" [expr {min(0.0, [worst_slack -max -scene slow])}]]
puts $summary [format "%-34s %10.3f ns" "setup TNS at ss" [total_negative_slack -max -scene slow]]
puts $summary [format "%-34s %10.3f ns" "setup worst slack at ss" [worst_slack -max -scene slow]]
puts $summary [format "%-34s %10.3f ns" "hold WNS at ss" [expr {min(0.0, [worst_slack -min -scene slow])}]]
puts $summary [format "%-34s %10.3f ns" "hold WNS at ff" [expr {min(0.0, [worst_slack -min -scene fast])}]]
puts $summary [format "%-34s %10.3f ns" "hold worst slack at ss" [worst_slack -min -scene slow]]
puts $summary [format "%-34s %10.3f ns" "hold worst slack at ff" [worst_slack -min -scene fast]]
puts $summary ""
puts $summary $skew_report
puts $summary $latency_report
close $summary
report_design_area

# =============================================================================
# Checkpoint
# =============================================================================

write_db $cts_dir/$design.odb
write_def $cts_dir/$design.def

# Netlist for the equivalence check
write_verilog -remove_cells [physical_only_masters] $cts_dir/$design.v
