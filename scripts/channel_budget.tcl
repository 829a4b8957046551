# ==============================================================================
# channel_budget.tcl
# Vertical tracks and crossing nets at each macro row
# ==============================================================================
#
# Usage: make channel_budget, with BUDGET_DB (a routed or
# globally routed database) and BUDGET_REPORT set.

source flow/settings.tcl

set database [setting_from_env BUDGET_DB $route_dir/$design.odb]
set report   [setting_from_env BUDGET_REPORT build/channel_budget.txt]

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

if {![file exists $database]} {
    fail "$database is missing"
}
read_views
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ==============================================================================
# Macro rows
# ==============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    fail "no macro in $database"
}

# Macros whose boxes overlap in y form one row
set rows {}
foreach inst [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $macros] {
    set box [$inst getBBox]
    set last [lindex $rows end]
    if {$last ne "" && [$box yMax] > [lindex $last 0]} {
        lset rows end [list [expr {min([lindex $last 0], [$box yMin])}] \
                           [expr {max([lindex $last 1], [$box yMax])}] [concat [lindex $last 2] $inst]]
    } else {
        lappend rows [list [$box yMin] [$box yMax] [list $inst]]
    }
}

# ==============================================================================
# Channels and their vertical tracks
# ==============================================================================

set adjustment [dict create]
foreach {layer share} $groute_adjustments {
    dict set adjustment $layer $share
}
set vertical_layers {met2 met4}

# Track positions of a layer in [low, high)
proc track_positions {layer_name low high} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail "no track grid on $layer_name"
    }
    set positions {}
    foreach x [$grid getGridX] {
        if {$x >= $low && $x < $high} {
            lappend positions $x
        }
    }
    return $positions
}

# Tracks covered by supply wires of a layer that cross the height y
proc blocked_tracks {layer_name positions y} {
    set layer [$::tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set straps {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer && [$box yMin] <= $y && [$box yMax] >= $y} {
                    lappend straps [list [expr {[$box xMin] - $half}] [expr {[$box xMax] + $half}]]
                }
            }
        }
    }
    set blocked 0
    foreach x $positions {
        foreach strap $straps {
            if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
                incr blocked
                break
            }
        }
    }
    return $blocked
}

# Nets with pins above and below a row cross it; each is put in the channel
# where its global route guide passes the row's middle.
proc pin_span {net} {
    set low ""
    set high ""
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set low [expr {$low eq "" ? $y : min($low, $y)}]
        set high [expr {$high eq "" ? $y : max($high, $y)}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set low [expr {$low eq "" ? $y : min($low, $y)}]
        set high [expr {$high eq "" ? $y : max($high, $y)}]
    }
    return [list $low $high]
}

set core [$block getCoreArea]
set lines {}
lappend lines [format "%-4s %-20s %8s %8s %8s %10s %9s %7s" \
                   row "channel, um" "width" "met2" "met4" "capacity" "crossing" "usage"]
set row_number 0
set row_totals {}
foreach row $rows {
    lassign $row row_low row_high row_macros
    incr row_number
    set middle [expr {($row_low + $row_high) / 2}]

    # Free stretches of the core at mid-height
    set edges [list [$core xMin]]
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row_macros] {
        set box [$inst getBBox]
        if {[$box yMin] <= $middle && [$box yMax] >= $middle} {
            lappend edges [$box xMin] [$box xMax]
        }
    }
    lappend edges [$core xMax]
    set channels {}
    foreach {low high} $edges {
        if {$high > $low} {
            lappend channels [list $low $high]
        }
    }

    # Crossing nets by channel
    set crossing [dict create]
    set unplaced 0
    set total 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [pin_span $net] low high
        if {$low eq "" || $low >= $row_low || $high <= $row_high} {
            continue
        }
        incr total
        # The guide's box is a whole routing cell wide, so a net is put in
        # the channel that its box overlaps most.
        set best ""
        set best_overlap 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[[$guide getLayer] getName] ni $vertical_layers || [$box yMin] > $middle || [$box yMax] < $middle} {
                continue
            }
            set index 0
            foreach channel $channels {
                set overlap [expr {min([$box xMax], [lindex $channel 1]) - max([$box xMin], [lindex $channel 0])}]
                if {$overlap > $best_overlap} {
                    set best $index
                    set best_overlap $overlap
                }
                incr index
            }
        }
        if {$best eq ""} {
            incr unplaced
            continue
        }
        dict incr crossing $best
    }

    set row_capacity 0
    set index 0
    foreach channel $channels {
        lassign $channel low high
        set capacity 0.0
        set counts {}
        foreach layer_name $vertical_layers {
            set positions [track_positions $layer_name $low $high]
            set free [expr {[llength $positions] - [blocked_tracks $layer_name $positions $middle]}]
            lappend counts $free
            set capacity [expr {$capacity + $free * (1.0 - [dict get $adjustment $layer_name])}]
        }
        set demand [expr {[dict exists $crossing $index] ? [dict get $crossing $index] : 0}]
        lappend lines [format "%-4d %-20s %8.1f %8d %8d %10.0f %9d %6.0f%%" $row_number \
                           [format "%.0f-%.0f" [microns $low] [microns $high]] [microns [expr {$high - $low}]] \
                           {*}$counts $capacity $demand [expr {$capacity > 0 ? 100.0 * $demand / $capacity : 0}]]
        set row_capacity [expr {$row_capacity + $capacity}]
        incr index
    }
    lappend lines [format "%-4d %-20s %8s %8s %8s %10.0f %9d %6.0f%%   (%d crossing nets in no channel)" \
                       $row_number total "" "" "" $row_capacity $total \
                       [expr {100.0 * $total / $row_capacity}] $unplaced]
    lappend lines ""
}

