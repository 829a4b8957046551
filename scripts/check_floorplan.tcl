# =============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# =============================================================================

source flow/settings.tcl

set layout_def   [setting_from_env LAYOUT_DEF $place_dir/$design.def]
set chain_list   [setting_from_env CHAIN_LIST [file dirname $layout_def]/scan_chains.txt]
set pending_list [setting_from_env PENDING_LIST signoff/pending]

# =============================================================================
# Targets
# =============================================================================

# Utilization moves with every repair, so it is held to two points
set target_utilization  56.0
set utilization_slack   2.0
set target_aspect       1.6
set aspect_slack        0.05
set max_area_mm2        7.0
set target_cells        86000
set cell_slack          5.0
set min_halo            10.0
set min_channel         40.0
set row_allowance       3.0
set max_sram_reach      50.0
set max_tie_span        30.0
set top_signal_layer    met4
set supply_layers       {met1 met4 met5}
set chain_count         16
set chain_spread        0.02
set south_order         {a_rx_ a_tx_ br_in_ br_out_ b_tx_ b_rx_}
set west_prefixes       {clk pclk rst_n presetn apb_ scan_en test_mode scan_in scan_out}
set macro_orients       {R0 MX MY R180}

# Along the edges the outline stands on its short side, and a macro face
# toward the core edge, which has no channel, stands at least a halo off it
set min_edge_gap        10.0
set port_run            100.0

# =============================================================================
# Open items
# =============================================================================

# Misses that the project has accepted for now stand in the list of open
# items as rows of "floorplan_CHECK  reason", keys without a colon, which
# sign-off leaves to the project. A listed miss is printed as PENDING and
# does not fail the run; a row under which nothing fails does.
set pending_prefix floorplan_
set pending [dict create]
if {[file exists $pending_list]} {
    set channel [open $pending_list]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        set key [lindex [split $line] 0]
        if {[string first $pending_prefix $key] == 0} {
            set reason [string trim [string range $line [string length $key] end]]
            dict set pending [string range $key [string length $pending_prefix] end] \
                [dict create reason $reason used 0]
        }
    }
    close $channel
}

# =============================================================================
# Reporting
# =============================================================================

set failures 0
set open_items 0

proc result {passed name text {may_pend 1}} {
    set status PASS
    if {!$passed} {
        set status FAIL
        if {[dict exists $::pending $name]} {
            dict set ::pending $name used 1
            set reason [dict get $::pending $name reason]
            if {!$may_pend} {
                append text " \[listed as open, which does not cover a check that cannot run\]"
            } elseif {[llength [regexp -all -inline {\S+} $reason]] < 3} {
                append text " \[listed as open without a reason of three words or more\]"
            } else {
                set status PENDING
                append text " \[open: $reason\]"
            }
        }
    }
    switch $status {
        FAIL    {incr ::failures}
        PENDING {incr ::open_items}
    }
    puts [format "%-7s  %-18s %s" $status $name $text]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

# A check that cannot run counts as failed, listed or not
proc run_check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result 0 $name "could not run: $message" 0
    }
}

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $layout_def
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

proc overlap {a_low a_high b_low b_high} {
    return [expr {max(0, min($a_high, $b_high) - max($a_low, $b_low))}]
}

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

# Sense of a cell by its Liberty function: 1 for a buffer, -1 for an
# inverter, 0 for any other cell
set senses [dict create]
proc sense {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::senses $master]} {
        set value 0
        set cell [get_lib_cells -quiet */$master]
        if {[llength $cell] == 1} {
            if {[get_property $cell is_buffer]} {
                set value 1
            } elseif {[get_property $cell is_inverter]} {
                set value -1
            }
        }
        dict set ::senses $master $value
    }
    return [dict get $::senses $master]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# =============================================================================
# Settings
# =============================================================================

