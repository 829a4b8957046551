# ==============================================================================
# equiv.tcl
# eqcheck of a netlist against the RTL
# ==============================================================================
#
# Usage: tclsh tools/equiv.tcl KIT_TCL RTL_LIST STAGES NETLIST WORK_DIR THREADS CLAIM BUDGET [PORT..]
# Run from the project root. CLAIM is paired or replace; each PORT is an output
# left out of both designs. SYNTH and EQUIV_RUN in the environment name the
# commands.

package require json

if {[llength $argv] < 8} {
    error "usage: tclsh tools/equiv.tcl KIT_TCL RTL_LIST STAGES NETLIST WORK_DIR THREADS CLAIM BUDGET \[PORT..\]"
}
set removed_ports [lassign $argv kit_tcl rtl_list stages netlist work_dir threads claim budget]
set top htt_tunnel

set synth     [expr {[info exists env(SYNTH)] ? $env(SYNTH) : "gatesyn"}]
set equiv_run [expr {[info exists env(EQUIV_RUN)] ? $env(EQUIV_RUN) : "eqcheck --config"}]

# The checker refuses paths through a link (build/ is one) and inputs in its
# own folder, so it runs in the real folder with the inputs one level down.
file mkdir $work_dir
set work_dir [exec readlink -f $work_dir]
set inputs   [file join $work_dir inputs]
set summary  [file join $work_dir summary.txt]

proc write_summary {line} {
    set channel [open $::summary w]
    puts $channel $line
    close $channel
    puts "equiv: $line"
}

