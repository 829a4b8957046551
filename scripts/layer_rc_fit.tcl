# =============================================================================
# layer_rc_fit.tcl
# Layer RC fitted to extraction on the worst paths
# =============================================================================

source flow/settings.tcl

set fit_dir        [setting_from_env LAYER_RC_DIR build/layer_rc]
set path_count     200
set error_bound    0.05
set fit_layers     {met1 met2 met3 met4}
set fit_vias       {mcon via via2 via3}
set platform_rc    $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Rounds of the joint adjustment on path delays, the step of each value that
# measures its effect, and the most that one round moves a value
set refine_rounds  4
set refine_step    0.15
set refine_reach   0.3

# A file given here is judged against extraction in place of a fit. It
# stands in for the flow's wire values, so that the new global route goes
# by its own estimates.
set check_rc       [setting_from_env LAYER_RC_CHECK ""]

# Estimate model of the fit's sessions: the router's default, or plain,
# which its hook in tools/ sets and which lays each global route as it
# stands (run 31). The flow's stages use the default.
set estimate_model [setting_from_env LAYER_RC_ESTIMATE default]
if {$estimate_model ni {default plain}} {
    error "LAYER_RC_ESTIMATE is default or plain, not $estimate_model"
}
if {$check_rc ne ""} {
    set layer_rc $check_rc
}

# Extraction rules of the slow corner, as the route stage extracts it, and
# of the fast one for the low end of each layer's resistance
set rc_rules       [setting_from_env LAYER_RC_RULES \
                        [expr {[info exists kit(rc_rules,slow)] ? $kit(rc_rules,slow) : ""}]]
set fast_rules     [expr {[info exists kit(rc_rules,fast)] ? $kit(rc_rules,fast) : ""}]
if {$rc_rules eq "" || $fast_rules eq ""} {
    error "no extraction rules for the slow and fast corners in the kit set-up"
}

read_corner_views
read_db $route_dir/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_rc
if {$estimate_model eq "plain"} {
    if {![file exists tools/estimate_options.tcl]} {
        error "the plain estimate model needs the router's hook tools/estimate_options.tcl"
    }
    source tools/estimate_options.tcl
}

# Layers and adjustments of the route stage, for the new global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $groute_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $fit_dir
set report_file [expr {$check_rc eq "" ? "$fit_dir/fit_report.txt" : "$fit_dir/check_report.txt"}]
file delete -force $report_file
if {$check_rc eq ""} {
    file delete -force $fit_dir/layer_rc.tcl $fit_dir/layer_rc.rejected.tcl
}

# The route stage's input hash names the run
set route_stamp unknown
if {[file exists $route_dir/inputs.sha]} {
    set channel [open $route_dir/inputs.sha]
    set route_stamp [string range [read $channel] 0 11]
    close $channel
}

set commit unknown
catch {set commit [exec git rev-parse --short HEAD]}

# =============================================================================
# Procedures
# =============================================================================

# Arrival of the launching clock edge at the start register. Among the
# rising and falling arrivals at its clock pins, the latest one no later
# than the first data pin is taken. A port start has none, and its own
# arrival is used.
proc launch_arrival {end} {
    set first [lindex [get_property $end points] 0]
    set pin [get_property $first pin]
    set data [get_property $first arrival]
    if {[get_property $pin is_port]} {
        return $data
    }
    set launch ""
    foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
        if {![get_property $clock_pin is_clock] || [get_property $clock_pin direction] ne "input"} {
            continue
        }
        foreach edge {rise fall} {
            set arrival [get_property $clock_pin arrival_max_$edge]
            if {$arrival ne "" && $arrival <= $data && ($launch eq "" || $arrival > $launch)} {
                set launch $arrival
            }
        }
    }
    if {$launch eq ""} {
        error "no launching clock arrival at [get_full_name $pin]"
    }
    return $launch
}

# Setup ends of the slow scene in slack order, one per endpoint
proc worst_setup_ends {count} {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count [expr {4 * $count}] \
                  -endpoint_path_count 1 -sort_by_slack]
    set kept {}
    set seen {}
    foreach end $ends {
        if {[$end check_role] in {recovery removal}} {
            continue
        }
        set endpoint [get_full_name [get_property $end endpoint]]
        if {[dict exists $seen $endpoint]} {
            continue
        }
        dict set seen $endpoint 1
        lappend kept $end
        if {[llength $kept] == $count} {
            break
        }
    }
    return $kept
}

# Data path of an end: pins, arrivals, and the delay of each stage from
# the driving cell's input (or the launching edge) to the load pin
proc path_record {end} {
    set launch [launch_arrival $end]
    set pins {}
    set edges {}
    set stages {}
    set stage_start $launch
    set points [get_property $end points]
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        lappend pins $pin
        lappend edges [$point edge]
        if {$point ne [lindex $points 0] && ([get_property $pin direction] eq "input"
                                              || [get_property $pin is_port])} {
            set net [get_nets -of_objects $pin]
            set ::net_objects([get_full_name $net]) $net
            lappend stages [list [get_full_name $net] [expr {$arrival - $stage_start}]]
            set stage_start $arrival
        }
    }
    set arrival [get_property $end arrival]
    return [dict create start [lindex $pins 0] end [lindex $pins end] pins $pins edges $edges \
                slack [get_property $end slack] arrival $arrival launch $launch \
                delay [expr {$arrival - $launch}] stages $stages]
}

# Data path delay of the same pins and edges under the present parasitics.
# The worst path from the start to the end is taken when it passes them.
# Otherwise the input pins fix the path, because each has one driver, at
# some twenty times the cost.
proc path_delay_now {record} {
    set edge_names {^ rise v fall}
    set ends [find_timing_paths -path_delay max -scenes slow -from [dict get $record start] \
                  -to [dict get $record end]]
    set points [get_property [lindex $ends 0] points]
    if {[lmap point $points {get_property $point pin}] ne [dict get $record pins]
        || [lmap point $points {$point edge}] ne [dict get $record edges]} {
        set pins [dict get $record pins]
        set edges [lmap edge [dict get $record edges] {dict get $edge_names $edge}]
        set options [list -[lindex $edges 0]_from [lindex $pins 0] -[lindex $edges end]_to [lindex $pins end]]
        foreach pin [lrange $pins 1 end-1] edge [lrange $edges 1 end-1] {
            if {[get_property $pin direction] eq "input"} {
                lappend options -${edge}_through $pin
            }
        }
        set ends [find_timing_paths -path_delay max -scenes slow {*}$options]
    }
    if {[llength $ends] == 0} {
        error "path to [get_full_name [dict get $record end]] not found again"
    }
    set end [lindex $ends 0]
    set arrival [get_property $end arrival]
    return [list [expr {$arrival - [launch_arrival $end]}] $arrival]
}