run_check settings {
    set top [lindex [split $signal_layers -] end]
    set top_number [[[$block getTech] findLayer $top] getRoutingLevel]
    set limit_number [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
    set passed [expr {$top_number <= $limit_number && $macro_halo >= $min_halo
                      && $macro_channel >= $min_channel && $sram_reach <= $max_sram_reach
                      && $scan_chains == $chain_count}]
    result $passed settings "signals $signal_layers, halo $macro_halo um, channel $macro_channel um, reach $sram_reach um, $scan_chains chains"
}

# =============================================================================
# Outline and utilization
# =============================================================================

run_check outline {
    set width [um [$die dx]]
    set height [um [$die dy]]
    set area [expr {$width * $height / 1e6}]
    result [expr {$area <= $max_area_mm2}] outline \
        [format "%.1f x %.1f um, %.2f mm2 (at most %.1f mm2)" $width $height $area $max_area_mm2]
}

run_check aspect {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {$macro_arrangement eq "edges"} {
        set aspect [expr {max($aspect, 1.0 / $aspect)}]
    }
    result [expr {abs($aspect - $target_aspect) <= $aspect_slack}] aspect \
        [format "%.3f:1, %.1f %% from the target (target %.2f:1 +/- %.2f)" \
             $aspect [expr {100.0 * ($aspect - $target_aspect) / $target_aspect}] $target_aspect $aspect_slack]
}

run_check utilization {
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
            continue
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set free [expr {[um [$core dx]] * [um [$core dy]]}]
    set halo_dbu [expr {round($min_halo * [$block getDefUnits])}]
    foreach macro $macros {
        set box [$macro getBBox]
        set dx [overlap [expr {[$box xMin] - $halo_dbu}] [expr {[$box xMax] + $halo_dbu}] [$core xMin] [$core xMax]]
        set dy [overlap [expr {[$box yMin] - $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] [$core yMin] [$core yMax]]
        set free [expr {$free - [um $dx] * [um $dy]}]
    }
    set utilization [expr {100.0 * $cell_area / $free}]
    result [expr {abs($utilization - $target_utilization) <= $utilization_slack}] utilization \
        [format "%.1f %% (%.3f mm2 of cells over %.3f mm2 outside macros and halos; target %.0f +/- %.0f %%)" \
             $utilization [expr {$cell_area / 1e6}] [expr {$free / 1e6}] $target_utilization $utilization_slack]
}

# Standard cells as placed, without taps, fill and decap
run_check cell_count {
    set count 0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]
            || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
            continue
        }
        incr count
    }
    set deviation [expr {100.0 * ($count - $target_cells) / $target_cells}]
    result [expr {abs($deviation) <= $cell_slack}] cell_count \
        [format "%d placed cells, %+.1f %% from the target (target %d +/- %.0f %%)" \
             $count $deviation $target_cells $cell_slack]
}

# =============================================================================
# Pins
# =============================================================================

# Ports of a prefix with their pin centres, bit 0 first
proc pins_with_prefix {prefix} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $prefix* $name] && [$bterm getSigType] ni {POWER GROUND}} {
            set pins [$bterm getBPins]
            if {[llength $pins] == 0} {
                error "port $name has no pin"
            }
            lappend found [list $name {*}[centre [[lindex $pins 0] getBBox]]]
        }
    }
    return [lsort -dictionary -index 0 $found]
}

run_check pin_sides {
    set misplaced {}
    set counted 0
    foreach prefix $south_order {
        foreach pin [pins_with_prefix $prefix] {
            incr counted
            if {[lindex $pin 2] - [$die yMin] > [$block getDefUnits]} {
                lappend misplaced [lindex $pin 0]
            }
        }
    }
    foreach prefix $west_prefixes {
        foreach pin [pins_with_prefix $prefix] {
            incr counted
            if {[lindex $pin 1] - [$die xMin] > [$block getDefUnits]} {
                lappend misplaced [lindex $pin 0]
            }
        }
    }
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_ports
        }
    }
    result [expr {[llength $misplaced] == 0 && $counted == $signal_ports}] pin_sides \
        "$counted of $signal_ports ports in the south and west groups, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
}

