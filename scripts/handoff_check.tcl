# ==============================================================================
# handoff_check.tcl
# Hand-off models and abstract against the routed block
# ==============================================================================
#
# Usage, from the project root:
#   CHECK_STEP=block|model CHECK_VIEW=MODE_CORNER OUTPUT=FILE through the router
#   CHECK_STEP=compare CHECK_DIR=DIR OUTPUT=FILE through tclsh
#   CHECK_STEP=lef LEF=FILE OUTPUT=FILE through tclsh

source flow/settings.tcl

set step        [setting_from_env CHECK_STEP ""]
set output      [setting_from_env OUTPUT ""]
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]

set corner_roles {
    ss_100C_1v60  slow
    tt_025C_1v80  typical
    ff_n40C_1v95  fast
}
set modes {func shift}

# scan_en and test_mode are held by case analysis in every mode, so no path
# starts at them
set port_groups {
    a_rx_    {a_rx_*}
    a_tx_    {a_tx_*}
    b_rx_    {b_rx_*}
    b_tx_    {b_tx_*}
    br_in_   {br_in_*}
    br_out_  {br_out_*}
    apb_     {apb_*}
    scan     {scan_in* scan_out*}
    resets   {rst_n presetn}
}

# A model's slack may differ from the block's by this much, in ns: above the
# error of its tables (0.02) and below that of a missing derate (0.1 at ff)
set tolerance 0.05

if {$step ni {block model compare lef} || $output eq ""} {
    error "CHECK_STEP must be block, model, compare or lef, and OUTPUT a file"
}

