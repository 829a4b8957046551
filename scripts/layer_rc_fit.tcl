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

# Rounds of the capacitance adjustment on path delays, and the step of each
# layer's capacitance that measures its effect
set refine_rounds  3
set refine_step    0.15

# A file given here is judged against extraction in place of a fit
set check_rc       [setting_from_env LAYER_RC_CHECK ""]

# Extraction rules of the slow corner, as the route stage extracts it
set rc_rules       [setting_from_env LAYER_RC_RULES \
                        [expr {[info exists kit(rc_rules,slow)] ? $kit(rc_rules,slow) : ""}]]
if {$rc_rules eq ""} {
    error "no extraction rules for the slow corner in the kit set-up"
}

read_corner_views
read_db $route_dir/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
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

# Step of the capacitance multipliers that minimizes the worst path error
# on a linear model of the errors (one column of slopes per layer). The
# largest error is approached by Newton steps on ever higher powers of the
# errors, which stay smooth where the largest one changes hands.
proc minimax_step {errors slopes} {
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
                    set sum [expr {$sum + $power * $slope * ($value / $scale) ** ($power - 1)}]
                }
                lappend gradient [expr {-$sum}]
                set row {}
                for {set j 0} {$j < $size} {incr j} {
                    set sum 0.0
                    foreach first [lindex $slopes $i] second [lindex $slopes $j] value $residuals {
                        set sum [expr {$sum + $power * ($power - 1) * $first * $second
                                       * ($value / $scale) ** ($power - 2)}]
                    }
                    lappend row [expr {$i == $j && $sum == 0 ? 1.0 : $sum}]
                }
                lappend hessian $row
            }
            set direction [linear_solve $hessian $gradient]
            if {$direction eq ""} {
                break
            }
            set cost [power_cost [model_residuals $errors $slopes $step] $scale $power]
            for {set length 1.0} {$length > 1e-6} {set length [expr {$length / 2}]} {
                set trial [lmap value $step move $direction {expr {$value + $length * $move}}]
                if {[power_cost [model_residuals $errors $slopes $trial] $scale $power] < $cost} {
                    set step $trial
                    break
                }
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
# Routed and estimated lengths of the path nets
# =============================================================================

write_spef -nets [lmap name $path_nets {set net_objects($name)}] $fit_dir/path_nets.spef
set totals [spef_totals $fit_dir/path_nets.spef]

set platform_values [read_layer_rc $platform_rc]
set estimated [estimated_lengths $platform_values $path_nets]
set placed [placement_lengths $path_nets]
source $platform_rc

set fit_nets {}
set routed_rows {}
set placed_rows {}
set capacitance_values {}
set resistance_values {}
set routed_lengths {}
set estimated_total {}
set channel [open $fit_dir/nets.txt w]
puts $channel "Path nets: routed length (r), global route estimate length (e), um; vias; extracted C and R"
puts $channel [format "%-36s %s %s %9s %9s %s %10s %10s" net \
                   [join [lmap layer $fit_layers {format "%9s" "$layer r"}]] \
                   [join [lmap layer $fit_layers {format "%9s" "$layer e"}]] "x place" "y place" \
                   [join [lmap via $fit_vias {format "%5s" $via}]] "C pF" "R ohm"]
foreach name $path_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $totals $name]} {
        error "path net $name has no database net or no extracted values"
    }
    set measure [wire_measure $net]
    set routed [lmap layer $fit_layers {layer_length $measure $layer}]
    if {[tcl::mathop::+ {*}$routed] == 0} {
        continue
    }
    set vias [lmap via $fit_vias {measure_value $measure $via}]
    set estimate [lmap layer $fit_layers {dict get $estimated $name $layer}]
    set placement [list [dict get $placed $name h] [dict get $placed $name v]]
    lassign [dict get $totals $name] capacitance resistance

    lappend fit_nets $name
    lappend routed_rows [concat $routed $vias]
    lappend placed_rows $placement
    lappend capacitance_values $capacitance
    lappend resistance_values [expr {$resistance / 1000.0}]
    foreach layer $fit_layers length $estimate {
        dict set estimated_total $layer [expr {[measure_value $estimated_total $layer] + $length}]
        foreach side {h v} {
            dict set routed_lengths $layer,$side [expr {[measure_value $routed_lengths $layer,$side]
                                                        + [measure_value $measure $layer,$side]}]
        }
    }
    puts $channel [format "%-36s %s %s %9.1f %9.1f %s %10.5f %10.2f" $name \
                       [join [lmap length $routed {format %9.1f $length}]] \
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
puts [format "layer rc     %d paths, %d nets with wires, %.1f min" \
          [llength $records] [llength $fit_nets] [expr {([clock seconds] - $started) / 60.0}]]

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
set before [global_route_errors $platform_values]
set before_summary [error_summary $before]

if {$check_rc eq ""} {
    # The global route estimate lays wires longer than the router does and on
    # other layers. Each layer's routed values are scaled by routed over
    # estimated length on that layer, and vias keep their routed values. A
    # least squares fit to the estimate's own lengths, net by net, foretold
    # capacitance poorly on this block (40% rms) and set met2 to 0.
    set fitted $platform_values
    foreach layer $fit_layers {
        set scale [expr {[layer_length $routed_lengths $layer] / [dict get $estimated_total $layer]}]
        lassign [dict get $routed_fit $layer] kind capacitance resistance
        dict set fitted $layer [list layer [expr {$capacitance * $scale}] [expr {$resistance * $scale}]]
    }
    foreach via $fit_vias {
        dict set fitted $via [dict get $routed_fit $via]
    }
    set scaled_errors [global_route_errors $fitted]
    set scaled_summary [error_summary $scaled_errors]

    # Scaling keeps the ratios between layers that the router gives, which
    # need not suit the paths. Each layer's capacitance is moved by a step,
    # the slopes of the path errors give a linear model, and the multipliers
    # that minimize the worst error on it are tried. Resistance is left
    # alone, because a 15% step of it moved the mean path error by under
    # 0.02%. A round is kept only if it gains, and later rounds run only
    # while the bound is missed.
    set errors $scaled_errors
    set summary $scaled_summary
    for {set round 1} {$round == 1 || ($round <= $refine_rounds && [dict get $summary worst] > $error_bound)} \
        {incr round} {
        set slopes {}
        foreach layer $fit_layers {
            set trial $fitted
            dict set trial $layer [lreplace [dict get $fitted $layer] 1 1 \
                                       [expr {[lindex [dict get $fitted $layer] 1] * (1 + $refine_step)}]]
            lappend slopes [lmap moved [global_route_errors $trial] value $errors {
                expr {($moved - $value) / $refine_step}
            }]
        }
        set step [minimax_step $errors $slopes]
        set trial $fitted
        foreach layer $fit_layers move $step {
            dict set trial $layer [lreplace [dict get $fitted $layer] 1 1 \
                                       [expr {[lindex [dict get $fitted $layer] 1] * max(0.1, 1 + $move)}]]
        }
        set trial_errors [global_route_errors $trial]
        set trial_summary [error_summary $trial_errors]
        puts [format "layer rc     adjustment round %d: worst %.2f%% against %.2f%%" $round \
                  [expr {100 * [dict get $trial_summary worst]}] [expr {100 * [dict get $summary worst]}]]
        if {[dict get $trial_summary worst] >= [dict get $summary worst]} {
            break
        }
        set fitted $trial
        set errors $trial_errors
        set summary $trial_summary
    }

    # Placement estimates along x and y, by their own lengths. Resistance is
    # the routed resistance along that direction over the placement length.
    set wire_capacitances [nonnegative_fit $placed_rows $capacitance_values]
    set wire_values {}
    foreach side {h v} index {0 1} capacitance $wire_capacitances {
        set resistance 0.0
        foreach layer $fit_layers {
            set resistance [expr {$resistance + [lindex [dict get $routed_fit $layer] 2]
                                  * [measure_value $routed_lengths $layer,$side]}]
        }
        set length [tcl::mathop::+ {*}[lmap row $placed_rows {lindex $row $index}]]
        lappend wire_values $capacitance [expr {$resistance / $length}]
    }
    lassign $wire_values h_capacitance h_resistance v_capacitance v_resistance

    set used_rc $fit_dir/layer_rc.tcl
    set channel [open $used_rc w]
    puts $channel "# [string repeat = 77]"
    puts $channel "# layer_rc.tcl"
    puts $channel "# Layer RC of htt_tunnel fitted to extraction"
    puts $channel "# [string repeat = 77]"
    puts $channel "# Generated by scripts/layer_rc_fit.tcl from route run $route_stamp; do not edit."
    puts $channel ""
    puts $channel "# Capacitance pF/um, resistance kohm/um, via resistance kohm. The values"
    puts $channel "# suit the estimates alone: the global route lays longer wires than the"
    puts $channel "# router. li1, met5 and via4 carry no signal wire and keep the platform's."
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
    puts $channel "# Placement estimates, on their own lengths along x and y"
    puts $channel [format "set_wire_rc -signal -h_capacitance %.4e -h_resistance %.4e \\" \
                       $h_capacitance $h_resistance]
    puts $channel [format "    -v_capacitance %.4e -v_resistance %.4e" $v_capacitance $v_resistance]
    puts $channel "set_wire_rc -clock -layer met3"
    close $channel
} else {
    set used_rc $check_rc
    set fitted [dict merge $platform_values [read_layer_rc $check_rc]]
}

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
set before_arrival_summary [error_summary [path_errors $records arrival]]
source $used_rc
set passed [expr {[dict get $after_summary worst] <= $error_bound}]
puts [format "layer rc     estimates compared in %.1f min" [expr {([clock seconds] - $started) / 60.0}]]

# Path nets that the estimate leaves without wire
estimate_parasitics -global_routing
set bare 0
foreach name $path_nets {
    if {[get_property $net_objects($name) wire_capacitance] == 0} {
        incr bare
    }
}

# =============================================================================
# Report
# =============================================================================

set report [open $report_file w]
puts $report "Layer RC of $design against extraction, route run $route_stamp"
puts $report ""
if {$check_rc eq ""} {
    puts $report "Fitted to [llength $fit_nets] nets of the $path_count worst setup paths at ss"
    puts $report "(distinct endpoints), by least squares with values of 0 or more."
} else {
    puts $report "Values of $check_rc, checked on the $path_count worst setup paths at ss."
}
puts $report "Routed values are per um of routed wire. Used values are those for the estimates."
puts $report ""
puts $report [format "%-6s %11s %11s %11s %11s %11s %11s %9s %9s" layer "C platform" "C routed" \
                  "C used" "R platform" "R routed" "R used" "routed" "estimate"]
puts $report [format "%-6s %11s %11s %11s %11s %11s %11s %9s %9s" "" pF/um pF/um pF/um \
                  kohm/um kohm/um kohm/um um um]
foreach layer $fit_layers {
    lassign [dict get $platform_values $layer] kind platform_capacitance platform_resistance
    lassign [dict get $routed_fit $layer] kind routed_capacitance routed_resistance
    lassign [dict get $fitted $layer] kind capacitance resistance
    puts $report [format "%-6s %11.4e %11.4e %11.4e %11.4e %11.4e %11.4e %9.0f %9.0f" $layer \
                      $platform_capacitance $routed_capacitance $capacitance \
                      $platform_resistance $routed_resistance $resistance \
                      [layer_length $routed_lengths $layer] [measure_value $estimated_total $layer]]
}
puts $report ""
puts $report [format "%-6s %11s %11s %11s" via "R platform" "R routed" "R used"]
puts $report [format "%-6s %11s %11s %11s" "" kohm kohm kohm]
foreach via $fit_vias {
    puts $report [format "%-6s %11.4e %11.4e %11.4e" $via [lindex [dict get $platform_values $via] 2] \
                      [lindex [dict get $routed_fit $via] 2] [lindex [dict get $fitted $via] 2]]
}
puts $report ""
if {$check_rc eq ""} {
    puts $report [format "%-40s %11.4e %11.4e" "placement wire along x, pF/um, kohm/um" \
                      $h_capacitance $h_resistance]
    puts $report [format "%-40s %11.4e %11.4e" "placement wire along y, pF/um, kohm/um" \
                      $v_capacitance $v_resistance]
    puts $report [format "%-40s %10.1f%%" "net C on routed lengths, rms residual" \
                      [expr {100 * $routed_residual}]]
    puts $report ""
}
puts $report "Data path delay on estimates against extraction, relative error"
puts $report [format "%-34s %8s %8s %8s" estimate worst mean "over [expr {round(100 * $error_bound)}]%"]
set rows [list "global route, platform" $before_summary]
if {$check_rc eq ""} {
    lappend rows "global route, scaled routed values" $scaled_summary
}
lappend rows "global route, used" $after_summary "placement, platform" $placed_before_summary \
    "placement, used" $placed_after_summary
foreach {label summary} $rows {
    puts $report [format "%-34s %7.2f%% %7.2f%% %8d" $label [expr {100 * [dict get $summary worst]}] \
                      [expr {100 * [dict get $summary mean]}] [dict get $summary over]]
}
puts $report ""
puts $report "Data arrival at the endpoint, clock latency included, for comparison only"
puts $report [format "%-34s %8s %8s %8s" estimate worst mean "over [expr {round(100 * $error_bound)}]%"]
foreach {label summary} [list "global route, platform" $before_arrival_summary \
                             "global route, used" $after_arrival_summary] {
    puts $report [format "%-34s %7.2f%% %7.2f%% %8d" $label [expr {100 * [dict get $summary worst]}] \
                      [expr {100 * [dict get $summary mean]}] [dict get $summary over]]
}
puts $report ""
puts $report [format "%-34s %8d" "path nets bare in the estimate" $bare]
puts $report [format "%-34s %8s" "result on global route" [expr {$passed ? "pass" : "fail"}]]
puts $report ""
puts $report "Twenty paths of largest error on global route with the values used, ns"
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
              mean %.2f%%: %s" [expr {100 * [dict get $before_summary worst]}] \
          [expr {100 * [dict get $before_summary mean]}] [expr {100 * [dict get $after_summary worst]}] \
          [expr {100 * [dict get $after_summary mean]}] [expr {$passed ? "pass" : "fail"}]]
if {!$passed} {
    # The values stay at hand under a name that no stage reads
    if {$check_rc eq ""} {
        file rename -force $fit_dir/layer_rc.tcl $fit_dir/layer_rc.rejected.tcl
    }
    puts "layer rc     data path error over [expr {round(100 * $error_bound)}]% on\
          [dict get $after_summary over] paths, see $report_file"
    exit 1
}
