# =============================================================================
# place.tcl
# Placement, scan stitching and placed timing of htt_tunnel
# =============================================================================

source flow/settings.tcl

read_views
read_db $floorplan_dir/$design.odb
pad_npc_cells
read_sdc $func_sdc
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# =============================================================================
# Global placement and scan
# =============================================================================

# scan_en is left alone until the stitching builds its tree by location
set scan_enable_net [get_nets [[[$block findBTerm scan_en] getNet] getName]]
set_dont_touch $scan_enable_net

# With the macros in rows, wires from logic beside or above the south macro
# row cross the macro rows through the channels, which then overflow. A hard
# blockage keeps global placement below the lower halo edge of that row.
# The cells beside the macros are moved there afterwards, and the blockage
# is lifted before repair and legalization. With channel shares, one for each macro row from
# the south, stripes of blockage across the rows leave that share of the
# channels' rows to global placement instead, so that the channels fill
# less densely than the band. Along the edges the channels open sideways
# into the core, and global placement may use them unless their share is
# 0, when a blockage covers each of them as far as its mouth.
set south_row_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set south_row_bottom [expr {min($south_row_bottom, [[$inst getBBox] yMin])}]
    }
}
set core [$block getCoreArea]
set band_top [expr {$south_row_bottom - [ord::microns_to_dbu $macro_halo]}]
set placement_blockages {}
if {$macro_arrangement eq "rows" && $channel_share == 0} {
    lappend placement_blockages [odb::dbBlockage_create $block [$core xMin] $band_top [$core xMax] [$core yMax]]
} elseif {$macro_arrangement eq "rows"} {
    # Lower edges of the macro rows' halos, from the south
    set row_bottoms {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend row_bottoms [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu $macro_halo]}]
        }
    }
    set row_bottoms [lsort -integer -unique $row_bottoms]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set stripe_pitch [expr {10 * $row_height}]

    # The band's own share keeps it from filling before the channels do
    set stripe_height [expr {round(10 * (1.0 - $band_share)) * $row_height}]
    if {$stripe_height > 0} {
        for {set y [$core yMin]} {$y + $stripe_pitch <= $band_top} {incr y $stripe_pitch} {
            lappend placement_blockages [odb::dbBlockage_create $block [$core xMin] $y [$core xMax] \
                                             [expr {$y + $stripe_height}]]
        }
    }
    for {set y $band_top} {$y < [$core yMax]} {incr y $stripe_pitch} {
        set row 0
        foreach bottom [lrange $row_bottoms 1 end] {
            if {$y >= $bottom} {
                incr row
            }
        }
        set share [lindex $channel_share [expr {min($row, [llength $channel_share] - 1)}]]
        set stripe_height [expr {round(10 * (1.0 - $share)) * $row_height}]
        if {$stripe_height > 0} {
            lappend placement_blockages [odb::dbBlockage_create $block [$core xMin] $y [$core xMax] \
                                             [expr {min($y + $stripe_height, [$core yMax])}]]
        }
    }
}

# Along the edges a channel lies between a macro and the next macro up on
# its side of the die, or the north row, from the core edge to the mouth.
# The channel along the north edge and the strip below the lowest east
# macro are blocked too.
if {$macro_arrangement eq "edges" && $edge_channel_share == 0} {
    set halo_dbu [ord::microns_to_dbu $macro_halo]
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    set top [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMax}]]
    set bottom [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]]
    lappend placement_blockages [odb::dbBlockage_create $block [$core xMin] $top [$core xMax] [$core yMax]]
    foreach lower $macros {
        set box [$lower getBBox]
        set west [expr {([$box xMin] + [$box xMax]) / 2 < $middle_x}]
        set x1 [expr {$west ? [$core xMin] : [$box xMin] - $halo_dbu}]
        set x2 [expr {$west ? [$box xMax] + $halo_dbu : [$core xMax]}]
        if {[$box yMin] == $bottom} {
            lappend placement_blockages [odb::dbBlockage_create $block $x1 [$core yMin] $x2 [$box yMin]]
        }
        set upper ""
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$other_box yMin] >= [$box yMax]
                && min([$other_box xMax], [$box xMax]) > max([$other_box xMin], [$box xMin])
                && ($upper eq "" || [$other_box yMin] < [[$upper getBBox] yMin])} {
                set upper $other
            }
        }
        if {$upper ne ""} {
            lappend placement_blockages [odb::dbBlockage_create $block $x1 [$box yMax] $x2 \
                                             [[$upper getBBox] yMin]]
        }
    }
}

# Timing-driven placement buffers the long read data nets, after which the
# register that captures a bit is no longer the pin's only load and is left
# far from the macro. These nets are kept whole from here on.
set read_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            lappend read_nets [sta::db_net_to_sta $net]
        }
    }
}
set_dont_touch $read_nets