run_check pin_order {
    set faults {}
    set previous_east ""
    foreach prefix $south_order {
        set pins [pins_with_prefix $prefix]
        set xs [lmap pin $pins {lindex $pin 1}]
        set west [tcl::mathfunc::min {*}$xs]
        set east [tcl::mathfunc::max {*}$xs]
        if {$previous_east ne "" && $west <= $previous_east} {
            lappend faults "$prefix overlaps the group to its west"
        }
        set previous_east $east
        set last_bus ""
        foreach pin $pins {
            lassign $pin name x
            if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
                if {$bus eq $last_bus && $x <= $last_x} {
                    lappend faults "$name lies west of bit [expr {$bit - 1}]"
                }
                set last_bus $bus
                set last_x $x
            }
        }
    }
    result [expr {[llength $faults] == 0}] pin_order \
        "south groups [join $south_order { }] from the west, bit 0 westmost; [llength $faults] faults [lrange $faults 0 2]"
}

# Along the edges the macros stand near the port fields, so each port must
# have a clear run straight into the core, and no port wire passes under a
# macro or its halo
if {$macro_arrangement eq "edges"} {
    run_check port_clearance {
        set dbu [$block getDefUnits]
        set run [expr {round($port_run * $dbu)}]
        set halo_dbu [expr {round($min_halo * $dbu)}]
        set blocked {}
        set counted 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach pin [$bterm getBPins] {
                incr counted
                lassign [centre [$pin getBBox]] x y
                set edges [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                               south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
                set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
                foreach macro $macros {
                    set box [$macro getBBox]
                    set x1 [expr {[$box xMin] - $halo_dbu}]
                    set x2 [expr {[$box xMax] + $halo_dbu}]
                    set y1 [expr {[$box yMin] - $halo_dbu}]
                    set y2 [expr {[$box yMax] + $halo_dbu}]
                    set hit [switch $edge {
                        south {expr {$x > $x1 && $x < $x2 && $y1 < [$die yMin] + $run}}
                        north {expr {$x > $x1 && $x < $x2 && $y2 > [$die yMax] - $run}}
                        west  {expr {$y > $y1 && $y < $y2 && $x1 < [$die xMin] + $run}}
                        east  {expr {$y > $y1 && $y < $y2 && $x2 > [$die xMax] - $run}}
                    }]
                    if {$hit} {
                        lappend blocked "[$bterm getName] by [$macro getName]"
                        break
                    }
                }
            }
        }
        result [expr {[llength $blocked] == 0 && $counted > 0}] port_clearance \
            [format "%d port pins with %.0f um clear of macros and halos straight into the core; %d blocked %s" \
                 $counted $port_run [llength $blocked] [lrange $blocked 0 1]]
    }
}

# =============================================================================
# Macros
# =============================================================================

run_check macro_orient {
    set faults {}
    foreach macro $macros {
        if {[$macro getOrient] ni $macro_orients} {
            lappend faults "[$macro getName] [$macro getOrient]"
        }
    }
    # Neighbours across a channel differ in the mirror that faces it
    foreach macro $macros {
        set box [$macro getBBox]
        set orient [$macro getOrient]
        set east ""
        set north ""
        foreach other $macros {
            set other_box [$other getBBox]
            if {[overlap [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]] > 0
                && [$other_box xMin] >= [$box xMax]
                && ($east eq "" || [$other_box xMin] < [[$east getBBox] xMin])} {
                set east $other
            }
            if {[overlap [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]] > 0
                && [$other_box yMin] >= [$box yMax]
                && ($north eq "" || [$other_box yMin] < [[$north getBBox] yMin])} {
                set north $other
            }
        }
        # Along the edges only stacked macros share a channel, and the
        # faces across it are of one kind, read or write
        if {$macro_arrangement eq "rows" && $east ne ""
            && ([$east getOrient] in {MY R180}) == ($orient in {MY R180})} {
            lappend faults "[$macro getName] and [$east getName] share no face"
        }
        if {$north ne "" && ([$north getOrient] in {MX R180}) == ($orient in {MX R180})} {
            lappend faults "[$macro getName] and [$north getName] share no face"
        }
    }

    # The north row's read faces look up into the channel along the north edge
    set rule "neighbours alternating"
    if {$macro_arrangement eq "edges"} {
        set rule "stacked macros facing like faces, the north row reading up"
        set top [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMax}]]
        foreach macro $macros {
            if {[[$macro getBBox] yMax] == $top && [$macro getOrient] ni {R0 MY}} {
                lappend faults "[$macro getName] in the north row reads down"
            }
        }
    }
    result [expr {[llength $faults] == 0 && [llength $macros] > 0}] macro_orient \
        "[llength $macros] macros in $macro_orients, $rule; [llength $faults] faults [lrange $faults 0 1]"
}