# Relative errors of the recorded paths under the present parasitics, of
# the data path delay or of the data arrival
proc path_errors {records {measure delay}} {
    set index [expr {$measure eq "delay" ? 0 : 1}]
    set errors {}
    foreach record $records {
        set extracted [dict get $record $measure]
        set now [lindex [path_delay_now $record] $index]
        lappend errors [expr {($now - $extracted) / $extracted}]
    }
    return $errors
}

proc error_summary {errors} {
    set worst 0.0
    set total 0.0
    set over 0
    foreach value $errors {
        set worst [expr {max($worst, abs($value))}]
        set total [expr {$total + abs($value)}]
        if {abs($value) > $::error_bound} {
            incr over
        }
    }
    return [dict create worst $worst mean [expr {$total / [llength $errors]}] over $over]
}

# Routed length by layer and direction, in microns, and vias by cut layer.
# Each path of the wire is a run of points on one layer, and a via moves
# the run to its other layer.
proc wire_measure {net} {
    set measure [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $measure
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set last {}
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ?
                                         [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {[llength $last] == 2} {
                    set layer [[$decoder getLayer] getName]
                    dict incr measure $layer,h [expr {abs([lindex $point 0] - [lindex $last 0])}]
                    dict incr measure $layer,v [expr {abs([lindex $point 1] - [lindex $last 1])}]
                }
                set last $point
            } \
            $odb::dbWireDecoder_TECH_VIA {
                dict incr measure [[[[$decoder getTechVia] getBottomLayer] getUpperLayer] getName]
            } \
            $odb::dbWireDecoder_VIA {
                dict incr measure [[[[$decoder getVia] getBottomLayer] getUpperLayer] getName]
            }
    }
    odb::delete_dbWireDecoder $decoder
    foreach key [dict keys $measure *,?] {
        dict set measure $key [expr {double([dict get $measure $key]) / $::dbu}]
    }
    return $measure
}

proc measure_value {measure key} {
    return [expr {[dict exists $measure $key] ? [dict get $measure $key] : 0}]
}

proc layer_length {measure layer} {
    return [expr {[measure_value $measure $layer,h] + [measure_value $measure $layer,v]}]
}

# Total capacitance (pF) and resistance (ohm) of each net of a SPEF file
proc spef_totals {file} {
    set names {}
    set totals {}
    set net ""
    set section ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [regexp -inline -all {\S+} $line]
        switch -glob -- [lindex $fields 0] {
            *NAME_MAP { set section map }
            *PORTS - *DEFINE { set section "" }
            *D_NET {
                set net [string map {\\ {}} [lindex $fields 1]]
                if {[dict exists $names $net]} {
                    set net [dict get $names $net]
                }
                dict set totals $net [list [lindex $fields 2] 0.0]
            }
            *CONN - *CAP { set section "" }
            *RES { set section res }
            *END { set section "" }
            default {
                if {$section eq "map" && [llength $fields] == 2} {
                    dict set names [lindex $fields 0] [string map {\\ {}} [lindex $fields 1]]
                } elseif {$section eq "res" && [llength $fields] >= 4} {
                    lassign [dict get $totals $net] capacitance resistance
                    dict set totals $net [list $capacitance [expr {$resistance + [lindex $fields 3]}]]
                }
            }
        }
    }
    close $channel
    return $totals
}

# Linear solve by Gaussian elimination with partial pivoting; empty when
# the matrix is singular
proc linear_solve {matrix vector} {
    set size [llength $vector]
    for {set row 0} {$row < $size} {incr row} {
        lset matrix $row [concat [lindex $matrix $row] [lindex $vector $row]]
    }
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row $column} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
                set pivot $row
            }
        }
        if {abs([lindex $matrix $pivot $column]) < 1e-12} {
            return {}
        }
        set swap [lindex $matrix $pivot]
        lset matrix $pivot [lindex $matrix $column]
        lset matrix $column $swap
        for {set row 0} {$row < $size} {incr row} {
            if {$row == $column} {
                continue
            }
            set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
            for {set index $column} {$index <= $size} {incr index} {
                lset matrix $row $index [expr {[lindex $matrix $row $index]
                                               - $factor * [lindex $matrix $column $index]}]
            }
        }
    }
    set solution {}
    for {set row 0} {$row < $size} {incr row} {
        lappend solution [expr {[lindex $matrix $row end] / [lindex $matrix $row $row]}]
    }
    return $solution
}