# ==============================================================================
# Sideways channels and the spine
# ==============================================================================

# Along the edges the channels between stacked macros carry their nets
# sideways into the core, over met1 and met3, and every net between the
# south band and the upper macros crosses the spine's mid-height.
if {$macro_arrangement eq "edges"} {
    set horizontal_layers {met1 met3}
    set die [$block getDieArea]
    set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set north_bottom [lindex $rows 0 0]
    set halo [ord::microns_to_dbu $macro_halo]

    # Track positions of a horizontal layer in [low, high)
    proc row_tracks {layer_name low high} {
        set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
        if {$grid eq "NULL"} {
            fail "no track grid on $layer_name"
        }
        return [lmap y [$grid getGridY] {expr {$y >= $low && $y < $high ? $y : [continue]}}]
    }

    # Tracks covered by supply wires of a horizontal layer at the width x
    proc blocked_rows {layer_name positions x} {
        set layer [$::tech findLayer $layer_name]
        set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
        set rails {}
        foreach net [$::block getNets] {
            if {![$net isSpecial]} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && [$box xMax] >= $x} {
                        lappend rails [list [expr {[$box yMin] - $half}] [expr {[$box yMax] + $half}]]
                    }
                }
            }
        }
        set blocked 0
        foreach y $positions {
            foreach rail $rails {
                if {$y > [lindex $rail 0] && $y < [lindex $rail 1]} {
                    incr blocked
                    break
                }
            }
        }
        return $blocked
    }

    # Macros below the north row by side, and the spine between them
    set sides [dict create west {} east {}]
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box yMax] > $north_bottom} {
            continue
        }
        dict lappend sides [expr {([$box xMin] + [$box xMax]) / 2 < $die_middle_x ? "west" : "east"}] $inst
    }
    set spine_west [tcl::mathfunc::max {*}[lmap inst [dict get $sides west] {[$inst getBBox] xMax}]]
    set spine_east [tcl::mathfunc::min {*}[lmap inst [dict get $sides east] {[$inst getBBox] xMin}]]

    # Each macro with the next one up on its own side, or the north row
    lappend lines [format "%-44s %8s %8s %8s %10s %9s %7s" \
                       "sideways channel, um" "height" "met1" "met3" "capacity" "crossing" "usage"]
    foreach side {west east} {
        set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
                        [dict get $sides $side]]
        foreach lower $column {
            set box [$lower getBBox]
            set upper ""
            foreach other [concat $column [lindex $rows 0 2]] {
                set other_box [$other getBBox]
                if {[$other_box yMin] >= [$box yMax]
                    && min([$other_box xMax], [$box xMax]) > max([$other_box xMin], [$box xMin])
                    && ($upper eq "" || [$other_box yMin] < [[$upper getBBox] yMin])} {
                    set upper $other
                }
            }
            if {$upper eq ""} {
                continue
            }
            set low [$box yMax]
            set high [[$upper getBBox] yMin]
            set mouth [expr {$side eq "west" ? [$box xMax] + $halo : [$box xMin] - $halo}]
            set capacity 0.0
            set counts {}
            foreach layer_name $horizontal_layers {
                set positions [row_tracks $layer_name $low $high]
                set free [expr {[llength $positions] - [blocked_rows $layer_name $positions $mouth]}]
                lappend counts $free
                set capacity [expr {$capacity + $free * (1.0 - [dict get $adjustment $layer_name])}]
            }
            set nets [dict create]
            foreach net [$block getNets] {
                if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach guide [$net getGuides] {
                    set guide_box [$guide getBox]
                    if {[[$guide getLayer] getName] in $horizontal_layers
                        && [$guide_box xMin] <= $mouth && [$guide_box xMax] >= $mouth
                        && [$guide_box yMax] > $low && [$guide_box yMin] < $high} {
                        dict set nets [$net getName] 1
                        break
                    }
                }
            }
            set demand [dict size $nets]
            lappend lines [format "%-44s %8.1f %8d %8d %10.0f %9d %6.0f%%" \
                               "[$lower getName] up, at x [format %.0f [microns $mouth]]" \
                               [microns [expr {$high - $low}]] {*}$counts $capacity $demand \
                               [expr {$capacity > 0 ? 100.0 * $demand / $capacity : 0}]]
        }
    }
    lappend lines ""

    # Vertical tracks of the spine at the middle of the macro row nearest
    # the core's mid-height, where only the spine and the edge gaps are
    # open, and every net with pins above and below that height
    set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set middle ""
    foreach row $rows {
        set row_middle [expr {([lindex $row 0] + [lindex $row 1]) / 2}]
        if {$middle eq "" || abs($row_middle - $core_middle) < abs($middle - $core_middle)} {
            set middle $row_middle
        }
    }
    set capacity 0.0
    set counts {}
    foreach layer_name $vertical_layers {
        set positions [track_positions $layer_name $spine_west $spine_east]
        set free [expr {[llength $positions] - [blocked_tracks $layer_name $positions $middle]}]
        lappend counts $free
        set capacity [expr {$capacity + $free * (1.0 - [dict get $adjustment $layer_name])}]
    }
    set in_spine 0
    set elsewhere 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [pin_span $net] low high
        if {$low eq "" || $low >= $middle || $high <= $middle} {
            continue
        }
        set where elsewhere
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box yMin] <= $middle && [$box yMax] >= $middle
                && [$box xMax] > $spine_west && [$box xMin] < $spine_east} {
                set where in_spine
                break
            }
        }
        incr $where
    }
    lappend lines [format "%-44s %8s %8s %8s %10s %9s %7s" \
                       "spine near mid-height, um" "width" "met2" "met4" "capacity" "crossing" "usage"]
    lappend lines [format "%-44s %8.1f %8d %8d %10.0f %9d %6.0f%%   (%d crossing nets elsewhere)" \
                       [format "%.0f-%.0f at y %.0f" [microns $spine_west] [microns $spine_east] [microns $middle]] \
                       [microns [expr {$spine_east - $spine_west}]] {*}$counts $capacity $in_spine \
                       [expr {100.0 * $in_spine / $capacity}] $elsewhere]
    lappend lines ""
}

