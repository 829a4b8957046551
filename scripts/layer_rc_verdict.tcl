# ==============================================================================
# layer_rc_verdict.tcl
# Verdict of the layer RC fit and its checks
# ==============================================================================
#
# Usage: tclsh scripts/layer_rc_verdict.tcl REPORT [REPORT ...]

# Reports in the order that the fit writes them: the fit on a new global
# route, then the check on the route that its own values give. Each later
# route is judged only after the one before it holds.
set reports $argv
if {[llength $reports] == 0} {
    puts "FAIL  layer_rc_fit  no report named"
    exit 1
}

set misses {}
foreach report $reports {
    if {![file exists $report]} {
        puts "FAIL  layer_rc_fit  $report is missing, so the fit or its check did not finish"
        exit 1
    }
    set channel [open $report]
    set text [read $channel]
    close $channel

    # The first row of the values used is that of the data path delay
    if {![regexp -line {^new global route, used\s+([0-9.]+)%\s+([0-9.]+)%\s+(\d+)$} $text -> worst mean over]
        || ![regexp -line {^values outside their range\s+(\d+)$} $text -> faults]
        || ![regexp -line {^result on global route\s+(pass|fail)$} $text -> result]} {
        puts "FAIL  layer_rc_fit  $report holds no result"
        exit 1
    }
    puts [format "%-5s layer_rc_fit  worst %s%%, mean %s%%, %d paths over the bound, %d values out of range (%s)" \
              [expr {$result eq "pass" ? "PASS" : "MISS"}] $worst $mean $over $faults $report]
    if {$result eq "fail"} {
        lappend misses $report
        break
    }
}

# A miss that the pending list gives passes as pending, as the stage drift
# check treats its own row
set pending_row ""
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] \n] {
        if {[regexp {^layer_rc_fit\s+(.*)$} $line -> reason]} {
            set pending_row $reason
        }
    }
    close $pending
}

if {[llength $misses] > 0} {
    if {$pending_row ne ""} {
        puts "PENDING  layer_rc_fit  missed on [join $misses {, }] \[open: $pending_row\]"
    } else {
        puts "FAIL  layer_rc_fit  missed on [join $misses {, }], which signoff/pending does not list"
        exit 1
    }
} elseif {$pending_row ne ""} {
    puts "FAIL  nothing fails under the row layer_rc_fit in signoff/pending: remove the row"
    exit 1
}