# Least squares with every value 0 or more. With at most ten unknowns each
# subset of free unknowns is solved in turn, and the best one whose values
# are all positive is kept. Columns are scaled to unit norm first because
# lengths and via counts differ by orders of magnitude.
proc nonnegative_fit {rows values} {
    set size [llength [lindex $rows 0]]
    set scales {}
    for {set column 0} {$column < $size} {incr column} {
        set sum 0.0
        foreach row $rows {
            set sum [expr {$sum + [lindex $row $column] ** 2}]
        }
        lappend scales [expr {$sum > 0 ? sqrt($sum) : 0.0}]
    }
    set gram {}
    set moment {}
    for {set i 0} {$i < $size} {incr i} {
        set gram_row {}
        for {set j 0} {$j < $size} {incr j} {
            set sum 0.0
            if {[lindex $scales $i] > 0 && [lindex $scales $j] > 0} {
                foreach row $rows {
                    set sum [expr {$sum + [lindex $row $i] * [lindex $row $j]}]
                }
                set sum [expr {$sum / [lindex $scales $i] / [lindex $scales $j]}]
            }
            lappend gram_row $sum
        }
        lappend gram $gram_row
        set sum 0.0
        if {[lindex $scales $i] > 0} {
            foreach row $rows value $values {
                set sum [expr {$sum + [lindex $row $i] * $value}]
            }
            set sum [expr {$sum / [lindex $scales $i]}]
        }
        lappend moment $sum
    }
    set best {}
    set best_cost ""
    for {set mask 1} {$mask < (1 << $size)} {incr mask} {
        set free {}
        for {set i 0} {$i < $size} {incr i} {
            if {($mask >> $i) & 1 && [lindex $scales $i] > 0} {
                lappend free $i
            }
        }
        if {[llength $free] == 0} {
            continue
        }
        set sub_gram [lmap i $free {lmap j $free {lindex $gram $i $j}}]
        set sub_moment [lmap i $free {lindex $moment $i}]
        set solution [linear_solve $sub_gram $sub_moment]
        if {$solution eq "" || [tcl::mathfunc::min {*}$solution] < 0} {
            continue
        }
        set full [lrepeat $size 0.0]
        foreach i $free value $solution {
            lset full $i $value
        }
        # Cost less the constant sum of squared values
        set cost 0.0
        for {set i 0} {$i < $size} {incr i} {
            set sum 0.0
            for {set j 0} {$j < $size} {incr j} {
                set sum [expr {$sum + [lindex $gram $i $j] * [lindex $full $j]}]
            }
            set cost [expr {$cost + [lindex $full $i] * ($sum - 2.0 * [lindex $moment $i])}]
        }
        if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best $full
        }
    }
    if {$best eq ""} {
        error "least squares fit found no solution"
    }
    return [lmap value $best scale $scales {expr {$scale > 0 ? $value / $scale : 0.0}}]
}

# Root mean square of the fit residuals over that of the extracted totals
proc residual_summary {rows values coefficients} {
    set squares 0.0
    set total 0.0
    foreach row $rows value $values {
        set fit 0.0
        foreach length $row coefficient $coefficients {
            set fit [expr {$fit + $length * $coefficient}]
        }
        set squares [expr {$squares + ($fit - $value) ** 2}]
        set total [expr {$total + $value ** 2}]
    }
    return [expr {sqrt($squares / $total)}]
}

# Capacitance of a min-width wire in the kit's rules, pF/um: the lowest
# with no neighbour and the highest between two at the least spacing, over
# every pattern of layers above and below. Rules count li1 as metal 1.
proc rules_capacitance {file layer} {
    set level [[$::tech findLayer $layer] getRoutingLevel]
    set low ""
    set high ""
    set table ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^Metal (\d+) (OVER|UNDER) \d+( UNDER \d+)?\s*$} $line -> metal]} {
            set table $metal
            set rows {}
        } elseif {[string match "END DIST*" $line]} {
            if {$table eq $level && [llength $rows] > 0} {
                set rows [lsort -real -index 0 $rows]
                foreach row [list [lindex $rows 0] [lindex $rows end]] {
                    lassign $row distance coupling fringe
                    set total [expr {2 * $coupling + $fringe}]
                    if {$low eq "" || $total < $low} {
                        set low $total
                    }
                    if {$high eq "" || $total > $high} {
                        set high $total
                    }
                }
            }
            set table ""
        } elseif {$table ne "" && [regexp {^[0-9.]+\s} $line]} {
            lappend rows [lrange $line 0 2]
        }
    }
    close $channel
    if {$low eq ""} {
        error "no capacitance table for $layer in $file"
    }
    return [list $low $high]
}

# Resistance of a min-width wire in the kit's rules, kohm/um
proc rules_resistance {file layer} {
    set level [[$::tech findLayer $layer] getRoutingLevel]
    set channel [open $file]
    set found 0
    set resistance ""
    while {[gets $channel line] >= 0} {
        if {[regexp "^Metal $level RESOVER 0\\s*\$" $line]} {
            set found 1
        } elseif {$found && [regexp {^[0-9.]+\s} $line]} {
            set resistance [lindex $line 3]
            break
        }
    }
    close $channel
    if {$resistance eq ""} {
        error "no resistance for $layer in $file"
    }
    return $resistance
}

# Width (um) and resistance (ohm a square, or a cut) of each layer of the
# technology LEF. The database's own values are not used, because
# set_layer_rc in this and earlier sessions overwrites them.
proc lef_layers {file} {
    set layers {}
    set layer ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
        } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width]
                  && ![dict exists $layers $layer width]} {
            dict set layers $layer width $width
        } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> - value]} {
            dict set layers $layer resistance $value
        }
    }
    close $channel
    return $layers
}

# Kit values and physical range of each fitted value, keyed by layer and
# position in a value entry (1 capacitance, 2 resistance). The low end of a
# layer's resistance is the lower of the LEF's sheet resistance and the fast
# rules at min width, the high end the slow rules. Vias keep the LEF's
# resistance a cut, because the kit gives no other and every signal via of
# the router has one cut.
proc physical_ranges {} {
    set lef [lef_layers $::tech_lef]
    set ranges {}
    foreach layer $::fit_layers {
        if {![dict exists $lef $layer resistance] || ![dict exists $lef $layer width]} {
            error "no width or sheet resistance for $layer in $::tech_lef"
        }
        set sheet [expr {[dict get $lef $layer resistance] / [dict get $lef $layer width] / 1000.0}]
        set fast [rules_resistance $::fast_rules $layer]
        set slow [rules_resistance $::rc_rules $layer]
        dict set ranges $layer,1 [rules_capacitance $::rc_rules $layer]
        dict set ranges $layer,2 [list [expr {min($sheet, $fast)}] $slow]
        dict set ranges $layer,kit [list $sheet $fast $slow]
    }
    foreach via $::fit_vias {
        if {![dict exists $lef $via resistance]} {
            error "no resistance for $via in $::tech_lef"
        }
        set cut [expr {[dict get $lef $via resistance] / 1000.0}]
        dict set ranges $via,2 [list $cut $cut]
        dict set ranges $via,kit [list $cut]
    }
    return $ranges
}