# Face of the macro's own LEF that an orientation turns to a side of the die
proc lef_face {orient side} {
    set turned [dict create R0 {} MY {west east east west} MX {south north north south} \
                    R180 {west east east west south north north south}]
    set swap [dict get $turned $orient]
    return [expr {[dict exists $swap $side] ? [dict get $swap $side] : $side}]
}

# Gap from a macro face to the core edge on the same side
proc edge_gap {box side} {
    set core [[ord::get_db_block] getCoreArea]
    switch $side {
        west  {return [expr {[$box xMin] - [$core xMin]}]}
        east  {return [expr {[$core xMax] - [$box xMax]}]}
        south {return [expr {[$box yMin] - [$core yMin]}]}
        north {return [expr {[$core yMax] - [$box yMax]}]}
    }
}

# Each face needs rows over its whole length and the channel width, and a
# gap to the die edge. Rows start on whole sites and rows, so the channel
# may begin up to one row beyond the halo. Along the edges a face too near
# the core edge for a channel must be the port 1 control face (east in the
# macro's LEF), at least the edge gap off the core edge.
run_check macro_channels {
    set faults {}
    set narrowest ""
    set edge_faces 0
    set dbu [$block getDefUnits]
    set halo_dbu [expr {round($min_halo * $dbu)}]
    set channel_dbu [expr {round($min_channel * $dbu)}]
    set rows [lmap row [$block getRows] {$row getBBox}]
    foreach macro $macros {
        set box [$macro getBBox]
        if {$macro_arrangement eq "rows" && ([$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin]
            || [$box xMax] >= [$die xMax] || [$box yMax] >= [$die yMax])} {
            lappend faults "[$macro getName] flush with the die edge"
        }
        set inner [expr {$halo_dbu + $channel_dbu + round($row_allowance * $dbu)}]
        set strips [list \
            west  [expr {[$box xMin] - $inner}] [$box yMin] [expr {[$box xMin] - $halo_dbu}] [$box yMax] [$box getDY] \
            east  [expr {[$box xMax] + $halo_dbu}] [$box yMin] [expr {[$box xMax] + $inner}] [$box yMax] [$box getDY] \
            south [$box xMin] [expr {[$box yMin] - $inner}] [$box xMax] [expr {[$box yMin] - $halo_dbu}] [$box getDX] \
            north [$box xMin] [expr {[$box yMax] + $halo_dbu}] [$box xMax] [expr {[$box yMax] + $inner}] [$box getDX]]
        foreach {face x1 y1 x2 y2 length} $strips {
            if {$macro_arrangement eq "edges" && [edge_gap $box $face] < $inner} {
                incr edge_faces
                set gap [um [edge_gap $box $face]]
                if {[lef_face [$macro getOrient] $face] ne "east"} {
                    lappend faults "[$macro getName] [lef_face [$macro getOrient] $face] face toward the $face edge"
                } elseif {$gap < $min_edge_gap - 0.005} {
                    lappend faults [format "%s %s face %.2f um off the core edge" [$macro getName] $face $gap]
                }
                continue
            }
            set covered 0.0
            foreach row $rows {
                set covered [expr {$covered + double([overlap $x1 $x2 [$row xMin] [$row xMax]])
                                   * [overlap $y1 $y2 [$row yMin] [$row yMax]]}]
            }
            # Mean depth of rows over the face
            set depth [expr {$covered / $length / $dbu}]
            if {$narrowest eq "" || $depth < [lindex $narrowest 0]} {
                set narrowest [list $depth "[$macro getName] $face"]
            }
            if {$depth < $min_channel - 0.005} {
                lappend faults [format "%s %s %.2f um" [$macro getName] $face $depth]
            }
        }
    }
    set scope "every face"
    if {$macro_arrangement eq "edges"} {
        set scope [format "every face but %d port 1 control faces at least %.0f um off the core edge" \
                       $edge_faces $min_edge_gap]
    }
    result [expr {[llength $faults] == 0 && [llength $macros] > 0}] macro_channels \
        [format "rows %.0f um deep beyond a %.0f um halo on %s; least %.2f um (%s); %d faults %s" \
             $min_channel $min_halo $scope [lindex $narrowest 0] [lindex $narrowest 1] \
             [llength $faults] [lrange $faults 0 1]]
}

