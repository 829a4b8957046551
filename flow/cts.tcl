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

# SRAM clock pins, which stay clock sinks but are no neighbours to keep in
# place
set macro_clock_pins {}
foreach macro [$block getInsts] {
    set master [$macro getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach lib_pin [get_lib_pins [$master getName]/*] {
        if {[get_property $lib_pin is_clock]} {
            lappend macro_clock_pins [$macro findITerm [get_name $lib_pin]]
        }
    }
}

# =============================================================================
# Clock roots by region
# =============================================================================

# All but about 400 sinks of clk sit in the south band, and the rest beside
# the macros up to the north edge. Over one set of sinks the tree builder
# put its first branch in the middle of the die, among the macro rows, and
# every branch to the band ran from the south-west entry up there and back
# (5.5 mm of clock path to a register 1.2 mm from the entry, run 36). The
# band and the macro rows therefore get a root buffer each on the port net.
# The builder moves each root to the middle of its region, builds a tree
# below it and balances the two (run 37).
#
# The split line is the bottom of the south macro row less its halo. It
# holds for the macros in rows alone: along the edges the lowest macro
# stands near the south edge, and the band root would get almost no sink.
# A sink is in the band when its placement row starts below the line, so a
# row that crosses the line stays whole in the band.
if {$macro_arrangement ne "rows"} {
    error "clock roots by region split the sinks of $cts_split_clock below the south macro row,\
           which only the rows arrangement has (MACRO_ARRANGEMENT is $macro_arrangement)"
}
set dbu [$block getDefUnits]
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [[$inst getBBox] yMin] - round($macro_halo * $dbu))}]
    }
}

set clock_port [$block findBTerm $cts_split_clock]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set band_pins {}
set macro_row_pins {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "clock sink $name has no placement"
    }
    if {[[$inst getBBox] yMin] < $band_top} {
        lappend band_pins $name
    } else {
        lappend macro_row_pins $name
    }
}
set sink_count [expr {[llength $band_pins] + [llength $macro_row_pins]}]
if {$sink_count == 0 || [llength $band_pins] < $cts_band_share * $sink_count} {
    error "the band root of $cts_split_clock would take [llength $band_pins] of $sink_count sinks,\
           less than the share of $cts_band_share that the split assumes"
}

# Kept cells on the clock net, the scan lockup latches, are set free while
# their clock pins move.
set kept_loads {}
foreach pin [concat $band_pins $macro_row_pins] {
    set inst [[$block findITerm $pin] getInst]
    if {[$inst isDoNotTouch]} {
        lappend kept_loads [$inst getName]
    }
}
unset_dont_touch [get_cells $kept_loads]

set root_x [expr {double([$port_box xMax]) / $dbu + $cts_root_offset}]
set root_y [expr {double([$port_box yMin]) / $dbu}]
foreach {region pins} [list band $band_pins macro_rows $macro_row_pins] {
    insert_buffer -buffer_cell $cts_root_cell -load_pins [get_pins $pins] \
        -location [list $root_x $root_y] \
        -buffer_name clock_root_$region -net_name clock_root_${region}_net
    puts [format "clock root   %-10s %6d sinks" $region [llength $pins]]
}
set_dont_touch [get_cells $kept_loads]

# Options that only the team's router takes come from its hook in tools/
set cts_tool_options {}
if {[file exists tools/cts_options.tcl]} {
    source tools/cts_options.tcl
}
set_max_transition -clock_path $cts_max_slew [all_clocks]
clock_tree_synthesis -buf_list $clock_cells -root_buf $cts_root_cell \
    -sink_clustering_size $cts_cluster_size {*}$cts_tool_options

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