# Values outside their range, as text. Written values keep five figures,
# so the ends give way by that much.
proc range_faults {values ranges} {
    set faults {}
    foreach parameter $::parameters {
        lassign $parameter name index
        set value [lindex [dict get $values $name] $index]
        lassign [dict get $ranges $name,$index] low high
        if {$value < $low * (1 - 1e-4) || $value > $high * (1 + 1e-4)} {
            lappend faults [format "%s %s %.4e outside %.4e to %.4e" $name \
                                [expr {$index == 1 ? "C" : "R"}] $value $low $high]
        }
    }
    return $faults
}

proc clip_to_ranges {values ranges} {
    foreach parameter $::parameters {
        lassign $parameter name index
        lassign [dict get $ranges $name,$index] low high
        set entry [dict get $values $name]
        dict set values $name [lreplace $entry $index $index \
                                   [expr {min($high, max($low, [lindex $entry $index]))}]]
    }
    return $values
}

# Values of set_layer_rc in a file: layer or via name to {kind capacitance
# resistance}
proc read_layer_rc {file} {
    set values {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)$} $line -> kind name options]} {
            set capacitance ""
            set resistance ""
            regexp -- {-capacitance\s+(\S+)} $options -> capacitance
            regexp -- {-resistance\s+(\S+)} $options -> resistance
            dict set values $name [list $kind $capacitance $resistance]
        }
    }
    close $channel
    return $values
}

proc apply_layer_rc {values} {
    dict for {name entry} $values {
        lassign $entry kind capacitance resistance
        if {$kind eq "via"} {
            set_layer_rc -via $name -resistance $resistance
        } else {
            set_layer_rc -layer $name -capacitance $capacitance -resistance $resistance
        }
    }
}

proc global_route_errors {values} {
    apply_layer_rc $values
    estimate_parasitics -global_routing
    return [path_errors $::records]
}

# Length that the global route estimate gives each path net on each layer.
# One layer at a time has a known capacitance and the others none, so a
# net's estimated wire capacitance over that value is its length there.
proc estimated_lengths {values nets} {
    set unit 1e-4
    set lengths {}
    foreach layer $::fit_layers {
        dict for {name entry} $values {
            if {[lindex $entry 0] eq "layer"} {
                set_layer_rc -layer $name -capacitance [expr {$name eq $layer ? $unit : 0.0}]
            }
        }
        estimate_parasitics -global_routing
        foreach net $nets {
            dict set lengths $net $layer \
                [expr {[get_property $::net_objects($net) wire_capacitance] / $unit}]
        }
    }
    apply_layer_rc $values
    return $lengths
}

# Length along x and y that the placement estimate gives each path net,
# found in the same way
proc placement_lengths {nets} {
    set unit 1e-4
    set lengths {}
    foreach side {h v} other {v h} {
        set_wire_rc -signal -${side}_capacitance $unit -${other}_capacitance 0.0 \
            -h_resistance 1e-3 -v_resistance 1e-3
        estimate_parasitics -placement
        foreach net $nets {
            dict set lengths $net $side \
                [expr {[get_property $::net_objects($net) wire_capacitance] / $unit}]
        }
    }
    return $lengths
}

# A new global route of the routed netlist. The stored routes of nets that
# the route stage's repair moved are stale, and a global route over drawn
# wires keeps them, so every signal net loses its wire and guides first.
# Nothing of this session is written back.
proc fresh_global_route {} {
    set wired 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr wired
        }
        $net clearGuides
    }

    # Critical nets take the flow's share, as in the route stage
    tee -variable route_log [list global_route -allow_congestion -verbose \
                                 -critical_nets_percentage $::groute_critical_nets]
    set overflow ""
    set in_table 0
    foreach line [split $route_log \n] {
        if {[string match "*Final congestion report*" $line]} {
            set in_table 1
        } elseif {$in_table && [regexp {^\s*Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} \
                                    $line -> overflow]} {
            break
        }
    }
    if {$overflow eq "" || ![regexp {Total wirelength:\s*([0-9.]+)} $route_log -> wire_length]
        || ![regexp {Routed nets:\s*(\d+)} $route_log -> routed]} {
        error "global route: no final congestion table, wire length or net count in the router's output"
    }

    # A net that is not routed anew keeps a stale estimate
    if {$routed < $wired} {
        error "the new global route routed $routed of the $wired nets that had wire"
    }
    return [dict create wired $wired overflow $overflow wire_length $wire_length]
}

# Agreement of estimated with routed lengths on the path nets: totals by
# layer, the share of nets whose length is within 10% and 25% of the
# routed one, the median ratio, and the share of routed wire that the
# estimate lays on the same layer of the same net
proc agreement {nets routed estimated} {
    set totals {}
    set ratios {}
    set near 0
    set fair 0
    set same 0.0
    set all 0.0
    foreach name $nets {
        set routed_total 0.0
        set estimated_total 0.0
        foreach layer $::fit_layers length [dict get $routed $name] {
            set estimate [dict get $estimated $name $layer]
            dict set totals $layer [expr {[measure_value $totals $layer] + $estimate}]
            set routed_total [expr {$routed_total + $length}]
            set estimated_total [expr {$estimated_total + $estimate}]
            set same [expr {$same + min($length, $estimate)}]
        }
        set all [expr {$all + $routed_total}]
        set ratio [expr {$estimated_total / $routed_total}]
        lappend ratios $ratio
        if {abs($ratio - 1) <= 0.1} {
            incr near
        }
        if {abs($ratio - 1) <= 0.25} {
            incr fair
        }
    }
    set count [llength $nets]
    set ratios [lsort -real $ratios]
    return [dict create totals $totals near [expr {double($near) / $count}] \
                fair [expr {double($fair) / $count}] median [lindex $ratios [expr {$count / 2}]] \
                same [expr {$same / $all}]]
}

