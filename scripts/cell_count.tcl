# ==============================================================================
# cell_count.tcl
# Counts cells, flops and buffers of a netlist
# ==============================================================================
#
# Usage: tclsh scripts/cell_count.tcl [-max CELLS] NETLIST REPORT LIBERTY...
#
# Cells are classed by their Liberty, so every master in the netlist must be
# found in the files given. With -max, the count fails when the netlist holds
# more than CELLS cells, macros included (plan section 11: 150,000 at every
# synthesis and placement).

set max_cells ""
if {[lindex $argv 0] eq "-max"} {
    set argv [lassign $argv -> max_cells]
    if {![string is integer -strict $max_cells] || $max_cells <= 0} {
        puts stderr "cell_count: -max needs a positive cell count, not '$max_cells'"
        exit 2
    }
}
if {[llength $argv] < 3} {
    puts stderr "usage: tclsh scripts/cell_count.tcl \[-max CELLS\] NETLIST REPORT LIBERTY..."
    exit 2
}
set argv [lassign $argv netlist report]

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------------------
# Cell classes from Liberty
# ------------------------------------------------------------------------------

array set class {}
foreach liberty $argv {
    set cell ""
    set inputs 0
    foreach line [split [read_file $liberty] \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
            set class($cell) logic
            set inputs 0
            continue
        }
        if {$cell eq ""} {
            continue
        }
        if {[regexp {^\s*memory\s*\(} $line] || [regexp {^\s*is_macro_cell\s*:\s*true} $line]} {
            set class($cell) macro
        } elseif {[regexp {^\s*ff\s*\(} $line]} {
            set class($cell) flop
        } elseif {[regexp {^\s*latch\s*\(} $line]} {
            set class($cell) latch
        } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
            set class($cell) clock_gate
        } elseif {[regexp {^\s*direction\s*:\s*"?input} $line]} {
            incr inputs
        } elseif {$inputs == 1 && $class($cell) eq "logic"
                  && [regexp {^\s*function\s*:\s*"\(?(!?)A\)?"} $line -> invert]} {
            set class($cell) [expr {$invert eq "!" ? "inverter" : "buffer"}]
        }
    }
}

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

array set count {cells 0 logic 0 flop 0 latch 0 clock_gate 0 buffer 0 inverter 0 macro 0}
set unknown {}
foreach line [split [read_file $netlist] \n] {
    if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> master name]} {
        continue
    }
    if {$master in {module macromodule primitive}} {
        continue
    }
    if {![info exists class($master)]} {
        lappend unknown $master
        continue
    }
    incr count(cells)
    incr count($class($master))
}

if {[llength $unknown]} {
    puts stderr "cell_count: masters not found in Liberty: [lsort -unique $unknown]"
    exit 1
}
if {$count(cells) == 0} {
    puts stderr "cell_count: no cells found in $netlist"
    exit 1
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines [list "# Cell count of $netlist"]
foreach {label key} {
    "cells"          cells
    "flops"          flop
    "latches"        latch
    "clock gates"    clock_gate
    "buffers"        buffer
    "inverters"      inverter
    "other logic"    logic
    "macros"         macro
} {
    lappend lines [format "%-14s %8d" $label $count($key)]
}
if {$max_cells ne ""} {
    lappend lines [format "%-14s %8d" "bound" $max_cells]
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {$max_cells ne "" && $count(cells) > $max_cells} {
    puts stderr "cell_count: $count(cells) cells in $netlist, above the bound of $max_cells"
    exit 1
}