proc fail {message} {
    write_summary "NOT RUN (exit 1), $::netlist: $message"
    exit 1
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc read_list {path} {
    set words {}
    foreach line [split [read_file $path] \n] {
        regsub {(#|//).*} $line {} line
        lappend words {*}$line
    }
    return $words
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

foreach path [list $kit_tcl $rtl_list $netlist] {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
}
if {![file isfile [file join $stages hints.lec]]} {
    fail "$stages holds no synthesis stages"
}
if {$claim ni {paired replace}} {
    fail "claim $claim is neither paired nor replace"
}

file delete -force $inputs {*}[glob -nocomplain -directory $work_dir \
    job.yaml report.json eqcheck.log difference.vcd reference.log summary.txt]
file mkdir $inputs

source $kit_tcl
set libraries {}
foreach lib [concat [list $kit(lib,slow)] $kit(macro_lib)] {
    lappend libraries [exec readlink -f $lib]
}

set netlist_text [read_file $netlist]
set scan [regexp {\msky130_fd_sc_hd__se?df\w*} $netlist_text]

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

set command [list {*}$synth ref --top $top]
foreach lib $libraries {
    lappend command --lib $lib
}
foreach port $removed_ports {
    lappend command --remove-port $port
}
lappend command --findings $inputs/findings.txt -o $inputs/reference.v {*}[read_list $rtl_list]
if {[catch {exec {*}$command > $work_dir/reference.log 2>@1}]} {
    fail "no reference, see $work_dir/reference.log"
}

# Open values of the RTL (x, undriven, case pragmas)
set open_values {}
foreach line [split [read_file $inputs/findings.txt] \n] {
    if {[regexp {^(x|undriven|full_case|parallel_case)\s} $line]} {
        lappend open_values $line
    }
}
foreach line $open_values {
    puts "equiv: the reference has $line"
}

# ------------------------------------------------------------------------------
# Netlist copy
# ------------------------------------------------------------------------------

# The text splits at each semicolon into statements and joins back unchanged.
set statements [split $netlist_text \;]

foreach port $removed_ports {
    set header_done 0
    set declaration_done 0
    set index 0
    foreach statement $statements {
        if {!$header_done && [regexp "^(.*\\mmodule\\s+$::top\\s*\\()(.*)(\\)\\s*)\$" $statement -> head list tail]} {
            set kept {}
            foreach item [split $list ,] {
                if {[string trim $item] ne $port} {
                    lappend kept $item
                }
            }
            lset statements $index $head[join $kept ,]$tail
            set header_done 1
        } elseif {[regexp "^(\\s*)output(\\s+(\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*)\$" $statement -> space rest]} {
            lset statements $index ${space}wire$rest
            incr declaration_done
        }
        incr index
    }
    if {!$header_done || $declaration_done != 1} {
        fail "port $port not found in the netlist"
    }
}

# A lockup latch that feeds only scan data pins, directly or through buffers,
# is bypassed in the copy. Registers are paired one to one, and the latch has
# no partner in the RTL. With scan_en held at 0 no scan data pin is read, so
# the bypass changes nothing that the check can see.
set lockups_bypassed 0
if {$scan && [regexp {\msky130_fd_sc_hd__dl[xr][tb][np]_\d} $netlist_text]} {
    set instances {}
    set port_or_assigned {}
    set index 0
    foreach statement $statements {
        set statement [string trim $statement]
        if {[regexp {^(assign|output|inout)\M(.*)$} $statement -> kind rest]} {
            foreach token [regexp -all -inline {\\\S+|[A-Za-z_][\w$]*} $rest] {
                dict set port_or_assigned [regsub {\[.*$} $token {}] 1
            }
        } elseif {[regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$} $statement -> cell name pins]} {
            set connections {}
            foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
                dict set connections $pin $net
            }
            lappend instances [list $index $cell $connections]
        }
        incr index
    }

    # Walk all latches at once, one pass over the instances for each level
    set latches {}
    set frontier {}
    foreach instance $instances {
        lassign $instance index cell connections
        if {[regexp {__dl[xr][tb][np]_\d} $cell] && [dict exists $connections D] && [dict exists $connections Q]} {
            dict set latches $index [list 1 $connections]
            dict set frontier [dict get $connections Q] $index
        }
    }
    while {[dict size $frontier]} {
        set next {}
        dict for {net latch} $frontier {
            if {[dict exists $port_or_assigned [regsub {\[.*$} $net {}]]} {
                dict set latches $latch [lreplace [dict get $latches $latch] 0 0 0]
            }
        }
        foreach reader $instances {
            lassign $reader -> reader_cell reader_connections
            dict for {pin net} $reader_connections {
                if {![dict exists $frontier $net] || $pin in {Q Q_N X Y}} {
                    continue
                }
                set latch [dict get $frontier $net]
                if {[regexp {__se?df} $reader_cell] && $pin eq "SCD"} {
                    continue
                } elseif {[regexp {__diode_\d} $reader_cell] && $pin eq "DIODE"} {
                    # An antenna diode reads nothing
                    continue
                } elseif {[regexp {__(clk)?(buf|inv)_\d} $reader_cell] && $pin eq "A"} {
                    # A buffer or inverter whose output the netlist leaves
                    # open, such as a load that antenna repair adds, feeds
                    # nothing
                    foreach output {X Y} {
                        if {[dict exists $reader_connections $output]} {
                            dict set next [dict get $reader_connections $output] $latch
                        }
                    }
                } else {
                    dict set latches $latch [lreplace [dict get $latches $latch] 0 0 0]
                }
            }
        }
        set frontier $next
    }

    dict for {index latch} $latches {
        lassign $latch safe connections
        if {$safe} {
            lset statements $index "\n assign [dict get $connections Q] = [dict get $connections D] "
            incr lockups_bypassed
        } else {
            puts "equiv: the latch driving [dict get $connections Q] feeds more than scan data pins and stays"
        }
    }
}

write_file $inputs/netlist.v [join $statements \;]
file copy $stages $inputs/stages

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# paired: one register of the netlist for each register bit of the RTL, all
# pins equal. replace: registers free, under which an x of the RTL may take
# any value, as it must where the reference has open values.
if {$claim eq "paired"} {
    set claim_lines "registers: paired\ngolden_x: free"
} elseif {[llength $open_values]} {
    set claim_lines "mode: replace\ngolden_x: dont_care"
} else {
    set claim_lines "mode: replace\ngolden_x: free"
}

# The scan netlist is checked in the functional mode. Its scan_out gates hold
# the port at 0 there, as the RTL does.
set constants ""
if {$scan} {
    set constants "constants: {scan_en: 0, test_mode: 0}\n"
}

set liberty [join [lmap lib $libraries {string cat ' $lib '}] ", "]
set template [read_file [file join [file dirname [info script]] equiv.yaml]]
write_file $work_dir/job.yaml [string map [list \
    @LIBERTY@ $liberty @CLAIM@ $claim_lines "@CONSTANTS@\n" $constants \
    @THREADS@ $threads @BUDGET@ $budget] $template]

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set start [clock milliseconds]
cd $work_dir
if {[catch {exec {*}$equiv_run job.yaml >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS"} {
        fail "the checker did not run: $message"
    }
    set status [lindex $code 2]
} else {
    set status 0
}
set seconds [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]]

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set notes {}
if {$scan} {
    lappend notes "scan_en=0 test_mode=0"
}
if {[llength $removed_ports]} {
    lappend notes "without [join $removed_ports {, }]"
}
if {$lockups_bypassed} {
    lappend notes "$lockups_bypassed lockup latches bypassed"
}
set notes [expr {[llength $notes] ? " ([join $notes {, }])" : ""}]

if {![file isfile report.json]} {
    write_summary "NO REPORT (exit $status) in $seconds s, $netlist$notes"
    exit [expr {$status ? $status : 1}]
}
set report [json::json2dict [read_file report.json]]
set verdict [dict get $report verdict]
if {$status == 0 && $verdict eq "EQUIVALENT"} {
    write_summary "$verdict (exit 0) in $seconds s, $netlist$notes: [dict get $report claim]"
    exit 0
}
set reasons [lmap reason [dict get $report reasons] {dict get $reason code}]
write_summary "$verdict (exit $status) in $seconds s, $netlist$notes: [join $reasons {, }]: [dict get $report why]"
exit [expr {$status ? $status : 1}]
