# =============================================================================
# reset_tree.tcl
# Buffer trees of the reset distribution, by recursive bisection
# =============================================================================
#
# Sourced by flow/place.tcl after global placement. Each synchronized reset
# reaches up to 2,700 asynchronous set and reset pins across the die. Left
# to the slew repair, the net became a chain of up to 18 buffers, about
# 6 ns at ss, whose recovery checks were among the worst endpoints of every
# stage, and which each stage's setup repair rebuilt (plan section 13.3).
# Here each such net gets a tree: the pins are split at the median of the
# longer side of their box until a group holds at most reset_leaf_fanout
# pins, a buffer at the middle of each group drives it, and the buffers'
# inputs are grouped the same way, at most reset_upper_fanout a group,
# until the root's driver drives no more than that. Buffers that the
# placer put on the net before are removed first. Inverters end a tree,
# since removing them would change the logic.

set block [ord::get_db_block]

proc reset_tree_is_buffer {inst} {
    set lib_cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
    return [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
}

proc reset_tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc reset_tree_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most size pins, by median cuts across the longer side
proc reset_tree_groups {pins points size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex [dict get $points $pin] 0}]
    set ys [lmap pin $pins {lindex [dict get $points $pin] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap pin $pins {list [lindex [dict get $points $pin] $axis] $pin}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    # Cut so that each half fills whole groups where it can
    set count [llength $sorted]
    set groups [expr {($count + $size - 1) / $size}]
    set half [expr {(($groups + 1) / 2) * $size}]
    if {$half >= $count} {
        set half [expr {$count / 2}]
    }
    return [concat [reset_tree_groups [lrange $sorted 0 [expr {$half - 1}]] $points $size] \
                [reset_tree_groups [lrange $sorted $half end] $points $size]]
}

# One level: a buffer at the middle of each group, driving the group
proc reset_tree_level {root pins size master level} {
    set block [ord::get_db_block]
    set points [dict create]
    foreach pin $pins {
        dict set points $pin [reset_tree_point $pin]
    }
    set inputs {}
    foreach group [reset_tree_groups $pins $points $size] {
        set name reset_buf_${root}_${level}_[llength $inputs]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block reset_net_${root}_${level}_[llength $inputs]]
        set x 0
        set y 0
        foreach pin $group {
            $pin disconnect
            $pin connect $net
            lassign [dict get $points $pin] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        set box [$buffer getBBox]
        set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
        set half_height [expr {([$box yMax] - [$box yMin]) / 2}]
        $buffer setLocation [expr {$x / [llength $group] - $half_width}] \
            [expr {$y / [llength $group] - $half_height}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer getFirstInput]
    }
    return $inputs
}

# The root's driver, and the registers behind it such as a synchronizer's
# stages, move to the sink nearest the middle of the sinks' box, so that no
# branch has to cross the die. A tie cell that feeds one of them alone goes
# along.
proc reset_tree_move_root {driver point} {
    lassign $point x y
    set moved {}
    set queue [list $driver]
    while {[llength $queue] > 0} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[lsearch -exact $moved $inst] >= 0} {
            continue
        }
        set box [$inst getBBox]
        $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] \
            [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
        $inst setPlacementStatus PLACED
        lappend moved $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set source [reset_tree_driver [$iterm getNet]]
            if {$source eq "NULL"} {
                continue
            }
            set source_inst [$source getInst]
            set single [expr {[llength [[$iterm getNet] getITerms]] == 2}]
            if {[$source_inst findITerm CLK] ne "NULL"
                || ($single && [string match *conb* [[$source_inst getMaster] getName]])} {
                lappend queue $source_inst
            }
        }
    }
    return $moved
}

proc reset_tree_middle {sinks} {
    set points [lmap pin $sinks {reset_tree_point $pin}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set middle_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set best {}
    set best_distance {}
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $middle_x) + abs([lindex $point 1] - $middle_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Roots: the first driver that is not a buffer, ahead of the asynchronous pins
set reset_roots [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $async_pin_names || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set driver [reset_tree_driver $net]
        while {$driver ne "NULL" && [reset_tree_is_buffer [$driver getInst]]} {
            set net [[[$driver getInst] getFirstInput] getNet]
            set driver [reset_tree_driver $net]
        }
        if {[llength [$net getBTerms]] == 0 && $driver ne "NULL"} {
            dict set reset_roots [$net getName] $net
        }
    }
}

set leaf_master [[ord::get_db] findMaster $reset_leaf_cell]
set upper_master [[ord::get_db] findMaster $reset_upper_cell]
set reset_trees 0
dict for {name root_net} $reset_roots {
    # Every load below the root through buffers, and the buffers themselves
    set sinks {}
    set buffers {}
    set nets {}
    set queue [list $root_net]
    while {[llength $queue] > 0} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[reset_tree_is_buffer $inst]} {
                lappend buffers $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    if {[llength $sinks] < $reset_tree_min_sinks} {
        continue
    }
    foreach buffer $buffers {
        odb::dbInst_destroy $buffer
    }
    incr reset_trees
    set root_driver [[reset_tree_driver $root_net] getInst]
    set middle [reset_tree_middle $sinks]
    set moved [reset_tree_move_root $root_driver $middle]
    puts [format "reset tree   %-40s moved to (%.1f, %.1f) um with %s" [$root_driver getName] \
              [ord::dbu_to_microns [lindex $middle 0]] [ord::dbu_to_microns [lindex $middle 1]] \
              [join [lmap inst [lrange $moved 1 end] {$inst getName}] ", "]]
    set pins [reset_tree_level $reset_trees $sinks $reset_leaf_fanout $leaf_master 0]
    set level 1
    while {[llength $pins] > $reset_upper_fanout} {
        set pins [reset_tree_level $reset_trees $pins $reset_upper_fanout $upper_master $level]
        incr level
    }
    foreach pin $pins {
        $pin connect $root_net
    }
    foreach net $nets {
        if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
            error "reset tree: net [$net getName] keeps pins after its buffers were removed"
        }
        odb::dbNet_destroy $net
    }
    puts [format "reset tree   %-40s %5d pins, %3d buffers removed, %d levels, root drives %d" \
              [$root_driver getName] [llength $sinks] [llength $buffers] $level [llength $pins]]
}
if {$reset_trees == 0} {
    error "reset tree: no reset net reaches $reset_tree_min_sinks pins"
}