# Each queue entry's clock gate feeds about 68 registers, which the placer
# spreads along their data buses (about 860 x 260 um), so each gated branch
# of the tree is long and its skew costs hold buffers. A heavier gated net
# keeps the registers of one gate together.
set gated_nets 0
foreach inst [$block getInsts] {
    if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            $net setWeight $gated_net_weight
            incr gated_nets
        }
    }
}
puts [format "clock gates   %5d gated nets weighted %s" $gated_nets $gated_net_weight]

set place_tool_options {}
if {[file exists tools/place_options.tcl]} {
    source tools/place_options.tcl
}
global_placement -timing_driven -virtual_cts -density $place_density {*}$place_tool_options
foreach blockage $placement_blockages {
    odb::dbBlockage_destroy $blockage
}

# =============================================================================
# Tie cells
# =============================================================================

# Synthesis leaves one tie cell for each value, and its net spans the die
# (4.2 mm over 50 loads for the low one in run 43, 1.87 ns of slew at ss at
# sign-off). Every load gets a tie cell of its own beside it, which later
# repair does not merge again.
foreach port {LO HI} {
    repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */$tie_cell/$port] 0]
}

# =============================================================================
# Registers beside the macros
# =============================================================================

# Point just outside the halo, across the face nearest the pins
proc beside {macro iterms distance} {
    set box [$macro getBBox]
    set x 0
    set y 0
    foreach iterm $iterms {
        set pin [$iterm getBBox]
        incr x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        incr y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set faces [list \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $distance}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $distance}] $y] \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $distance}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $distance}]]]
    # A face toward the core edge has no rows beyond it, so its pins are
    # served from the nearest face that has
    set core [[ord::get_db_block] getCoreArea]
    set best {}
    foreach {gap point} $faces {
        lassign $point point_x point_y
        if {$point_x < [$core xMin] || $point_x > [$core xMax]
            || $point_y < [$core yMin] || $point_y > [$core yMax]} {
            continue
        }
        if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap $point]
        }
    }
    return [lindex $best 1]
}

proc move_to {inst point} {
    lassign $point x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
}

set distance [ord::microns_to_dbu [expr {$macro_halo + $sram_pull}]]
set beside_macros [dict create]

# A register that alone captures a read data bit moves beside its pin, since
# the data arrives after the falling edge. This comes before the stitching,
# so that the chains take the registers where they end up.
set captures 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads [lsearch -all -inline -not [$net getITerms] $iterm]
        if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
            set capture [[lindex $loads 0] getInst]
            if {[$capture findITerm CLK] ne "NULL"} {
                move_to $capture [beside $macro [list $iterm] $distance]
                dict set beside_macros [$capture getName] 1
                incr captures
            }
        }
    }
}
puts [format "macro outputs %5d capture registers moved beside their pins" $captures]

# The reset trees come before the scan chains, which are stitched by
# location and so follow the synchronizers to their new place
source flow/reset_tree.tcl
source flow/scan_stitch.tcl

