# =============================================================================
# port_clock.tcl
# Clock arrival at the port registers, one corner
# =============================================================================

source flow/settings.tcl

set corner      [setting_from_env CORNER ""]
set output      [setting_from_env OUTPUT ""]
set spef_dir    [setting_from_env SPEF_DIR build/signoff/$design/parasitics]
set port_groups [setting_from_env PORT_GROUPS {a_rx_ a_tx_ b_rx_ b_tx_ br_in_ br_out_ apb_}]

set corner_roles {
    ss_100C_1v60  slow
    tt_025C_1v80  typical
    ff_n40C_1v95  fast
}
if {![dict exists $corner_roles $corner] || $output eq ""} {
    error "CORNER must be one of [dict keys $corner_roles], and OUTPUT a file"
}

set spef $spef_dir/$corner.spef
if {![file exists $spef]} {
    error "no parasitics at $spef"
}

# =============================================================================
# Design, parasitics and constraints
# =============================================================================

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach lib [concat [list $kit(lib,[dict get $corner_roles $corner])] $kit(macro_lib)] {
    read_liberty $lib
}
read_def $final_dir/$design.def

# A flat SPEF from sign-off may use the divider | where names hold a slash.
# Names that fail to match leave most drivers unannotated, against about 1%
# (tie outputs, antenna loads, SRAM data) on a good read.
proc read_parasitics {spef} {
    set channel [open $spef]
    set header [read $channel 2000]
    close $channel
    if {[regexp -line {^\*DIVIDER\s+(\S)} $header -> divider] && $divider ne "/"} {
        sta::set_path_divider $divider
        read_spef $spef
        sta::set_path_divider /
    } else {
        read_spef $spef
    }

    with_output_to_variable annotation { report_parasitic_annotation }
    set nets [llength [[ord::get_db_block] getNets]]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || $unannotated > 0.05 * $nets} {
        error "$spef leaves drivers unannotated: [string trim $annotation]"
    }
}

set ::clock_tree_built 1
read_parasitics $spef
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# The port budgets measure clock arrivals while the SDC is read, which drops
# the port loads from nets already reduced, so the SPEF is read again.
read_parasitics $spef

# =============================================================================
# Registers of each port group
# =============================================================================

# Clock pins of every register and latch, by instance
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins [get_full_name [$pin instance]] $pin
}

# Registers that a group's input paths end at or its output paths start from
proc port_registers {prefix} {
    set inputs  [get_ports -quiet -filter "direction == input" $prefix*]
    set outputs [get_ports -quiet -filter "direction == output" $prefix*]
    set pins {}
    if {[llength $inputs] > 0} {
        lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]
    }
    if {[llength $outputs] > 0} {
        lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]
    }
    set registers {}
    foreach pin $pins {
        set instance [$pin instance]
        set name [get_full_name $instance]
        if {[dict exists $::clock_pins $name]} {
            lappend registers $name
        } elseif {[get_property $instance is_macro]} {
            error "port group $prefix reaches the macro $name, whose clock pins are not measured here"
        }
    }
    return [lsort -unique $registers]
}

# =============================================================================
# Arrivals
# =============================================================================

# Early and late arrival of a clock's rising edge at a pin, where it arrives
# upright. The open tool's with_output_to_variable runs its body in its own
# scope, so the command is passed as a list, and the router's clock report
# procedure cannot be reused here.
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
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

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]

# Each register's arrival is taken midway between early and late, as the
# port budgets take it, so the 5% derates fall out of the figures. The mean
# over the block comes from sign-off's SDC procedures, which the constraints
# source, and is the arrival that the port budgets count from.
set block_means [dict create]
set rows {}
foreach group $port_groups {
    set registers [port_registers $group]
    if {[llength $registers] == 0} {
        error "port group $group reaches no register"
    }

    set arrivals [dict create]
    foreach register $registers {
        set found 0
        foreach pin [dict get $clock_pins $register] {
            foreach clock $clocks {
                set arrival [rise_arrival $pin $clock]
                if {[llength $arrival] == 2} {
                    dict lappend arrivals $clock [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
                    incr found
                }
            }
        }
        if {$found == 0} {
            error "$register of port group $group has no rising clock arrival"
        }
    }

    dict for {clock values} $arrivals {
        if {![dict exists $block_means $clock]} {
            dict set block_means $clock [mean_clock_arrival $clock]
        }
        set mean  [dict get $block_means $clock]
        set least [tcl::mathfunc::min {*}$values]
        set most  [tcl::mathfunc::max {*}$values]
        set offset [expr {max(abs($least - $mean), abs($most - $mean))}]
        lappend rows [list $group $clock [llength $values] $least $most [expr {$most - $least}] $mean $offset]
    }
}

# =============================================================================
# Report
# =============================================================================

file mkdir [file dirname $output]
set channel [open $output.new w]
puts $channel "# $corner, $spef on $final_dir/$design.def, $func_sdc, propagated clocks, ns"
puts $channel "group,clock,registers,min,max,skew,block_mean,offset"
foreach row $rows {
    lassign $row group clock count least most skew mean offset
    puts $channel [format "%s,%s,%d,%.3f,%.3f,%.3f,%.3f,%.3f" $group $clock $count $least $most $skew $mean $offset]
    puts [format "port clock  %-12s %-7s %-4s %5d regs  min %6.3f  max %6.3f  skew %6.3f  mean %6.3f  offset %6.3f" \
              $corner $group $clock $count $least $most $skew $mean $offset]
}
close $channel
file rename -force $output.new $output
