# =============================================================================
# sim_case.tcl
# Faulty netlist copies and their expected failures
# =============================================================================
#
#   tclsh scripts/sim_case.tcl edit NETLIST CASE OUT
#   tclsh scripts/sim_case.tcl check CASE LOG
#
# A case file holds one statement a line ('#' starts a comment):
#   tie    INSTANCE PIN VALUE          connect PIN to a constant
#   cut    CHAIN FLOP                  tie a chain flop's scan input to 0
#   swap   CHAIN FLOP CHAIN FLOP       exchange the scan inputs of two flops
#   expect TEXT                        a line of the failing run's log holds TEXT
# Instance names are written as in the netlist, escaped names with their
# backslash. Chains are numbered from 0 as their ports, and flops from 1 at
# scan_in, lockup latches not counted. Chains are traced in the netlist, so
# a case stays valid when the stitching changes.

proc fail {message} {
    puts stderr "sim_case: $message"
    exit 1
}

proc read_case {path} {
    set file [open $path r]
    set statements {}
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[regexp {^expect\s+(.+)$} $line -> text]} {
            lappend statements [list expect $text]
        } else {
            set words [regexp -all -inline {\S+} $line]
            set verb [lindex $words 0]
            set numbers [expr {$verb in {cut swap} && [string is digit -strict [join [lrange $words 1 end] ""]]}]
            if {($verb eq "tie" && [llength $words] == 4) || ($verb eq "cut" && [llength $words] == 3 && $numbers)
                || ($verb eq "swap" && [llength $words] == 5 && $numbers)} {
                lappend statements $words
            } else {
                fail "$path:$number: cannot read '$line'"
            }
        }
    }
    close $file
    return $statements
}

# =============================================================================
# Netlist text
# =============================================================================

# Start and end of an instance's connection list, from its opening
# parenthesis to the closing ');'
proc find_instance {text name} {
    set from 0
    while {[set at [string first " $name " $text $from]] >= 0} {
        set from [expr {$at + 1}]
        set open [expr {$at + [string length $name] + 1}]
        while {[string index $text $open] eq " "} {
            incr open
        }
        set line_start [expr {[string last "\n" $text $at] + 1}]
        set cell [string trim [string range $text $line_start $at]]
        if {[string index $text $open] eq "(" && [regexp {^\w+$} $cell]} {
            set close [string first ");" $text $open]
            if {$close < 0} {
                fail "instance $name has no end"
            }
            return [list $open $close]
        }
    }
    fail "no instance $name in the netlist"
}

# Position of the net of PIN inside an instance, as first and last index
proc find_pin {text name pin} {
    lassign [find_instance $text $name] open close
    set body [string range $text $open $close]
    if {![regexp -indices "\\.$pin\\((\[^()\]*)\\)" $body -> net]} {
        fail "instance $name has no connection on $pin"
    }
    lassign $net first last
    return [list [expr {$open + $first}] [expr {$open + $last}]]
}

# =============================================================================
# Chain tracing
# =============================================================================