# Step of the value multipliers that minimizes the worst path error on a
# linear model of the errors (one column of slopes a value), each step held
# between its lower and upper bound. The largest error is approached by
# projected Newton steps on ever higher powers of the errors, which stay
# smooth where the largest one changes hands.
proc minimax_step {errors slopes lower upper} {
    set size [llength $slopes]
    set step [lrepeat $size 0.0]
    foreach power {8 16 32 64} {
        for {set round 0} {$round < 30} {incr round} {
            set residuals [model_residuals $errors $slopes $step]
            set scale [tcl::mathfunc::max {*}[lmap value $residuals {expr {abs($value)}}]]
            if {$scale == 0} {
                return $step
            }
            set gradient {}
            set hessian {}
            for {set i 0} {$i < $size} {incr i} {
                set sum 0.0
                foreach slope [lindex $slopes $i] value $residuals {
                    set sum [expr {$sum + $power * $slope / $scale * ($value / $scale) ** ($power - 1)}]
                }
                lappend gradient $sum
                set row {}
                for {set j 0} {$j < $size} {incr j} {
                    set sum 0.0
                    foreach first [lindex $slopes $i] second [lindex $slopes $j] value $residuals {
                        set sum [expr {$sum + $power * ($power - 1) * $first * $second / $scale ** 2
                                       * ($value / $scale) ** ($power - 2)}]
                    }
                    lappend row $sum
                }
                lappend hessian $row
            }

            # Values at a bound that the gradient pushes against stay there
            set free {}
            for {set i 0} {$i < $size} {incr i} {
                set value [lindex $step $i]
                set slope [lindex $gradient $i]
                if {!(($value <= [lindex $lower $i] && $slope > 0) || ($value >= [lindex $upper $i] && $slope < 0))} {
                    lappend free $i
                }
            }
            if {[llength $free] == 0} {
                break
            }
            set largest [tcl::mathfunc::max {*}[lmap i $free {lindex $hessian $i $i}]]
            set sub_hessian [lmap i $free {lmap j $free {
                expr {[lindex $hessian $i $j] + ($i == $j ? 1e-9 * $largest + 1e-30 : 0.0)}
            }}]
            set direction [linear_solve $sub_hessian [lmap i $free {expr {-[lindex $gradient $i]}}]]
            if {$direction eq ""} {
                break
            }

            set cost [power_cost $residuals $scale $power]
            set moved 0
            for {set length 1.0} {$length > 1e-6} {set length [expr {$length / 2}]} {
                set trial $step
                foreach i $free move $direction {
                    lset trial $i [expr {min([lindex $upper $i], max([lindex $lower $i],
                                                                      [lindex $step $i] + $length * $move))}]
                }
                if {[power_cost [model_residuals $errors $slopes $trial] $scale $power] < $cost} {
                    set step $trial
                    set moved 1
                    break
                }
            }
            if {!$moved} {
                break
            }
        }
    }
    return $step
}

proc model_residuals {errors slopes step} {
    set residuals $errors
    foreach column $slopes move $step {
        set residuals [lmap value $residuals slope $column {expr {$value + $slope * $move}}]
    }
    return $residuals
}

proc power_cost {residuals scale power} {
    set sum 0.0
    foreach value $residuals {
        set sum [expr {$sum + ($value / $scale) ** $power}]
    }
    return $sum
}

# =============================================================================
# Extraction and worst paths
# =============================================================================

set started [clock seconds]
extract_parasitics -ext_model_file $rc_rules
write_spef $fit_dir/$design.slow.spef
read_spef -corner slow $fit_dir/$design.slow.spef

set records [lmap end [worst_setup_ends $path_count] {path_record $end}]
if {[llength $records] < $path_count} {
    error "[llength $records] setup paths found, $path_count wanted"
}

set path_nets {}
foreach record $records {
    foreach stage [dict get $record stages] {
        dict set path_nets [lindex $stage 0] 1
    }
}
set path_nets [dict keys $path_nets]
if {[llength $path_nets] == 0} {
    error "no nets on the worst paths"
}

set channel [open $fit_dir/paths.txt w]
puts $channel "Worst $path_count setup paths at ss on extracted parasitics, ns"
puts $channel "A stage runs from the driving cell's input, or the launching edge, to the load pin."
foreach record $records {
    puts $channel ""
    puts $channel [format "path to %s from %s" [get_full_name [dict get $record end]] \
                       [get_full_name [dict get $record start]]]
    puts $channel [format "  slack %.3f  arrival %.3f  launch %.3f  data path %.3f" \
                       [dict get $record slack] [dict get $record arrival] [dict get $record launch] \
                       [dict get $record delay]]
    foreach stage [dict get $record stages] {
        puts $channel [format "  %8.3f  %s" [lindex $stage 1] [lindex $stage 0]]
    }
}
close $channel

# =============================================================================
# Routed wires and stored global routes of the path nets
# =============================================================================

write_spef -nets [lmap name $path_nets {set net_objects($name)}] $fit_dir/path_nets.spef
set totals [spef_totals $fit_dir/path_nets.spef]

set measures {}
foreach name $path_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $totals $name]} {
        error "path net $name has no database net or no extracted values"
    }
    dict set measures $name [wire_measure $net]
}

set platform_values [read_layer_rc $platform_rc]
set parameters {}
foreach layer $fit_layers {
    lappend parameters [list $layer 1] [list $layer 2]
}
foreach via $fit_vias {
    lappend parameters [list $via 2]
}
set ranges [physical_ranges]
set moving {}
foreach parameter $parameters {
    lassign [dict get $ranges [join $parameter ,]] low high
    if {$high > $low} {
        lappend moving $parameter
    }
}

set stored_lengths [estimated_lengths $platform_values $path_nets]
set stored_summary [error_summary [global_route_errors $platform_values]]
puts [format "layer rc     %d paths, %d nets, stored global routes, platform worst %.2f%%, %.1f min" \
          [llength $records] [llength $path_nets] [expr {100 * [dict get $stored_summary worst]}] \
          [expr {([clock seconds] - $started) / 60.0}]]

# =============================================================================
# New global route
# =============================================================================

# The new route is timed with the flow's wire values, as in the route
# stage, which matters only where critical nets go by their slack
set started [clock seconds]
set route_values [expr {[file exists $layer_rc] ? $layer_rc : $platform_rc}]
set_wire_values
estimate_parasitics -global_routing
set fresh_route [fresh_global_route]
set estimated [estimated_lengths $platform_values $path_nets]
set placed [placement_lengths $path_nets]
source $platform_rc
puts [format "layer rc     new global route, overflow %d, %.1f min" [dict get $fresh_route overflow] \
          [expr {([clock seconds] - $started) / 60.0}]]

