# ==============================================================================
# stage_drift.tcl
# Setup slack drift of each stage against sign-off
# ==============================================================================
#
# Usage: tclsh scripts/stage_drift.tcl [DIR [RUNS]]

set folder [expr {[llength $argv] > 0 ? [lindex $argv 0] : "build/stage_slack"}]
set runs_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "runs/stage_drift.csv"}]
set stages {place cts groute route}
set report [file join $folder drift.txt]

# Worst endpoints at sign-off that the margins are drawn from, and the share
# of endpoints that may be missing from either side of a join. A margin
# covers every endpoint of the worst set.
set worst_count    1000
set covered        1.0
set mismatch_limit 0.03

proc fail {message} {
    file delete -force $::report
    puts "FAIL  $message"
    exit 1
}

# ==============================================================================
# Slack files
# ==============================================================================

# Endpoint slacks and the file's provenance line
proc read_slacks {file} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    set channel [open $file]
    set lines [split [read -nonewline $channel] \n]
    close $channel

    set source ""
    set slacks [dict create]
    set number 0
    foreach line $lines {
        incr number
        if {[string match "# *" $line]} {
            set source [string range $line 2 end]
        } elseif {$line eq "endpoint,slack"} {
            continue
        } elseif {[regexp {^(\S+),(-?[0-9]+\.[0-9]+)$} $line -> endpoint slack]} {
            if {[dict exists $slacks $endpoint]} {
                fail "$file:$number: $endpoint appears twice"
            }
            dict set slacks $endpoint $slack
        } else {
            fail "$file:$number: unparsed line: $line"
        }
    }
    if {[dict size $slacks] == 0} {
        fail "$file holds no endpoint"
    }
    return [list $source $slacks]
}

lassign [read_slacks [file join $folder signoff.csv]] reference_source reference
foreach stage $stages {
    lassign [read_slacks [file join $folder $stage.csv]] sources($stage) slacks($stage)
}

# Worst endpoints at sign-off, by slack and then by name
set ranked [lsort -real -index 1 [lsort -index 0 [lmap {endpoint slack} $reference {list $endpoint $slack}]]]
set worst [lmap entry [lrange $ranked 0 [expr {$worst_count - 1}]] {lindex $entry 0}]

# ==============================================================================
# Statistics
# ==============================================================================

# Nearest rank: the least value that the given share of values reaches
proc percentile {sorted share} {
    set rank [expr {int(ceil($share * [llength $sorted])) - 1}]
    return [lindex $sorted [expr {max($rank, 0)}]]
}

proc statistics {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    set squares 0.0
    foreach value $values {
        set squares [expr {$squares + ($value - $mean) ** 2}]
    }
    set deviation [expr {$count > 1 ? sqrt($squares / ($count - 1)) : 0.0}]
    set sorted [lsort -real $values]
    return [list $count $mean $deviation [percentile $sorted 0.99] [lindex $sorted end]]
}

set rows {}
set margins {}
foreach stage $stages {
    set stage_slacks $slacks($stage)

    # Endpoint sets
    set missing 0
    foreach endpoint [dict keys $reference] {
        if {![dict exists $stage_slacks $endpoint]} {
            incr missing
        }
    }
    set extra 0
    foreach endpoint [dict keys $stage_slacks] {
        if {![dict exists $reference $endpoint]} {
            incr extra
        }
    }
    set unmatched [expr {double($missing + $extra) / [dict size $reference]}]
    if {$unmatched > $mismatch_limit} {
        fail [format "%s: %d sign-off endpoints missing and %d extra, %.1f%% against a limit of %.0f%%" \
                  $stage $missing $extra [expr {100 * $unmatched}] [expr {100 * $mismatch_limit}]]
    }

    # Drift is stage slack less sign-off slack, so a positive drift is
    # optimism that a margin must cover.
    set all_drifts {}
    dict for {endpoint slack} $reference {
        if {[dict exists $stage_slacks $endpoint]} {
            lappend all_drifts [expr {[dict get $stage_slacks $endpoint] - $slack}]
        }
    }
    set worst_drifts {}
    foreach endpoint $worst {
        if {[dict exists $stage_slacks $endpoint]} {
            lappend worst_drifts [expr {[dict get $stage_slacks $endpoint] - [dict get $reference $endpoint]}]
        }
    }
    lappend rows [list $stage all $missing $extra {*}[statistics $all_drifts]]
    lappend rows [list $stage worst $missing $extra {*}[statistics $worst_drifts]]

    set margin [expr {max([percentile [lsort -real $worst_drifts] $covered], 0.0)}]
    set short_worst [llength [lmap drift $worst_drifts {if {$drift > $margin} {set drift} else continue}]]
    set short_all [llength [lmap drift $all_drifts {if {$drift > $margin} {set drift} else continue}]]
    lappend margins [list $stage $margin $short_worst [llength $worst_drifts] $short_all [llength $all_drifts]]
}