# ==============================================================================
# Placement area by region
# ==============================================================================

# In rows the band lies below the south macro row. Along the edges a point
# is beside the macros where a macro stands over it and another macro, or
# the core edge within a channel's depth, under it (or the other way round).
set south_bottom [lindex $rows end 0]
set halo [ord::microns_to_dbu $macro_halo]
set band_top [expr {$south_bottom - $halo}]
set depth [ord::microns_to_dbu [expr {2 * $macro_halo + $macro_channel}]]
proc region_of {box} {
    if {$::macro_arrangement eq "rows"} {
        return [expr {[$box yMax] <= $::band_top ? "band" : "macros"}]
    }
    return [region_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc region_at {x y} {
    set over 0
    set under 0
    foreach inst $::macros {
        set macro [$inst getBBox]
        if {$x >= [$macro xMin] && $x <= [$macro xMax]} {
            if {[$macro yMin] > $y} {
                set over 1
            } elseif {[$macro yMax] < $y} {
                set under 1
            }
        }
    }
    set over [expr {$over || [$::core yMax] - $y < $::depth}]
    set under [expr {$under || $y - [$::core yMin] < $::depth}]
    return [expr {$over && $under ? "macros" : "band"}]
}

set areas [dict create band 0.0 macros 0.0]
set piece [ord::microns_to_dbu 10]
foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {$macro_arrangement eq "rows"} {
        set area [expr {[microns [$box dx]] * [microns [$box dy]] / 1e6}]
        set region [region_of $box]
        dict set areas $region [expr {[dict get $areas $region] + $area}]
        continue
    }

    # A row along the edges runs through the core and channels alike
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $piece} {
        set length [expr {min($piece, [$box xMax] - $x)}]
        set region [region_at [expr {$x + $length / 2}] $y]
        dict set areas $region [expr {[dict get $areas $region] + [microns $length] * [microns [$box dy]] / 1e6}]
    }
}
set cells [dict create band 0.0 macros 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]
        || [regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} {
        continue
    }
    set region [region_of [$inst getBBox]]
    dict set cells $region [expr {[dict get $cells $region] + [microns [$master getWidth]] * [microns [$master getHeight]] / 1e6}]
}
set band_name [expr {$macro_arrangement eq "rows" ? "south band" : "logic core (spine and band)"}]
lappend lines [format "%-34s %10s %10s %8s" region "rows mm2" "cells mm2" density]
foreach region {band macros} {
    lappend lines [format "%-34s %10.3f %10.3f %7.1f%%" \
                       [expr {$region eq "band" ? $band_name : "channels beside the macros"}] \
                       [dict get $areas $region] [dict get $cells $region] \
                       [expr {100.0 * [dict get $cells $region] / [dict get $areas $region]}]]
}

set channel [open $report w]
puts $channel "Channel budget of $design on $database"
puts $channel "Vertical tracks on [join $vertical_layers { and }] at each macro row's middle, less supply"
puts $channel "straps, times the global router's share (1 - adjustment); crossing nets have pins above and"
puts $channel "below the row. Cells are standard cells without taps, fill and decap."
puts $channel ""
foreach line $lines {
    puts $channel $line
}
close $channel
foreach line $lines {
    puts $line
}