set fit_nets {}
set routed_rows {}
set capacitance_values {}
set resistance_values {}
set routed_lengths {}
set routed_by_net {}
set estimated_total {}
set channel [open $fit_dir/nets.txt w]
puts $channel "Path nets: routed length (r), stored global route (s) and new global route (e) as the\
               estimate lays them, um; vias; extracted C and R"
puts $channel [format "%-36s %s %s %s %9s %9s %s %10s %10s" net \
                   [join [lmap layer $fit_layers {format "%9s" "$layer r"}]] \
                   [join [lmap layer $fit_layers {format "%9s" "$layer s"}]] \
                   [join [lmap layer $fit_layers {format "%9s" "$layer e"}]] "x place" "y place" \
                   [join [lmap via $fit_vias {format "%5s" $via}]] "C pF" "R ohm"]
foreach name $path_nets {
    set measure [dict get $measures $name]
    set routed [lmap layer $fit_layers {layer_length $measure $layer}]
    if {[tcl::mathop::+ {*}$routed] == 0} {
        continue
    }
    set vias [lmap via $fit_vias {measure_value $measure $via}]
    set stored [lmap layer $fit_layers {dict get $stored_lengths $name $layer}]
    set estimate [lmap layer $fit_layers {dict get $estimated $name $layer}]
    set placement [list [dict get $placed $name h] [dict get $placed $name v]]
    lassign [dict get $totals $name] capacitance resistance

    lappend fit_nets $name
    dict set routed_by_net $name $routed
    lappend routed_rows [concat $routed $vias]
    lappend capacitance_values $capacitance
    lappend resistance_values [expr {$resistance / 1000.0}]
    foreach layer $fit_layers length $estimate {
        dict set estimated_total $layer [expr {[measure_value $estimated_total $layer] + $length}]
        foreach side {h v} {
            dict set routed_lengths $layer,$side [expr {[measure_value $routed_lengths $layer,$side]
                                                        + [measure_value $measure $layer,$side]}]
        }
    }
    puts $channel [format "%-36s %s %s %s %9.1f %9.1f %s %10.5f %10.2f" $name \
                       [join [lmap length $routed {format %9.1f $length}]] \
                       [join [lmap length $stored {format %9.1f $length}]] \
                       [join [lmap length $estimate {format %9.1f $length}]] {*}$placement \
                       [join [lmap count $vias {format %5d $count}]] $capacitance $resistance]
}
close $channel
if {[llength $fit_nets] == 0} {
    error "no routed wire on the path nets"
}
foreach layer $fit_layers {
    if {[measure_value $estimated_total $layer] == 0 && [layer_length $routed_lengths $layer] > 0} {
        error "the global route estimate gives no length on $layer"
    }
}

# Path nets with routed wire but none in the new estimate
set bare 0
foreach name $fit_nets {
    if {[tcl::mathop::+ {*}[lmap layer $fit_layers {dict get $estimated $name $layer}]] == 0} {
        incr bare
    }
}

set stored_agreement [agreement $fit_nets $routed_by_net $stored_lengths]
set fresh_agreement [agreement $fit_nets $routed_by_net $estimated]

# =============================================================================
# Fit
# =============================================================================

# Per length of routed wire, as the extraction sees it
set routed_fit [dict create]
set capacitances [nonnegative_fit [lmap row $routed_rows {lrange $row 0 3}] $capacitance_values]
set resistances [nonnegative_fit $routed_rows $resistance_values]
foreach layer $fit_layers capacitance $capacitances resistance [lrange $resistances 0 3] {
    dict set routed_fit $layer [list layer $capacitance $resistance]
}
foreach via $fit_vias resistance [lrange $resistances 4 end] {
    dict set routed_fit $via [list via "" $resistance]
}
set routed_residual [residual_summary [lmap row $routed_rows {lrange $row 0 3}] $capacitance_values \
                         $capacitances]