# Every macro input is driven from within the reach. A register, buffer or
# tie cell that serves this macro alone moves beside its pins; any other
# driver gets a buffer there for this macro's loads.
set buffer_master [[ord::get_db] findMaster $sram_buffer]
set moved 0
set buffered 0
set sram_drivers {}
foreach macro [$block getInsts] {
    set master [$macro getMaster]
    if {![$master isBlock]} {
        continue
    }
    set clock_pins {}
    foreach lib_pin [get_lib_pins [$master getName]/*] {
        if {[get_property $lib_pin is_clock]} {
            lappend clock_pins [get_name $lib_pin]
        }
    }
    set inputs [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal] && [lsearch $clock_pins [[$iterm getMTerm] getName]] < 0} {
            dict lappend inputs $net $iterm
        }
    }
    dict for {net pins} $inputs {
        set point [beside $macro $pins $distance]
        set driver [driver_iterm $net]
        set other_loads [expr {[llength [$net getITerms]] - 1 - [llength $pins] + [llength [$net getBTerms]]}]
        if {$driver ne "NULL" && $other_loads == 0} {
            set driver_inst [$driver getInst]
            set driver_name [[$driver_inst getMaster] getName]
            if {[$driver_inst findITerm CLK] ne "NULL" || [string match *__buf_* $driver_name]
                || $driver_name eq $tie_cell} {
                move_to $driver_inst $point
                dict set beside_macros [$driver_inst getName] 1
                lappend sram_drivers [sta::db_inst_to_sta $driver_inst] [sta::db_net_to_sta $net]
                incr moved
                continue
            }
        }
        set name sram_input_[$macro getId]_[incr buffered]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set local_net [odb::dbNet_create $block ${name}_net]
        foreach iterm $pins {
            $iterm connect $local_net
        }
        [$buffer getFirstInput] connect $net
        [output_iterm $buffer] connect $local_net
        move_to $buffer $point
        dict set beside_macros [$buffer getName] 1
        lappend sram_drivers [sta::db_inst_to_sta $buffer] [sta::db_net_to_sta $local_net]
    }
}
puts [format "macro inputs  %5d drivers moved beside their pins, %5d buffers added" $moved $buffered]
global_connect

# Setup repair would replace these drivers with buffers of its own far
# from the pins. They and their nets into the macros are kept; the nets
# that feed them stay free for repair.
set_dont_touch $sram_drivers

# =============================================================================
# Repair and legalization
# =============================================================================

estimate_parasitics -placement
repair_design
detailed_placement

# improve_placement would pull the cells beside the macros back toward
# their other pins, so they stay put meanwhile.
set held {}
foreach name [dict keys $beside_macros] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
improve_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# The improved placement has new wires, so repair once more
estimate_parasitics -placement
repair_design
detailed_placement

# From here on ports are timed against the tree to come. Their hold delay
# is added now, so that setup repair and the placed timing count it rather
# than the clock tree stage's hold repair.
expect_clock_tree
set hold_cells [cell_list $kit(hold_cells)]

# The reset trees, with the buffers that the slew repair added to them, are
# kept from timing repair from here on (flow/settings.tcl)
set_dont_touch [reset_tree]
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $place_hold_margin
set_dont_use $hold_cells
detailed_placement

# Setup repair on the placed wires
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement

# Setup repair leaves some slew and load limits broken on nets it has
# unbuffered, so the limits are repaired once more.
estimate_parasitics -placement
repair_design
detailed_placement

# Tie cells back beside their loads
# Improvement and repair move some loads after their tie cells were placed
# (a synchronizer's first stage 67 um away from its tie cell in run 48).
# Each tie cell that alone drives a standard cell farther away than the
# reach moves onto that cell and is legalized beside it.
set reach [ord::microns_to_dbu $tie_reach]
set followed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_cell} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        set loads [lsearch -all -inline -not [$net getITerms] $iterm]
        if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            continue
        }
        set load [[lindex $loads 0] getBBox]
        set cell [$inst getBBox]
        set x [expr {([$load xMin] + [$load xMax]) / 2}]
        set y [expr {([$load yMin] + [$load yMax]) / 2}]
        if {abs($x - ([$cell xMin] + [$cell xMax]) / 2) + abs($y - ([$cell yMin] + [$cell yMax]) / 2) > $reach} {
            move_to $inst [list $x $y]
            incr followed
        }
    }
}
puts [format "tie cells     %d moved back beside their loads" $followed]
if {$followed > 0} {
    detailed_placement
}

# Where rows are full the legalizer can push a cell beside a macro out of
# reach. Such a driver or capture register goes back beside its pin and is
# legalized again, for a few rounds, with a margin for the later stages.
set limit [ord::microns_to_dbu [expr {$sram_reach - 10.0}]]
for {set round 0} {$round < 4} {incr round} {
    set far 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set partner [driver_iterm $net]
            } else {
                set partner [lsearch -all -inline -not [$net getITerms] $iterm]
            }
            if {[llength $partner] != 1 || $partner eq "NULL"
                || ![dict exists $beside_macros [[$partner getInst] getName]]} {
                continue
            }
            set pin [$iterm getBBox]
            set cell [$partner getBBox]
            set gap [expr {abs([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax]) / 2
                           + abs([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax]) / 2}]
            if {$gap > $limit} {
                move_to [$partner getInst] [beside $macro [list $iterm] $distance]
                incr far
            }
        }
    }
    puts [format "macro pins    round %d: %d cells put back beside their pins" $round $far]
    if {$far == 0} {
        break
    }
    detailed_placement
}
check_placement
global_connect

# =============================================================================
# Reports
# =============================================================================

file mkdir $place_dir
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $place_dir/timing.rpt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -format end > $place_dir/worst_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $place_dir/electrical.rpt

set summary [open $place_dir/timing_summary.txt w]
puts $summary "Placed timing of $design at ss, 1.60 V, 100 C, func mode"
set worst [sta::worst_slack -max]
puts $summary [format "%-24s %10.3f ns" "worst slack" $worst]
puts $summary [format "%-24s %10.3f ns" "WNS" [expr {min(0.0, $worst)}]]
puts $summary [format "%-24s %10.3f ns" "TNS" [sta::total_negative_slack -max]]
puts $summary ""
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
    >> $place_dir/timing_summary.txt
report_design_area

# =============================================================================
# Checkpoint
# =============================================================================

write_db $place_dir/$design.odb
write_def $place_dir/$design.def

# Netlist for the equivalence check
write_verilog -remove_cells [physical_only_masters] $place_dir/$design.v