run_check macro_halos {
    set intruders {}
    set halo_dbu [expr {round($min_halo * [$block getDefUnits])}]
    foreach macro $macros {
        set box [$macro getBBox]
        foreach inst $cells {
            set cell_box [$inst getBBox]
            if {[overlap [expr {[$box xMin] - $halo_dbu}] [expr {[$box xMax] + $halo_dbu}] [$cell_box xMin] [$cell_box xMax]] > 0
                && [overlap [expr {[$box yMin] - $halo_dbu}] [expr {[$box yMax] + $halo_dbu}] [$cell_box yMin] [$cell_box yMax]] > 0} {
                lappend intruders [$inst getName]
            }
        }
    }
    result [expr {[llength $intruders] == 0}] macro_halos \
        "[llength $intruders] cells within $min_halo um of a macro [lrange $intruders 0 2]"
}

# Along the edges nothing stands beside a face toward the core edge, so a
# pin there is reached from the nearer end of that face
proc edge_face_run {macro iterm} {
    if {$::macro_arrangement ne "edges"} {
        return 0
    }
    set box [$macro getBBox]
    lassign [centre [$iterm getBBox]] x y
    set gaps [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                  south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set face [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set dbu [[ord::get_db_block] getDefUnits]
    if {[edge_gap $box $face] >= round(($::min_halo + $::min_channel + $::row_allowance) * $dbu)} {
        return 0
    }
    if {$face in {west east}} {
        return [um [expr {min($y - [$box yMin], [$box yMax] - $y)}]]
    }
    return [um [expr {min($x - [$box xMin], [$box xMax] - $x)}]]
}

run_check sram_drivers {
    set worst 0.0
    set worst_pin ""
    set faults 0
    set checked 0
    set clock_pins 0
    set edge_pins 0
    foreach macro $macros {
        set clock_names {}
        foreach lib_pin [get_lib_pins [[$macro getMaster] getName]/*] {
            if {[get_property $lib_pin is_clock]} {
                lappend clock_names [get_name $lib_pin]
            }
        }
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
            if {[[$iterm getMTerm] getName] in $clock_names} {
                incr clock_pins
                continue
            }
            set driver [driver_iterm $net]
            if {$driver eq "NULL"} {
                incr faults
                set worst_pin "$pin_name (no driver)"
                set worst inf
                continue
            }
            lassign [centre [$iterm getBBox]] x y
            lassign [centre [$driver getBBox]] driver_x driver_y
            set distance [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
            set run [edge_face_run $macro $iterm]
            if {$run > 0} {
                incr edge_pins
                set distance [expr {max(0.0, $distance - $run)}]
            }
            incr checked
            if {$distance > $max_sram_reach} {
                incr faults
            }
            if {$worst ne "inf" && $distance > $worst} {
                set worst $distance
                set worst_pin "$pin_name from [[$driver getInst] getName]"
            }
        }
    }
    result [expr {$faults == 0 && $checked > 0}] sram_drivers \
        [format "%d macro inputs, %d beyond %.0f um%s; farthest %s um (%s); %d clock pins left to the clock tree" \
             $checked $faults $max_sram_reach \
             [expr {$edge_pins ? " ($edge_pins on faces toward the core edge, from the face's nearer end)" : ""}] \
             $worst $worst_pin $clock_pins]
}

# Every read data bit is captured by a register beside its pin. The search
# passes buffers and inverters, so that one on the way still shows the
# register behind it.
run_check sram_captures {
    set worst 0.0
    set worst_pin ""
    set far 0
    set uncaptured 0
    set buffered 0
    set example ""
    set checked 0
    foreach macro $macros {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"
                || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            incr checked
            set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
            set captures {}
            set queue [list $net]
            set steps 0
            while {[llength $queue] && [incr steps] < 100} {
                set queue [lassign $queue next]
                foreach load [$next getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set inst [$load getInst]
                    if {[$inst findITerm CLK] ne "NULL"} {
                        lappend captures $inst
                    } elseif {[sense $inst] != 0 && [output_net $inst] ne "NULL"} {
                        lappend queue [output_net $inst]
                    }
                }
            }
            if {[llength $captures] == 0} {
                incr uncaptured
                set example " ($pin_name)"
                continue
            }
            if {$steps > 1} {
                incr buffered
            }
            lassign [centre [$iterm getBBox]] x y
            set pin_far 0
            foreach capture $captures {
                lassign [centre [$capture getBBox]] capture_x capture_y
                set distance [um [expr {abs($x - $capture_x) + abs($y - $capture_y)}]]
                if {$distance > $max_sram_reach} {
                    set pin_far 1
                }
                if {$distance > $worst} {
                    set worst $distance
                    set worst_pin "$pin_name to [$capture getName]"
                }
            }
            incr far $pin_far
        }
    }
    result [expr {$far == 0 && $uncaptured == 0 && $checked > 0}] sram_captures \
        [format "%d read data pins, %d captured beyond %.0f um, %d through buffers, %d reach no register%s; farthest %.2f um (%s)" \
             $checked $far $max_sram_reach $buffered $uncaptured $example $worst $worst_pin]
}

# Every constant load has a tie cell of its own beside it. The flow's
# timing sees no slew on a constant net, so a tie net that spans the die
# showed only at sign-off (run 43: 50 loads over 4.2 mm, 1.87 ns at ss).
run_check tie_cells {
    set ties 0
    set shared 0
    set far 0
    set worst 0.0
    set worst_net ""
    foreach inst $cells {
        if {[[$inst getMaster] getName] ne $tie_cell} {
            continue
        }
        incr ties
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads > 1} {
                incr shared
            }
            set xs {}
            set ys {}
            foreach pin [$net getITerms] {
                lassign [centre [$pin getBBox]] x y
                lappend xs $x
                lappend ys $y
            }
            set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
            if {$span > $max_tie_span} {
                incr far
            }
            if {$span > $worst} {
                set worst $span
                set worst_net "[$net getName], $loads loads"
            }
        }
    }
    result [expr {$ties > 0 && $shared == 0 && $far == 0}] tie_cells \
        [format "%d tie cells, %d nets with more than one load, %d spanning over %.0f um; widest %.1f um (%s)" \
             $ties $shared $far $max_tie_span $worst $worst_net]
}

# =============================================================================
# Layers
# =============================================================================

run_check layers {
    set limit [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
    set faults {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                    lappend faults "pin [$bterm getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
                        continue
                    }
                    if {[[$box getTechLayer] getName] ni $supply_layers} {
                        lappend faults "[$net getName] on [[$box getTechLayer] getName]"
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
                    lappend faults "net [$net getName]"
                    break
                }
            }
        }
    }
    result [expr {[llength $faults] == 0}] layers \
        "signals up to $top_signal_layer, supplies on $supply_layers; [llength $faults] faults [lrange $faults 0 2]"
}

# =============================================================================
# Scan
# =============================================================================

# Port at the root of a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst getFirstInput]
        }
        set net [$input getNet]
    }
    return ""
}

# Inversions from a source net to a net, through buffers and inverters
# alone; -1 where the net does not come from the source that way
proc inversions_from {source net} {
    set inversions 0
    set steps 0
    while {$net ne $source} {
        if {$net eq "NULL" || [incr steps] > 1000} {
            return -1
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return -1
        }
        set inst [$driver getInst]
        switch -- [sense $inst] {
            1  {}
            -1 {incr inversions}
            default {
                return -1
            }
        }
        set net [input_net $inst]
    }
    return $inversions
}

# A gate on a scan port is open in shift mode where its other input is
# test_mode through an even number of inversions
proc port_gate {inst iterm} {
    if {![string match *__and2_* [[$inst getMaster] getName]]} {
        return 0
    }
    set test_mode [[[ord::get_db_block] findBTerm test_mode] getNet]
    foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other isInputSignal] && [$other getNet] ne "NULL"} {
            set inversions [inversions_from $test_mode [$other getNet]]
            if {$inversions >= 0 && $inversions % 2 == 0} {
                return 1
            }
        }
    }
    return 0
}

# Ends that a flop's outputs reach through buffers, inverters and open port
# gates: the next scan input, a lockup latch or a scan output, each with
# the inversions and port gates on the way. Q_N starts with one inversion.
# Functional outputs are no ends, since a flop may drive a port too.
proc scan_reach {starts} {
    set ends {}
    set queue $starts
    set visited [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions gates
        if {$net eq "NULL" || [dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend ends [list port [$bterm getName] $inversions $gates]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend ends [list flop $iterm $inversions $gates]
                continue
            }
            if {$pin eq "D" && [$inst findITerm GATE_N] ne "NULL"} {
                lappend ends [list latch $iterm $inversions $gates]
                continue
            }
            set step [sense $inst]
            if {$step != 0} {
                lappend queue [list [output_net $inst] [expr {$inversions + ($step < 0)}] $gates]
            } elseif {[port_gate $inst $iterm]} {
                lappend queue [list [output_net $inst] $inversions [expr {$gates + 1}]]
            }
        }
    }
    return $ends
}

proc flop_outputs {inst} {
    set starts {}
    foreach {pin inversions} {Q 0 Q_N 1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend starts [list [$iterm getNet] $inversions 0]
        }
    }
    return $starts
}

# Each chain runs from scan_in through one port gate to its first flop,
# from flop to flop through buffers, inverter pairs and lockup latches, and
# from its last flop through one port gate to scan_out. Every step must
# reach exactly one end without inverting the data.
run_check scan_chains {
    set faults {}
    set lengths {}
    set seen [dict create]
    set latches [dict create]
    set through_inverters 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            lappend faults "chain $chain has no ports"
            lappend lengths 0
            continue
        }
        set starts [list [list [$scan_in getNet] 0 0]]
        set from "scan_in"
        set length 0
        set last ""
        set last_clock ""
        set latched 0
        set complete 0
        while 1 {
            set ends [scan_reach $starts]
            if {[llength $ends] != 1} {
                set problem [expr {[llength $ends] ? "forks into [llength $ends] ends" : "is broken"}]
                lappend faults "chain $chain $problem after $from"
                break
            }
            lassign [lindex $ends 0] kind end inversions gates
            set wanted_gates [expr {$from eq "scan_in" || $kind eq "port" ? 1 : 0}]
            if {$inversions % 2} {
                lappend faults "chain $chain inverts after $from ($inversions inversions)"
            } elseif {$inversions} {
                incr through_inverters
            }
            if {$gates != $wanted_gates} {
                lappend faults "chain $chain passes $gates port gates after $from"
            }
            if {$kind eq "port"} {
                if {$end ne "scan_out\[$chain\]"} {
                    lappend faults "chain $chain ends on $end"
                }
                if {$last eq ""} {
                    lappend faults "chain $chain holds no flop"
                }
                set complete 1
                break
            }
            set inst [$end getInst]
            if {$kind eq "latch"} {
                if {[dict exists $latches $inst]} {
                    lappend faults "chain $chain loops at [$inst getName]"
                    break
                }
                dict set latches $inst $chain
                set latched 1
                set from [$inst getName]
                set starts [list [list [[$inst findITerm Q] getNet] 0 0]]
                continue
            }
            if {[dict exists $seen $inst]} {
                lappend faults "chain $chain loops at [$inst getName]"
                break
            }
            dict set seen $inst $chain
            set clock [clock_root [$inst findITerm CLK]]
            if {$last_clock ne "" && $clock ne $last_clock && !$latched} {
                lappend faults "chain $chain changes from $last_clock to $clock without a lockup at [$inst getName]"
            }
            set last_clock $clock
            set latched 0
            set last $inst
            set from [$inst getName]
            incr length
            set starts [flop_outputs $inst]
        }
        if {$complete && $last ne ""} {
            foreach pattern $sync_patterns {
                if {[string match $pattern [$last getName]]} {
                    lappend faults "chain $chain ends on synchronizer [$last getName]"
                }
            }
        }
        lappend lengths $length
    }
    set scan_flops 0
    foreach inst $cells {
        if {[$inst findITerm SCD] ne "NULL"} {
            incr scan_flops
        }
    }
    if {[dict size $seen] != $scan_flops} {
        lappend faults "[expr {$scan_flops - [dict size $seen]}] scan flops outside every chain"
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set mean [expr {double($scan_flops) / $chain_count}]
    if {$longest - $shortest > max(2, $chain_spread * $mean)} {
        lappend faults "lengths from $shortest to $longest"
    }
    if {[file exists $chain_list]} {
        set listed {}
        set list_file [open $chain_list]
        foreach line [lrange [split [read $list_file] \n] 1 end] {
            if {[llength $line] >= 4} {
                lappend listed [lindex $line 3]
            }
        }
        close $list_file
        if {$listed ne $lengths} {
            lappend faults "[file tail $chain_list] lists other lengths"
        }
    } else {
        lappend faults "no chain list $chain_list"
    }
    result [expr {[llength $faults] == 0}] scan_chains \
        "$chain_count chains of $shortest to $longest flops, $scan_flops scan flops, $through_inverters steps through inverter pairs; [llength $faults] faults [lrange $faults 0 2]"
}

# Every test enable comes from scan_en through buffers and inverter pairs
run_check scan_enable {
    set scan_enable [[$block findBTerm scan_en] getNet]
    set broken 0
    set inverted 0
    set enables 0
    set example ""
    foreach inst $cells {
        set enable [$inst findITerm SCE]
        if {$enable eq "NULL"} {
            continue
        }
        incr enables
        set inversions [inversions_from $scan_enable [$enable getNet]]
        if {$inversions < 0} {
            incr broken
            set example [$inst getName]
        } elseif {$inversions % 2} {
            incr inverted
            set example [$inst getName]
        }
    }
    result [expr {$broken == 0 && $inverted == 0 && $enables > 0}] scan_enable \
        "$enables test enables; $broken not driven from scan_en through buffers and inverters, $inverted inverted $example"
}

# =============================================================================
# Rows without a miss
# =============================================================================

dict for {name row} $pending {
    if {![dict get $row used]} {
        result 0 pending "nothing fails under the row $pending_prefix$name in [file tail $pending_list]: remove the row" 0
    }
}

if {$failures} {
    puts "check_floorplan: $failures checks failed, $open_items open"
    exit 1
}
if {$open_items} {
    puts "check_floorplan: no check failed, $open_items open in $pending_list"
    exit 0
}
puts "check_floorplan: all checks passed"
exit 0