set started [clock seconds]
if {$check_rc eq ""} {
    # The estimate lays the path nets longer than the router does, and on
    # other layers. Each layer's routed values are scaled by routed over
    # estimated length on that layer, vias keep their routed values, and
    # all are then held within their ranges.
    set fitted $platform_values
    foreach layer $fit_layers {
        set scale [expr {[layer_length $routed_lengths $layer] / [dict get $estimated_total $layer]}]
        lassign [dict get $routed_fit $layer] kind capacitance resistance
        dict set fitted $layer [list layer [expr {$capacitance * $scale}] [expr {$resistance * $scale}]]
    }
    foreach via $fit_vias {
        dict set fitted $via [dict get $routed_fit $via]
    }
    set fitted [clip_to_ranges $fitted $ranges]
    set errors [global_route_errors $fitted]
    set scaled_summary [error_summary $errors]

    # Scaling keeps the ratios between layers that the router gives, which
    # need not suit the paths. Every value is moved by a step in turn, the
    # slopes of the path errors give a linear model, and the multipliers
    # that minimize the worst error on it within the ranges are tried. A
    # round is kept only if it gains, and later rounds run only while the
    # bound is missed.
    set summary $scaled_summary
    for {set round 1} {$round == 1 || ($round <= $refine_rounds && [dict get $summary worst] > $error_bound)} \
        {incr round} {
        set slopes {}
        set lower {}
        set upper {}
        foreach parameter $moving {
            lassign $parameter name index
            set value [lindex [dict get $fitted $name] $index]
            lassign [dict get $ranges $name,$index] low high
            set move [expr {$value * (1 + $refine_step) <= $high ? $refine_step : -$refine_step}]
            set trial $fitted
            dict set trial $name [lreplace [dict get $fitted $name] $index $index [expr {$value * (1 + $move)}]]
            lappend slopes [lmap moved [global_route_errors $trial] error $errors {
                expr {($moved - $error) / $move}
            }]
            lappend lower [expr {max(-$refine_reach, $low / $value - 1)}]
            lappend upper [expr {min($refine_reach, $high / $value - 1)}]
        }
        set step [minimax_step $errors $slopes $lower $upper]
        set trial $fitted
        foreach parameter $moving move $step {
            lassign $parameter name index
            set entry [dict get $trial $name]
            dict set trial $name [lreplace $entry $index $index [expr {[lindex $entry $index] * (1 + $move)}]]
        }
        set trial [clip_to_ranges $trial $ranges]
        set trial_errors [global_route_errors $trial]
        set trial_summary [error_summary $trial_errors]
        puts [format "layer rc     adjustment round %d: worst %.2f%% against %.2f%%, %.1f min" $round \
                  [expr {100 * [dict get $trial_summary worst]}] [expr {100 * [dict get $summary worst]}] \
                  [expr {([clock seconds] - $started) / 60.0}]]
        if {[dict get $trial_summary worst] >= [dict get $summary worst]} {
            break
        }
        set fitted $trial
        set errors $trial_errors
        set summary $trial_summary
    }

    # Placement estimates take the fitted layer values mixed by the routed
    # length along x and along y, so that they stay within the ranges too
    set wire_values {}
    foreach side {h v} {
        set capacitance 0.0
        set resistance 0.0
        set length 0.0
        foreach layer $fit_layers {
            set share [measure_value $routed_lengths $layer,$side]
            lassign [dict get $fitted $layer] kind layer_capacitance layer_resistance
            set capacitance [expr {$capacitance + $layer_capacitance * $share}]
            set resistance [expr {$resistance + $layer_resistance * $share}]
            set length [expr {$length + $share}]
        }
        lappend wire_values [expr {$capacitance / $length}] [expr {$resistance / $length}]
    }
    lassign $wire_values h_capacitance h_resistance v_capacitance v_resistance

    set used_rc $fit_dir/layer_rc.tcl
    set channel [open $used_rc w]
    puts $channel "# [string repeat = 77]"
    puts $channel "# layer_rc.tcl"
    puts $channel "# Layer RC of htt_tunnel fitted to extraction"
    puts $channel "# [string repeat = 77]"
    puts $channel "# Generated by make layer_rc_fit (scripts/layer_rc_fit.tcl) on the routed design"
    puts $channel "# of route run $route_stamp, commit $commit, estimate model $estimate_model; do not edit."
    puts $channel ""
    puts $channel "# Capacitance pF/um, resistance kohm/um, via resistance kohm, each within"
    puts $channel "# its layer's physical range. The values suit global route estimates, which"
    puts $channel "# lay longer wires than the router. li1, met5 and via4 carry no signal wire"
    puts $channel "# and keep the platform's."
    dict for {name entry} $fitted {
        lassign $entry kind capacitance resistance
        if {$kind eq "via"} {
            puts $channel [format "set_layer_rc -via   %-5s -resistance %.4e" $name $resistance]
        } else {
            puts $channel [format "set_layer_rc -layer %-5s -capacitance %.4e -resistance %.4e" \
                               $name $capacitance $resistance]
        }
    }
    puts $channel ""
    puts $channel "# Placement estimates, the layer values mixed by routed length along x and y"
    puts $channel [format "set_wire_rc -signal -h_capacitance %.4e -h_resistance %.4e \\" \
                       $h_capacitance $h_resistance]
    puts $channel [format "    -v_capacitance %.4e -v_resistance %.4e" $v_capacitance $v_resistance]
    puts $channel "set_wire_rc -clock -layer met3"
    close $channel
} else {
    set used_rc $check_rc
    set fitted [dict merge $platform_values [read_layer_rc $check_rc]]
}
set faults [range_faults $fitted $ranges]

# =============================================================================
# Paths on estimates, platform values and those used
# =============================================================================

source $platform_rc
estimate_parasitics -placement
set placed_before_summary [error_summary [path_errors $records]]

source $used_rc
estimate_parasitics -placement
set placed_after_summary [error_summary [path_errors $records]]

estimate_parasitics -global_routing
set after [path_errors $records]
set after_summary [error_summary $after]
set after_arrival_summary [error_summary [path_errors $records arrival]]

