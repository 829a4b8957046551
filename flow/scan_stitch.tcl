# =============================================================================
# scan_stitch.tcl
# Scan chains by location, and the scan enable tree
# =============================================================================

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port at the root of a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst getFirstInput]
        }
        set net [$input getNet]
    }
    error "clock pin [[$iterm getInst] getName] reaches no port"
}

# Net on an output, made when the output is open
proc output_net {iterm prefix} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $prefix[[$iterm getInst] getId]]
        $iterm connect $net
    }
    return $net
}

# Order along horizontal bands, alternating direction from band to band
proc serpentine {items locations band} {
    set keyed {}
    foreach item $items {
        lassign [dict get $locations $item] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $item $row $along]
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}

# =============================================================================
# Flops by clock domain
# =============================================================================

set locations [dict create]
set domains [dict create]
set sync_flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    dict set locations $inst [location $inst]
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    foreach pattern $sync_patterns {
        if {[string match $pattern [$inst getName]]} {
            dict set sync_flops $inst 1
        }
    }
}

# A flop whose data comes straight from a flop of the other clock counts as
# a first stage too, whatever its name
set named [dict size $sync_flops]
dict for {domain flops} $domains {
    foreach inst $flops {
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL"} {
            continue
        }
        set source [driver_iterm $data]
        if {$source ne "NULL" && [[$source getInst] findITerm CLK] ne "NULL"
            && [clock_root [[$source getInst] findITerm CLK]] ne $domain} {
            dict set sync_flops $inst 1
        }
    }
}
puts [format "scan sync    %6d synchronizer flops by name, %d more that take data across clocks" \
          $named [expr {[dict size $sync_flops] - $named}]]
set flop_count [dict size $locations]
set chain_length [expr {double($flop_count) / $scan_chains}]

# Each domain is cut into strips of about one chain, west to east, and each
# strip is walked in bands of 20 um, up and down in turn. Chains are then cut
# from this order at equal lengths. The smallest domain comes first, so only
# the chain that takes its remainder crosses to the next domain.
set band [ord::microns_to_dbu 20]
set order {}
set strip_index 0
set sizes {}
dict for {domain flops} $domains {
    lappend sizes [list $domain [llength $flops]]
}
foreach entry [lsort -integer -index 1 $sizes] {
    set domain [lindex $entry 0]
    set flops [dict get $domains $domain]
    set by_x {}
    foreach inst $flops {
        lappend by_x [list $inst [lindex [dict get $locations $inst] 0]]
    }
    set by_x [lsort -integer -index 1 $by_x]
    set strips [expr {max(1, round([llength $flops] / $chain_length))}]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * [llength $flops] / $strips}]
        set last [expr {($strip + 1) * [llength $flops] / $strips - 1}]
        set members [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]
        set walk [serpentine $members $locations $band]
        if {$strip_index % 2} {
            set walk [lreverse $walk]
        }
        lappend order {*}$walk
        incr strip_index
    }
    puts [format "scan domain  %-10s %6d flops in %2d strips" $domain [llength $flops] $strips]
}

# =============================================================================
# Chains
# =============================================================================

# scan_in and scan_out are timed against the scan port clock, so a chain
# starts and ends on a flop of that clock, and never ends on a synchronizer
# flop. Where the cut falls elsewhere, the nearest such flop moves to the
# head or the tail, and the flops it passes keep their order.
proc port_clock_flop {inst} {
    return [expr {[clock_root [$inst findITerm CLK]] eq $::scan_port_clock}]
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set members [lrange $order $first $last]
    for {set i 0} {$i < [llength $members]} {incr i} {
        if {[port_clock_flop [lindex $members $i]]} {
            break
        }
    }
    if {$i == [llength $members]} {
        error "scan chain $chain holds no $scan_port_clock flop to start on"
    }
    set members [concat [list [lindex $members $i]] [lreplace $members $i $i]]
    for {set i [expr {[llength $members] - 1}]} {$i > 0} {incr i -1} {
        set inst [lindex $members $i]
        if {![dict exists $sync_flops $inst] && [port_clock_flop $inst]} {
            break
        }
    }
    if {$i == 0} {
        error "scan chain $chain holds no plain $scan_port_clock flop to end on"
    }
    set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]
    lappend chains $members
}

# The scan ports pass through an AND with test_mode, so that in functional
# mode they are constant and hold no path to the core clock. Their budget
# of 10 ns would otherwise take the whole functional period.
set test_mode [[$block findBTerm test_mode] getNet]
proc port_gate {name input beside} {
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_port_gate] $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect $::test_mode
    [$gate findITerm X] connect $output
    lassign [location $beside] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend ::scan_kept_cells $gate
    return $output
}