# Scan inputs of flops and lockup latches, and the buffers and inverters
# between them, by the net that feeds them
proc read_scan_cells {text} {
    global scan_loads path_loads port_loads outputs
    set scan_loads [dict create]
    set path_loads [dict create]
    set port_loads [dict create]
    set outputs [dict create]
    foreach statement [split $text ";"] {
        if {![regexp {^\s*sky130_fd_sc_hd__(\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell name body]} {
            continue
        }
        if {[regexp {^s?e?df} $cell] && [regexp {\.SCD\(([^()]*)\)} $body -> input]} {
            set pin SCD
        } elseif {[regexp {^dlxtn_} $cell] && [regexp {\.D\(([^()]*)\)} $body -> input]} {
            set pin D
        } elseif {[regexp {^(buf|inv|clkbuf|clkinv|dlygate|dlymetal|bufinv|bufbuf|and2)_} $cell]
                  && [regexp {\.A\(([^()]*)\)} $body -> input]} {
            set pin A
        } else {
            continue
        }
        if {![regexp {\.(?:Q|X|Y)\(([^()]*)\)} $body -> output]} {
            continue
        }
        set input [string trim $input]
        dict set outputs $name [string trim $output]
        if {$pin eq "A" && [string match and2_* $cell]} {
            dict lappend port_loads $input $name
        } elseif {$pin eq "A"} {
            dict lappend path_loads $input $name
        } else {
            dict lappend scan_loads $input [list $name $pin [string match dlxtn_* $cell]]
        }
    }
}

# Scan cell fed by a net, directly or through buffers and inverters; the
# first step from a port may also pass its AND gate
proc next_scan_cell {net} {
    global scan_loads path_loads port_loads outputs
    set found {}
    set nets [list $net]
    set gates [expr {[string match {scan_in\[*} $net] ? $port_loads : {}}]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $scan_loads $net]} {
            lappend found {*}[dict get $scan_loads $net]
        }
        foreach loads [list $path_loads $gates] {
            if {[dict exists $loads $net]} {
                foreach name [dict get $loads $net] {
                    lappend nets [dict get $outputs $name]
                }
            }
        }
    }
    if {[llength $found] > 1} {
        fail "net $net feeds [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

proc chain_flop {chain position} {
    global chain_flops outputs
    if {![info exists chain_flops($chain)]} {
        set flops {}
        set net "scan_in\[$chain\]"
        set seen [dict create]
        while {[set cell [next_scan_cell $net]] ne ""} {
            lassign $cell name pin latch
            if {[dict exists $seen $name]} {
                fail "chain $chain loops at $name"
            }
            dict set seen $name 1
            if {!$latch} {
                lappend flops $name
            }
            set net [dict get $outputs $name]
        }
        set chain_flops($chain) $flops
        puts "chain $chain: [llength $flops] flops traced"
    }
    if {$position < 1 || $position > [llength $chain_flops($chain)]} {
        fail "chain $chain has no flop $position"
    }
    return [lindex $chain_flops($chain) [expr {$position - 1}]]
}

# =============================================================================
# Edits
# =============================================================================

proc edit {netlist case out} {
    set file [open $netlist r]
    set text [read $file]
    close $file

    # Chain positions become instance names before any edit
    set statements {}
    set traced 0
    foreach statement [read_case $case] {
        switch -- [lindex $statement 0] {
            cut {
                if {!$traced} {
                    read_scan_cells $text
                    set traced 1
                }
                lassign $statement -> chain position
                set name [chain_flop $chain $position]
                puts "cut   chain $chain at flop $position, $name"
                lappend statements [list tie $name SCD 1'b0]
            }
            swap {
                if {!$traced} {
                    read_scan_cells $text
                    set traced 1
                }
                lassign $statement -> chain_a position_a chain_b position_b
                set name_a [chain_flop $chain_a $position_a]
                set name_b [chain_flop $chain_b $position_b]
                puts "swap  chain $chain_a flop $position_a, $name_a"
                puts "      with chain $chain_b flop $position_b, $name_b"
                lappend statements [list swap $name_a SCD $name_b SCD]
            }
            default {
                lappend statements $statement
            }
        }
    }

    foreach statement $statements {
        switch -- [lindex $statement 0] {
            tie {
                lassign $statement -> name pin value
                lassign [find_pin $text $name $pin] first last
                set old [string trim [string range $text $first $last]]
                if {$old eq $value} {
                    fail "$name $pin is already $value"
                }
                set text [string replace $text $first $last $value]
                puts "tie   $name $pin: $old -> $value"
            }
            swap {
                lassign $statement -> name_a pin_a name_b pin_b
                lassign [find_pin $text $name_a $pin_a] first_a last_a
                lassign [find_pin $text $name_b $pin_b] first_b last_b
                set net_a [string range $text $first_a $last_a]
                set net_b [string range $text $first_b $last_b]
                if {[string trim $net_a] eq [string trim $net_b]} {
                    fail "$name_a $pin_a and $name_b $pin_b share a net"
                }
                # The later position first, so that the earlier one stays valid
                if {$first_a > $first_b} {
                    set text [string replace $text $first_a $last_a $net_b]
                    set text [string replace $text $first_b $last_b $net_a]
                } else {
                    set text [string replace $text $first_b $last_b $net_a]
                    set text [string replace $text $first_a $last_a $net_b]
                }
                puts "      $pin_a nets [string trim $net_a] and [string trim $net_b] exchanged"
            }
        }
    }

    set file [open $out w]
    puts -nonewline $file $text
    close $file
}

# =============================================================================
# Expected failure
# =============================================================================

proc check {case log} {
    set file [open $log r]
    set text [read $file]
    close $file

    set expected 0
    foreach statement [read_case $case] {
        if {[lindex $statement 0] ne "expect"} {
            continue
        }
        incr expected
        set wanted [lindex $statement 1]
        if {[string first $wanted $text] < 0} {
            fail "$log lacks '$wanted'"
        }
        puts "found '$wanted'"
    }
    if {$expected == 0} {
        fail "$case expects nothing"
    }
}

switch -- [lindex $argv 0] {
    edit {
        if {[llength $argv] != 4} {
            fail "usage: sim_case.tcl edit NETLIST CASE OUT"
        }
        edit {*}[lrange $argv 1 end]
    }
    check {
        if {[llength $argv] != 3} {
            fail "usage: sim_case.tcl check CASE LOG"
        }
        check {*}[lrange $argv 1 end]
    }
    default {
        fail "usage: sim_case.tcl edit NETLIST CASE OUT | check CASE LOG"
    }
}
