# ==============================================================================
# route_check.tcl
# Route stage summary against its targets
# ==============================================================================
#
# Usage: tclsh scripts/route_check.tcl [SUMMARY [before_eco]]

set summary [expr {[llength $argv] ? [lindex $argv 0] : "build/route/summary.txt"}]

# Before the ECO stage, slew and load misses are reported but do not fail,
# because that stage mends them and its own summary is held to every bound.
set before_eco [expr {[lindex $argv 1] eq "before_eco"}]
set eco_items {"slew violations" "capacitance violations"}
if {![file exists $summary]} {
    puts "FAIL  route summary $summary is missing"
    exit 1
}
set channel [open $summary]
set text [read $channel]
close $channel

# Figures and their bounds
set items {
    "router violations at the end"  max 0
    "antenna violations"            max 0
    "setup WNS at ss"               min 0
    "setup WNS at ff"               min 0
    "hold WNS at ss"                min 0
    "hold WNS at ff"                min 0
    "slew violations"               max 0
    "capacitance violations"        max 0
}

set failures 0
foreach {label bound limit} $items {
    if {![regexp -line "^[string map {( \\( ) \\)} $label]\\s+(-?\[0-9.\]+)\\s*$" $text -> value]} {
        puts "FAIL  $label: no such line in $summary"
        incr failures
        continue
    }
    if {($bound eq "max" && $value > $limit) || ($bound eq "min" && $value < $limit)} {
        if {$before_eco && $label in $eco_items} {
            puts "NOTE  $label: $value, left to the ECO stage"
            continue
        }
        puts "FAIL  $label: $value (the bound is $bound $limit)"
        incr failures
    } else {
        puts "PASS  $label: $value"
    }
}

if {$failures} {
    puts "route_check: $failures items failed"
    exit 1
}
puts "route_check: all items passed"
exit 0