source $platform_rc
estimate_parasitics -global_routing
set before [path_errors $records]
set before_summary [error_summary $before]
set before_arrival_summary [error_summary [path_errors $records arrival]]
source $used_rc
set passed [expr {[dict get $after_summary worst] <= $error_bound && [llength $faults] == 0}]
puts [format "layer rc     estimates compared in %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

# =============================================================================
# Report
# =============================================================================

set report [open $report_file w]
puts $report "Layer RC of $design against extraction, route run $route_stamp"
puts $report ""
if {$check_rc eq ""} {
    puts $report "Fitted to [llength $fit_nets] nets of the $path_count worst setup paths at ss"
    puts $report "(distinct endpoints), each value held within its physical range."
} else {
    puts $report "Values of $check_rc, checked on the $path_count worst setup paths at ss."
}
puts $report "Estimate model: $estimate_model"
puts $report "New global route of the routed netlist, critical nets $groute_critical_nets%, timed with the wire values of"
puts $report "$route_values:"
puts $report [format "%d nets routed anew, overflow %d, %s um" [dict get $fresh_route wired] \
                  [dict get $fresh_route overflow] [dict get $fresh_route wire_length]]
puts $report ""

puts $report "Path nets with routed wire: routed length against the global routes as the estimate"
puts $report "lays them, um, stored in the routed database and new"
puts $report [format "%-6s %10s %10s %10s %8s" layer routed stored new "new/rt"]
set routed_sum 0.0
set stored_sum 0.0
set fresh_sum 0.0
foreach layer $fit_layers {
    set routed_length [layer_length $routed_lengths $layer]
    set stored_length [dict get $stored_agreement totals $layer]
    set fresh_length [dict get $fresh_agreement totals $layer]
    puts $report [format "%-6s %10.0f %10.0f %10.0f %8.2f" $layer $routed_length $stored_length \
                      $fresh_length [expr {$fresh_length / $routed_length}]]
    set routed_sum [expr {$routed_sum + $routed_length}]
    set stored_sum [expr {$stored_sum + $stored_length}]
    set fresh_sum [expr {$fresh_sum + $fresh_length}]
}
puts $report [format "%-6s %10.0f %10.0f %10.0f %8.2f" total $routed_sum $stored_sum $fresh_sum \
                  [expr {$fresh_sum / $routed_sum}]]
puts $report ""
puts $report [format "%-44s %8s %8s" "per net" stored new]
foreach {label key} {"length within 10% of routed" near "length within 25% of routed" fair} {
    puts $report [format "%-44s %7.1f%% %7.1f%%" $label [expr {100 * [dict get $stored_agreement $key]}] \
                      [expr {100 * [dict get $fresh_agreement $key]}]]
}
puts $report [format "%-44s %8.2f %8.2f" "median length over routed" [dict get $stored_agreement median] \
                  [dict get $fresh_agreement median]]
puts $report [format "%-44s %7.1f%% %7.1f%%" "routed wire on the same layer in the estimate" \
                  [expr {100 * [dict get $stored_agreement same]}] [expr {100 * [dict get $fresh_agreement same]}]]
puts $report ""

puts $report "Capacitance, pF/um. The range runs from a min-width wire with no neighbour to one"
puts $report "between two at the least spacing, in the slow rules."
puts $report [format "%-6s %11s %11s %11s %11s %11s" layer low high platform routed used]
foreach layer $fit_layers {
    lassign [dict get $ranges $layer,1] low high
    puts $report [format "%-6s %11.4e %11.4e %11.4e %11.4e %11.4e" $layer $low $high \
                      [lindex [dict get $platform_values $layer] 1] [lindex [dict get $routed_fit $layer] 1] \
                      [lindex [dict get $fitted $layer] 1]]
}
puts $report ""
puts $report "Resistance of a min-width wire, kohm/um. The range runs from the lower of the LEF"
puts $report "and the fast rules to the slow rules."
puts $report [format "%-6s %11s %11s %11s %11s %11s %11s" layer LEF "fast rules" "slow rules" \
                  platform routed used]
foreach layer $fit_layers {
    puts $report [format "%-6s %11.4e %11.4e %11.4e %11.4e %11.4e %11.4e" $layer \
                      {*}[dict get $ranges $layer,kit] [lindex [dict get $platform_values $layer] 2] \
                      [lindex [dict get $routed_fit $layer] 2] [lindex [dict get $fitted $layer] 2]]
}
puts $report ""
puts $report "Via resistance, kohm. Each is held at the LEF's value for one cut."
puts $report [format "%-6s %11s %11s %11s %11s" via LEF platform routed used]
foreach via $fit_vias {
    puts $report [format "%-6s %11.4e %11.4e %11.4e %11.4e" $via [lindex [dict get $ranges $via,kit] 0] \
                      [lindex [dict get $platform_values $via] 2] [lindex [dict get $routed_fit $via] 2] \
                      [lindex [dict get $fitted $via] 2]]
}
puts $report ""
if {$check_rc eq ""} {
    puts $report [format "%-40s %11.4e %11.4e" "placement wire along x, pF/um, kohm/um" \
                      $h_capacitance $h_resistance]
    puts $report [format "%-40s %11.4e %11.4e" "placement wire along y, pF/um, kohm/um" \
                      $v_capacitance $v_resistance]
}
puts $report [format "%-40s %10.1f%%" "net C on routed lengths, rms residual" [expr {100 * $routed_residual}]]
puts $report ""
puts $report "Data path delay on estimates against extraction, relative error"
puts $report [format "%-34s %8s %8s %8s" estimate worst mean "over [expr {round(100 * $error_bound)}]%"]
set rows [list "stored global route, platform" $stored_summary "new global route, platform" $before_summary]
if {$check_rc eq ""} {
    lappend rows "new global route, scaled routed" $scaled_summary
}
lappend rows "new global route, used" $after_summary "placement, platform" $placed_before_summary \
    "placement, used" $placed_after_summary
foreach {label summary} $rows {
    puts $report [format "%-34s %7.2f%% %7.2f%% %8d" $label [expr {100 * [dict get $summary worst]}] \
                      [expr {100 * [dict get $summary mean]}] [dict get $summary over]]
}
puts $report ""
puts $report "Data arrival at the endpoint, clock latency included, for comparison only"
puts $report [format "%-34s %8s %8s %8s" estimate worst mean "over [expr {round(100 * $error_bound)}]%"]
foreach {label summary} [list "new global route, platform" $before_arrival_summary \
                             "new global route, used" $after_arrival_summary] {
    puts $report [format "%-34s %7.2f%% %7.2f%% %8d" $label [expr {100 * [dict get $summary worst]}] \
                      [expr {100 * [dict get $summary mean]}] [dict get $summary over]]
}
puts $report ""
puts $report [format "%-34s %8d" "path nets bare in the estimate" $bare]
puts $report [format "%-34s %8d" "values outside their range" [llength $faults]]
foreach fault $faults {
    puts $report "  $fault"
}
puts $report [format "%-34s %8s" "result on global route" [expr {$passed ? "pass" : "fail"}]]
puts $report ""
puts $report "Twenty paths of largest error on the new global route with the values used, ns"
puts $report [format "%9s %9s %9s %8s  %s" extracted platform used error endpoint]
set order [lsort -real -decreasing -indices [lmap value $after {expr {abs($value)}}]]
foreach index [lrange $order 0 19] {
    set record [lindex $records $index]
    set extracted [dict get $record delay]
    puts $report [format "%9.3f %9.3f %9.3f %7.2f%%  %s" $extracted \
                      [expr {$extracted * (1 + [lindex $before $index])}] \
                      [expr {$extracted * (1 + [lindex $after $index])}] \
                      [expr {100 * [lindex $after $index]}] [get_full_name [dict get $record end]]]
}
close $report

puts [format "layer rc     global route error, platform worst %.2f%% mean %.2f%%, used worst %.2f%%\
              mean %.2f%%, %d values outside their range: %s" [expr {100 * [dict get $before_summary worst]}] \
          [expr {100 * [dict get $before_summary mean]}] [expr {100 * [dict get $after_summary worst]}] \
          [expr {100 * [dict get $after_summary mean]}] [llength $faults] [expr {$passed ? "pass" : "fail"}]]
if {!$passed} {
    # The values stay at hand under a name that no stage reads
    if {$check_rc eq ""} {
        file rename -force $fit_dir/layer_rc.tcl $fit_dir/layer_rc.rejected.tcl
    }
    foreach fault $faults {
        puts "layer rc     $fault"
    }
    if {[dict get $after_summary over] > 0} {
        puts "layer rc     data path error over [expr {round(100 * $error_bound)}]% on\
              [dict get $after_summary over] paths"
    }
    puts "layer rc     see $report_file"
    exit 1
}
