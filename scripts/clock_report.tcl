# =============================================================================
# clock_report.tcl
# Clock arrival at every register and macro clock pin
# =============================================================================

# report_clock_skew gives the worst pair of registers joined by a path, with
# uncertainty and derates, and can read far above the spread of the tree.
# This report reads the rising edge's arrival at each clock pin instead and
# gives, for each clock and corner, its least, greatest and mean value and
# the spread between them. Sourced in a session with a built tree.

proc clock_pin_arrival {scene pin clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return {}
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [list $early $late]
}

proc arrival_row {clock scene group side values} {
    if {[llength $values] == 0} {
        return [format "%-6s %-6s %-10s %-6s %6d" $clock $scene $group $side 0]
    }
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%-6s %-6s %-10s %-6s %6d %8.3f %8.3f %8.3f %8.3f" \
                $clock $scene $group $side [llength $values] $least $most $mean [expr {$most - $least}]]
}

# Clock pins of the macros, by their Liberty
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set names {}
        foreach lib_pin [get_lib_pins [$master getName]/*] {
            if {[get_property $lib_pin is_clock]} {
                lappend names [get_name $lib_pin]
            }
        }
        foreach name [lsort -unique $names] {
            lappend pins [get_pins [$inst getName]/$name]
        }
    }
    return $pins
}

proc clock_report {file title} {
    set lines [list "Clock arrival at register and macro clock pins, $title, ns" ""]
    lappend lines [format "%-6s %-6s %-10s %-6s %6s %8s %8s %8s %8s" \
                       clock corner sinks edge pins least most mean spread]
    set missing 0
    set macro_pins [macro_clock_pins]
    set macro_names [dict create]
    foreach pin $macro_pins {
        dict set macro_names [get_full_name $pin] 1
    }
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set registers {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {![dict exists $macro_names [get_full_name $pin]]} {
                lappend registers $pin
            }
        }
        foreach scene [lmap scene [get_scenes] {get_name $scene}] {
            set values [dict create]
            foreach group {registers macros} pins [list $registers $macro_pins] {
                foreach pin $pins {
                    set arrival [clock_pin_arrival $scene $pin $clock]
                    if {[llength $arrival] != 2} {
                        if {$group eq "registers"} {
                            incr missing
                        }
                        continue
                    }
                    dict lappend values $group,early [lindex $arrival 0]
                    dict lappend values $group,late [lindex $arrival 1]
                }
            }
            foreach group {registers macros} {
                foreach side {early late} {
                    set list [expr {[dict exists $values $group,$side] ? [dict get $values $group,$side] : {}}]
                    lappend lines [arrival_row $clock $scene $group $side $list]
                }
            }
        }
    }
    lappend lines "" "Register clock pins without a rising arrival: $missing"
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
    return $missing
}