set lockup_master [[ord::get_db] findMaster $scan_lockup]
set scan_kept_cells {}
set scan_kept_nets {}
set summary {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]

    # scan_in[k] into the first flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set head [lindex $members 0]
    [$head findITerm SCD] connect [port_gate scan_in_gate_$chain [$scan_in getNet] $head]

    # Q to SCD along the chain, through a lockup latch where the clock
    # changes; the latch is open while the launching clock is low
    set lockups 0
    set clocks [list [clock_root [$head findITerm CLK]]]
    foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
        set data [output_net [$from findITerm Q] scan_q_]
        set from_clock [clock_root [$from findITerm CLK]]
        set to_clock [clock_root [$to findITerm CLK]]
        if {$from_clock ne $to_clock} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
            [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
            [$latch findITerm D] connect $data
            set data [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
            [$latch findITerm Q] connect $data
            lappend scan_kept_nets $data
            # Along the edges a strip of flops spans the die's height, and
            # the chain's head can lie far from the domain it crosses to.
            # The latch then stands beside the flop it feeds, so that the
            # long hop is on the launching flop's own net, which repair may
            # buffer, and not on the latch's kept output.
            set beside [expr {$macro_arrangement eq "edges" ? $to : $from}]
            lassign [dict get $locations $beside] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            lappend scan_kept_cells $latch
            incr lockups
            lappend clocks $to_clock
        }
        [$to findITerm SCD] connect $data
    }

    # Last Q out on scan_out[k], in place of the tie that held it
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
        set tie [driver_iterm $old_net]
        odb::dbNet_destroy $old_net
        if {$tie ne "NULL"} {
            set tie_inst [$tie getInst]
            set used 0
            foreach iterm [$tie_inst getITerms] {
                if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie_inst
            }
        }
    }
    set tail [lindex $members end]
    $scan_out connect [port_gate scan_out_gate_$chain [output_net [$tail findITerm Q] scan_q_] $tail]

    lappend summary [list $chain [llength $members] $lockups [join $clocks ,] \
                         [$head getName] [$tail getName]]
}

# =============================================================================
# Scan enable tree
# =============================================================================

# Every test enable, of scan flops and clock gates alike, hangs on a tree
# of buffers over groups of nearby pins.
unset_dont_touch [get_nets [$scan_enable getName]]
set enables {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL"} {
        $enable disconnect
        lappend enables $enable
    }
}

# One level of the tree: a buffer for each group of nearby loads
proc buffer_level {loads level} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::scan_buffer]
    set locations [dict create]
    foreach iterm $loads {
        dict set locations $iterm [location [$iterm getInst]]
    }
    set ordered [serpentine $loads $locations [ord::microns_to_dbu 50]]
    set drivers {}
    for {set first 0} {$first < [llength $ordered]} {incr first $::scan_enable_fanout} {
        set group [lrange $ordered $first [expr {$first + $::scan_enable_fanout - 1}]]
        set name scan_enable_${level}_[llength $drivers]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [output_iterm $buffer] connect $net
        set x 0
        set y 0
        foreach iterm $group {
            $iterm connect $net
            lassign [dict get $locations $iterm] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend ::scan_kept_cells $buffer
        lappend ::scan_kept_nets $net
        lappend drivers [$buffer getFirstInput]
    }
    return $drivers
}

set loads $enables
set level 0
while {[llength $loads] > $scan_enable_fanout} {
    set loads [buffer_level $loads $level]
    incr level
}
foreach iterm $loads {
    $iterm connect $scan_enable
}
lappend scan_kept_nets $scan_enable
puts [format "scan enable  %6d pins, %d levels of %s" [llength $enables] $level $scan_buffer]

# =============================================================================
# Scan cells kept through repair
# =============================================================================

# Setup repair takes out the enable tree's buffers and puts in its own, and
# rebuilds the port gates, after which the chains can no longer be traced
# to their gates. The tree, the gates and the lockups stay as stitched.
set_dont_touch [concat [lmap inst $scan_kept_cells {sta::db_inst_to_sta $inst}] \
                    [lmap net $scan_kept_nets {sta::db_net_to_sta $net}]]
puts [format "scan kept    %6d cells and %d nets of the enable tree, port gates and lockups" \
          [llength $scan_kept_cells] [llength $scan_kept_nets]]

# =============================================================================
# Chain list
# =============================================================================

file mkdir $place_dir
set list_file [open $place_dir/scan_chains.txt w]
puts $list_file [format "%-6s %-13s %-13s %6s %7s  %-9s %s" \
    chain scan_in scan_out flops lockups clocks "first and last flop"]
foreach entry $summary {
    lassign $entry chain length lockups clocks head tail
    puts $list_file [format "%-6d %-13s %-13s %6d %7d  %-9s %s %s" $chain \
        "scan_in\[$chain\]" "scan_out\[$chain\]" $length $lockups $clocks $head $tail]
}
close $list_file
puts "scan chains  $scan_chains chains of [expr {$flop_count / $scan_chains}] to [expr {($flop_count + $scan_chains - 1) / $scan_chains}] flops"