proc write_lines {file lines} {
    file mkdir [file dirname $file]
    set channel [open $file.new w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $file.new $file
}

proc read_lines {file} {
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

# ==============================================================================
# Worst slack of each port group, block or model
# ==============================================================================

# Paths that end at a register, a macro or a port. A bound from a reset pin
# also ends paths at the test bypass input of a reset mux, which case
# analysis cuts off, and which no model can hold.
proc group_slacks {port_groups} {
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set rows {}
    dict for {group patterns} $port_groups {
        foreach direction {input output} option {-from -to} {
            set ports [get_ports -quiet -filter "direction == $direction" $patterns]
            if {[llength $ports] == 0} {
                continue
            }
            foreach check {setup hold} delay {max min} {
                set worst ""
                set endpoint ""
                foreach path_end [find_timing_paths $option $ports -path_delay $delay \
                                      -group_path_count 50 -endpoint_path_count 1] {
                    set pin [[$path_end path] pin]
                    set name [get_full_name $pin]
                    if {[llength [get_ports -quiet $name]] == 0
                        && ![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
                        continue
                    }
                    set slack [sta::time_sta_ui [$path_end slack]]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                        set endpoint $name
                    }
                }
                if {$worst eq ""} {
                    lappend rows [list $group $direction $check none -]
                } else {
                    lappend rows [list $group $direction $check [format %.4f $worst] $endpoint]
                }
            }
        }
    }
    return $rows
}

# Top with one instance of the block, its ports wired straight to the
# instance's, from the port list of the hand-off netlist
proc write_wrapper {netlist file} {
    set channel [open $netlist]
    set declarations {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $line \
                 -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {[llength $declarations] > 0} {
            break
        }
    }
    close $channel
    if {[llength $declarations] == 0} {
        error "no port declarations in $netlist"
    }
    set names [lmap declaration $declarations {lindex $declaration 2}]
    set lines [list "module wrapper ([join $names {, }]);"]
    foreach declaration $declarations {
        lassign $declaration direction range name
        lappend lines "  $direction [string trim "$range $name"];"
    }
    lappend lines "  htt_tunnel u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);" endmodule
    write_lines $file $lines
}

if {$step in {block model}} {
    set view [setting_from_env CHECK_VIEW ""]
    if {![regexp {^([a-z]+)_(.+)$} $view -> mode corner] || $mode ni $modes
        || ![dict exists $corner_roles $corner]} {
        error "CHECK_VIEW must be MODE_CORNER, a mode of $modes and a corner of [dict keys $corner_roles]"
    }
    set role [dict get $corner_roles $corner]
    set sdc $handoff_dir/${design}_$mode.sdc

    # Both read the hand-off constraints, so the registers outside stand at
    # the same place for each
    if {$step eq "block"} {
        foreach lef [concat [list $tech_lef] $cell_lefs] {
            read_lef $lef
        }
        foreach lib [concat [list $kit(lib,$role)] $kit(macro_lib)] {
            read_liberty $lib
        }
        read_db $final_dir/$design.odb
        read_sdc $sdc
        read_spef $handoff_dir/${design}_$corner.spef
        set source "routed block with $handoff_dir/${design}_$corner.spef"
    } else {
        set wrapper [file rootname $output].v
        write_wrapper $handoff_dir/$design.v $wrapper
        read_liberty $kit(lib,$role)
        read_liberty $handoff_dir/${design}_$view.lib
        read_verilog $wrapper
        link_design wrapper
        read_sdc $sdc
        set source "model $handoff_dir/${design}_$view.lib"
    }

    set lines [list "# $source, $sdc"]
    foreach row [group_slacks $port_groups] {
        lappend lines [join $row]
    }
    write_lines $output $lines
}

# ==============================================================================
# Model against block
# ==============================================================================

proc slack_table {file} {
    set table {}
    foreach line [read_lines $file] {
        if {[string match #* $line]} {
            continue
        }
        lassign $line group direction check slack endpoint
        dict set table "$group $direction $check" $slack
    }
    if {[dict size $table] == 0} {
        error "$file holds no slack"
    }
    return $table
}

if {$step eq "compare"} {
    set check_dir [setting_from_env CHECK_DIR ""]
    set header [format "%-6s %-13s %-8s %-6s %-6s %9s %9s %8s  %s" \
                    mode corner group ports check block model diff result]
    set lines [list "Worst slack in ns of each port group, routed block and model, both with" \
                   "the hand-off constraints of the mode. Tolerance $tolerance ns." "" $header]
    set failures 0
    set timed [dict create]
    foreach mode $modes {
        foreach corner [dict keys $corner_roles] {
            set block [slack_table $check_dir/block_${mode}_$corner.txt]
            set model [slack_table $check_dir/model_${mode}_$corner.txt]
            foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
                lassign $key group direction check
                set block_slack missing
                set model_slack missing
                if {[dict exists $block $key]} {
                    set block_slack [dict get $block $key]
                }
                if {[dict exists $model $key]} {
                    set model_slack [dict get $model $key]
                }
                set diff -
                if {$block_slack eq "none" && $model_slack eq "none"} {
                    set result "no path"
                } elseif {[string is double -strict $block_slack] && [string is double -strict $model_slack]} {
                    set diff [format %+.4f [expr {$model_slack - $block_slack}]]
                    set result [expr {abs($diff) <= $tolerance ? "pass" : "FAIL"}]
                    dict set timed $group 1
                } else {
                    set result FAIL
                }
                if {$result eq "FAIL"} {
                    incr failures
                }
                lappend lines [format "%-6s %-13s %-8s %-6s %-6s %9s %9s %8s  %s" \
                                   $mode $corner $group $direction $check $block_slack $model_slack $diff $result]
            }
        }
    }

    # A group that no mode times has been checked for nothing
    foreach group [dict keys $port_groups] {
        if {![dict exists $timed $group]} {
            lappend lines "$group: no path in any mode  FAIL"
            incr failures
        }
    }
    lappend lines "" [expr {$failures ? "model check FAIL: $failures rows" : "model check pass"}]
    write_lines $output $lines
    puts [lindex $lines end]
    if {$failures} {
        exit 1
    }
}

# ==============================================================================
# Abstract
# ==============================================================================

# Each signal pin lies on the edge and layer of its group, met1 to met4 are
# blocked over the whole die, and the supplies are pins on their met5 straps
# across the die, with no obstruction there.
proc pin_group {name groups} {
    foreach group $groups {
        if {[string match $group* $name]} {
            return $group
        }
    }
    return ""
}

if {$step eq "lef"} {
    set lef [setting_from_env LEF ""]
    set errors {}
    set pins [dict create]
    set obstructions [dict create]
    set pin ""
    set section ""
    set layer ""
    foreach line [read_lines $lef] {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
            set section pin
            dict set pins $pin {use "" rects {}}
        } elseif {[regexp {^  OBS$} $line]} {
            set section obs
        } elseif {[regexp {^  END } $line]} {
            set section ""
        } elseif {[regexp {^\s+USE (\S+) ;} $line -> use] && $section eq "pin"} {
            dict set pins $pin use $use
        } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            if {$section eq "pin"} {
                dict with pins $pin {
                    lappend rects [list $layer $x0 $y0 $x1 $y1]
                }
            } elseif {$section eq "obs"} {
                dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
            }
        }
    }

    set signals 0
    dict for {name pin} $pins {
        set use [dict get $pin use]
        set rects [dict get $pin rects]
        if {[llength $rects] == 0} {
            lappend errors "$name has no shape"
            continue
        }
        if {$use in {POWER GROUND}} {
            set straps 0
            foreach rect $rects {
                lassign $rect rect_layer x0 y0 x1 y1
                if {$rect_layer ne "met5"} {
                    lappend errors "supply pin $name has a shape on $rect_layer"
                } elseif {$x0 == 0 && $x1 == $die_width} {
                    incr straps
                }
            }
            if {$straps == 0} {
                lappend errors "supply pin $name has no strap across the die"
            }
            continue
        }
        incr signals
        set group [pin_group $name $south_groups]
        if {$group ne ""} {
            lassign {met2 south} layer edge
        } elseif {[set group [pin_group $name $west_groups]] ne ""} {
            lassign {met3 west} layer edge
        } else {
            lappend errors "$name is in no pin group of the floorplan"
            continue
        }
        foreach rect $rects {
            lassign $rect rect_layer x0 y0 x1 y1
            if {$rect_layer ne $layer || ($edge eq "south" && $y0 != 0) || ($edge eq "west" && $x0 != 0)} {
                lappend errors "$name lies on $rect_layer at $x0 $y0, not on $layer at the $edge edge"
            }
        }
    }

    foreach net [list $power_net $ground_net] {
        if {![dict exists $pins $net] || [dict get $pins $net use] ni {POWER GROUND}} {
            lappend errors "no supply pin $net"
        }
    }
    set die [lmap value [list 0 0 $die_width $die_height] {expr {double($value)}}]
    foreach layer {met1 met2 met3 met4} {
        if {![dict exists $obstructions $layer]
            || $die ni [lmap rect [dict get $obstructions $layer] {lmap value $rect {expr {double($value)}}}]} {
            lappend errors "$layer is not blocked over the whole die"
        }
    }
    if {[dict exists $obstructions met5]} {
        lappend errors "met5 is blocked over the supply pins"
    }

    set lines [list "# $lef" "signal pins $signals, supply pins [expr {[dict size $pins] - $signals}]"]
    if {$signals == 0} {
        lappend errors "no signal pin"
    }
    lappend lines {*}$errors [expr {[llength $errors] ? "abstract check FAIL: [llength $errors] errors" : "abstract check pass"}]
    write_lines $output $lines
    puts [lindex $lines end]
    if {[llength $errors]} {
        exit 1
    }
}