# ==============================================================================
# Margins over runs
# ==============================================================================

# Largest drift of each stage in earlier runs of the same flow, one run a
# row. A stage that a run cannot measure, or whose flow has changed since,
# reads n/a.
proc read_runs {file} {
    if {![file exists $file]} {
        fail "$file is missing"
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set header [split [lindex $lines 0] ,]
    if {[lrange $header 0 2] ne {run seed reference} || [lrange $header 3 end] ne $::stages} {
        fail "$file: header must be run,seed,reference,[join $::stages ,]"
    }
    set runs {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != [llength $header]} {
            fail "$file: unparsed line: $line"
        }
        foreach value [lrange $fields 3 end] {
            if {$value ne "n/a" && ![string is double -strict $value]} {
                fail "$file: unparsed value $value: $line"
            }
        }
        lappend runs $fields
    }
    return $runs
}

# One-sided 95% quantiles of Student's t by degrees of freedom
set student_t {1 6.314 2 2.920 3 2.353 4 2.132 5 2.015 6 1.943 7 1.895 8 1.860 9 1.833 10 1.812
               12 1.782 15 1.753 20 1.725 30 1.697}
proc student_quantile {freedom} {
    set quantile 1.645
    foreach {degrees value} $::student_t {
        if {$degrees <= $freedom} {
            set quantile $value
        }
    }
    return $quantile
}

# The margin is the upper 95% prediction bound of the next run's largest
# drift, from the mean and spread of the runs, and never less than the
# largest drift seen.
set earlier_runs [read_runs $runs_file]
set run_margins {}
foreach entry $margins {
    lassign $entry stage drift
    set column [expr {3 + [lsearch $stages $stage]}]
    set values [list $drift]
    foreach run $earlier_runs {
        if {[lindex $run $column] ne "n/a"} {
            lappend values [lindex $run $column]
        }
    }
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    set squares 0.0
    foreach value $values {
        set squares [expr {$squares + ($value - $mean) ** 2}]
    }
    set spread [expr {$count > 1 ? sqrt($squares / ($count - 1)) : 0.0}]
    if {$count < 3} {
        fail "$stage: [expr {$count - 1}] earlier runs in $runs_file, at least 2 are needed"
    }
    set bound [expr {$mean + [student_quantile [expr {$count - 1}]] * $spread * sqrt(1.0 + 1.0 / $count)}]
    set largest [tcl::mathfunc::max {*}$values]
    lappend run_margins [list $stage $count $mean $spread $largest [expr {max($bound, $largest)}]]
}

# ==============================================================================
# Report
# ==============================================================================

set channel [open $report.new w]
puts $channel "Setup slack drift of each stage against sign-off, htt_tunnel, func mode, slow corner"
puts $channel ""
puts $channel "Drift is stage slack less sign-off slack in ns, so a positive drift is optimism."
puts $channel [format "Worst set: the %d endpoints worst at sign-off. Percentile by nearest rank." $worst_count]
puts $channel ""
puts $channel [format "%-8s %s" signoff $reference_source]
foreach stage $stages {
    puts $channel [format "%-8s %s" $stage $sources($stage)]
}
puts $channel ""
puts $channel [format "%-8s %-6s %8s %8s %9s %8s %8s %8s %8s" \
                   stage set missing extra endpoints mean "std dev" "p99" max]
foreach row $rows {
    lassign $row stage set missing extra count mean deviation high most
    puts $channel [format "%-8s %-6s %8d %8d %9d %8.3f %8.3f %8.3f %8.3f" \
                       $stage $set $missing $extra $count $mean $deviation $high $most]
}
puts $channel ""
puts $channel "Proposed setup margin: the largest drift over the worst set, or 0 if less,"
puts $channel "with the endpoints whose drift exceeds it"
puts $channel ""
puts $channel [format "%-8s %10s %18s %18s" stage "margin ns" "over, worst set" "over, all"]
foreach entry $margins {
    lassign $entry stage margin short_worst worst_total short_all all_total
    puts $channel [format "%-8s %10.3f %18s %18s" $stage $margin \
                       "$short_worst / $worst_total" "$short_all / $all_total"]
}

puts $channel ""
puts $channel "Largest drift of this run and of the runs in $runs_file,"
puts $channel "and the upper 95% prediction bound of the next run's, never below the largest"
puts $channel ""
puts $channel [format "%-8s %-6s %-10s %s" run seed reference [join [lmap stage $stages {format %8s $stage}] ""]]
foreach run $earlier_runs {
    set values [lmap value [lrange $run 3 end] {
        if {$value eq "n/a"} {
            format %8s $value
        } else {
            format %8.3f $value
        }
    }]
    puts $channel [format "%-8s %-6s %-10s %s" {*}[lrange $run 0 2] [join $values ""]]
}
puts $channel [format "%-8s %-6s %-10s %s" this "" "" \
                   [join [lmap entry $margins {format %8.3f [lindex $entry 1]}] ""]]
puts $channel ""
puts $channel [format "%-8s %6s %8s %8s %8s %10s" stage runs mean spread largest "margin ns"]
foreach entry $run_margins {
    puts $channel [format "%-8s %6d %8.3f %8.3f %8.3f %10.3f" {*}$entry]
}

# Margins that the flow applies, against the drift that they must cover
set settings [open flow/settings.tcl]
set settings_text [read $settings]
close $settings
set pending_rows {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] \n] {
        if {[regexp {^stage_margins\s+(.*)$} $line -> reason]} {
            set pending_rows $reason
        }
    }
    close $pending
}
set uncovered {}
puts $channel ""
puts $channel "Margins that the flow applies (flow/settings.tcl) against the largest drift of this run\nand the bound over runs"
puts $channel ""
puts $channel [format "%-8s %10s %10s %10s %8s" stage "applied" "drift" "bound" covered]
foreach entry $margins run_entry $run_margins {
    lassign $entry stage drift
    set bound [lindex $run_entry end]
    if {![regexp "\nset ${stage}_setup_margin\\s+(\\S+)" $settings_text -> applied]} {
        close $channel
        fail "flow/settings.tcl sets no ${stage}_setup_margin"
    }
    set covered [expr {$drift <= $applied ? "yes" : "no"}]
    if {$covered eq "no"} {
        lappend uncovered [format "%s %.3f ns against %.3f ns" $stage $drift $applied]
    }
    if {$applied < $bound} {
        set covered "$covered, under bound"
    }
    puts $channel [format "%-8s %10.3f %10.3f %10.3f %8s" $stage $applied $drift $bound $covered]
}
close $channel
file rename -force $report.new $report

set channel [open $report]
puts -nonewline [read $channel]
close $channel

if {[llength $uncovered] > 0} {
    if {$pending_rows ne ""} {
        puts "PENDING  stage_margins  [join $uncovered {, }] \[open: $pending_rows\]"
    } else {
        puts "FAIL  drift beyond the applied margin: [join $uncovered {, }]"
        exit 1
    }
} elseif {$pending_rows ne ""} {
    puts "FAIL  nothing fails under the row stage_margins in signoff/pending: remove the row"
    exit 1
}
