# =============================================================================
# settings.tcl
# Layout settings of htt_tunnel, by stage
# =============================================================================

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# =============================================================================
# Inputs
# =============================================================================

set design         htt_tunnel
set setup_dir      build/setup
set netlist        [setting_from_env NETLIST build/synth/$design.v]
set func_sdc       [setting_from_env FUNC_SDC constraints/func.sdc]
set floorplan_dir  [setting_from_env FLOORPLAN_DIR build/floorplan]
set place_dir      [setting_from_env PLACE_DIR build/place]
set cts_dir        [setting_from_env CTS_DIR build/cts]
set groute_dir     [setting_from_env GROUTE_DIR build/groute]
set route_dir      [setting_from_env ROUTE_DIR build/route]

# The ECO stage's output is the final layout, which sign-off, the hand-off
# views and the figures for integration read
set final_dir      [setting_from_env FINAL_DIR build/eco]

# Views of the set-up
source $setup_dir/kit.tcl
set tech_lef       $kit(tech_lef)
# SRAM LEFs with the gate area measured on the macro layouts
set macro_lefs     [lmap lef $kit(macro_lef) {file join build/macro_antenna [file tail $lef]}]
set cell_lefs      [concat $kit(cell_lef) $macro_lefs]
set slow_libs      [concat [list $kit(lib,slow)] $kit(macro_lib)]
set fast_libs      [concat [list $kit(lib,fast)] $kit(macro_lib)]

proc read_views {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs] {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# Slow and fast corners from the clock tree on. The SRAMs have a typical
# view only, which serves both.
proc read_corner_views {} {
    define_corners slow fast
    foreach lef [concat [list $::tech_lef] $::cell_lefs] {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# Cells of a set-up list, one a line
proc cell_list {file} {
    set cells {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne "" && ![string match #* $line]} {
            lappend cells [string trim $line]
        }
    }
    close $channel
    return $cells
}

# Some cells of the kit break the npc spacing rule where they abut certain
# neighbours. The fewest cells that take part in every listed pair keep one
# site free on either side in every legalization.
set npc_padding 1
proc pad_npc_cells {} {
    set pairs {}
    foreach line [cell_list $::kit(npc_pairs)] {
        lassign $line left left_orientation right right_orientation
        lappend pairs [list $left $right]
    }
    set padded {}
    while {[llength $pairs] > 0} {
        set counts [dict create]
        foreach pair $pairs {
            foreach name [lsort -unique $pair] {
                dict incr counts $name
            }
        }
        set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
        lappend padded $name
        set remaining {}
        foreach pair $pairs {
            if {$name ni $pair} {
                lappend remaining $pair
            }
        }
        set pairs $remaining
    }
    set masters {}
    foreach name $padded {
        if {[[ord::get_db] findMaster sky130_fd_sc_hd__$name] ne "NULL"} {
            lappend masters sky130_fd_sc_hd__$name
        }
    }
    set_placement_padding -masters $masters -left $::npc_padding -right $::npc_padding
    puts "npc padding  [join $masters {, }]"
}

# Cells with supply pins alone (taps, decap, fill), which the netlists for
# the equivalence check leave out
proc physical_only_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lsearch -all -inline -not -regexp \
                             [lmap mterm [$master getMTerms] {$mterm getSigType}] {^(POWER|GROUND)$}]
            if {[llength $signals] == 0} {
                lappend masters [$master getName]
            }
        }
    }
    return $masters
}

# Wire values for estimates. The fitted layer values replace the
# platform's once they exist.
set layer_rc       flow/layer_rc.tcl
proc set_wire_values {} {
    if {[file exists $::layer_rc]} {
        source $::layer_rc
    } else {
        source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    }
}

# =============================================================================
# Floorplan
# =============================================================================

# Macro arrangement: "rows" stands the macros in three rows across the north
# over one logic band (run 22), "edges" along the west, north and east edges
# around one logic core on a turned outline.
set macro_arrangement [setting_from_env MACRO_ARRANGEMENT rows]
if {$macro_arrangement ni {rows edges}} {
    error "MACRO_ARRANGEMENT is $macro_arrangement, not rows or edges"
}

# Outline in microns. In rows, all logic but the cells beside the macros is
# placed below the south macro row, and the height gives that band the area
# it needs to route (1.46:1 at about 44% utilization). In edges the outline
# stands 1.6:1 on its short side, so the west and east edges take a buffer
# each.
if {$macro_arrangement eq "rows"} {
    set die_width  2912.0
    set die_height [setting_from_env DIE_HEIGHT 2000.0]
} else {
    set die_width  1824.0
    set die_height [setting_from_env DIE_HEIGHT 2912.0]
}
set core_margin    5.0
set site           unithd

set macro_halo     10.0
set macro_channel  40.0

# Top edges sit 0.8 um above a multiple of the router's 6.9 um grid cell,
# an offset that has routed on sky130 where others overflowed.
set macro_top_step    6.9
set macro_top_offset  0.8

# Rows: macros as buffer.index, columns from the west and rows from the north
set macro_columns {
    {a.0   a.1   a.2 }
    {a.3   b.3   br.3}
    {br.0  br.1  br.2}
    {b.0   b.1   b.2 }
}

# Rows: gaps between neighbouring macro columns from the west, macro edge
# to macro edge, in microns. The last gap takes the width that is left. The
# second is the widest because it carries the write faces of the mixed and
# bridge columns.
set column_gaps    {90.6 120.0}

# Rows: soft blockages over the lower end of each vertical channel, where
# wires between the south band and the macros fan out
set mouth_height   120.0
set mouth_depth    20.0

# Edges: the north row from the west, the side columns from the north. Each
# macro is flush with the core edge it stands on.
set north_row      {br.0 br.1 br.2}
set west_column    {a.0 a.1 a.2 a.3}
set east_column    {b.0 b.1 b.2 b.3 br.3}

# Edges: a macro face toward the core edge stands one halo off it. Flush
# with the core, the port 1 control nets had only the 5 um core margin to
# reach a channel, where the global router found no track.
set macro_edge_gap $macro_halo

# Taps
set tap_distance   14.0

# Pins
set south_groups   {a_rx_ a_tx_ br_in_ br_out_ b_tx_ b_rx_}
set south_layer    met2
set south_pin_size {0.28 1.0}
set west_groups    {clk pclk rst_n presetn apb_ scan_en test_mode scan_in scan_out}
set west_layer     met3
set west_pin_size  {1.0 0.3}
set pin_corner     60.0

# =============================================================================
# Power grid
# =============================================================================

set power_net      VPWR
set ground_net     VGND
set rail_width     0.48
set met4_width     1.6
set met4_pitch     27.14
set met4_offset    13.57
set met5_width     1.6
set met5_pitch     27.2
set met5_offset    13.6
set feed_length    4.0

# =============================================================================
# Scan
# =============================================================================

set scan_chains         16
set scan_lockup         sky130_fd_sc_hd__dlxtn_1
set scan_port_gate      sky130_fd_sc_hd__and2_1
set scan_buffer         sky130_fd_sc_hd__buf_4
set scan_enable_fanout  24

# Clock against which the shift constraints time scan_in and scan_out: every
# chain starts and ends on a flop of this clock
set scan_port_clock     clk

# Synchronizer flops by the names of their wrapper instances
set sync_patterns       {*_sync.* *_reset.*}

# =============================================================================
# Placement
# =============================================================================

# Shares of the band's placement density that global placement may use in
# the channels beside each macro row, from the south. At 0 all logic is
# placed below the south macro row and only the cells that serve a macro
# are moved beside it.
set channel_share  [setting_from_env CHANNEL_SHARE 0]
set band_share     [setting_from_env BAND_SHARE 1.0]

# Seed of global placement. Of release 1.5's flow with seeds 1 to 5 (runs
# 44 and 46b to 46e), only the layouts of seeds 2 and 3 met both the layer
# RC fit (3.63% and 4.62%) and every stage margin, so the flow places with
# seed 2. Other seeds measure the spread between runs.
set place_seed     [setting_from_env PLACE_SEED 2]

# Along the edges global placement may use the channels beside the macros
# at 1, or leaves them to the cells that serve a macro at 0. Blocked, they
# moved 0.14 mm2 of logic into the spine and band, and overflow rose.
set edge_channel_share [setting_from_env EDGE_CHANNEL_SHARE 1]

set signal_layers  $kit(min_routing_layer)-$kit(max_routing_layer)
set clock_layers   met3-$kit(max_routing_layer)
set place_density  0.62

# Setup margins of the stages, in ns. Each is the upper 95% prediction
# bound of the next run's largest drift of a stage's own setup slack above
# sign-off's, over the 1,000 endpoints worst at sign-off, from runs 27a to
# 27e (placement seeds 1 to 5) and, for the route stage, the sign-off runs
# 14, 16, 22, 27a and 36. The flow with the reset tree (runs 34a to 34e and
# 36) gives lower bounds at placement, clock tree and global route; a run at
# those (34f) added more cells before routing and kept less room, so the
# larger margins stay (plan section 13.3).
set place_setup_margin  2.353
set cts_setup_margin    3.380
set groute_setup_margin 2.301
set route_setup_margin  0.127

# Clock tree expected at placement. Insertion is the mean of early and late
# arrival at the registers at ss (run 22), in ns. Port budgets count from
# one register's arrival, and sign-off gives that path no common credit
# with the register at the other end, so a port path carries the derate on
# the whole insertion at both ends.
set place_clock_insertion {clk 4.9 pclk 0.88}
set place_clock_derate    0.05

# Hold margin of the port repair at placement, in ns. The fast corner sets
# the hold delay that a port needs (0.25 ns there, about 0.7 ns of delay
# cells at ss), and placement times the slow corner alone, where the model
# asks for 0.35 ns.
set place_hold_margin     0.35

# The resets are bounded from their ports with clock latency left out
# (constraints/common.sdc), which drops the ideal latency of the register
# that their input delay counts from, while after the tree that register's
# propagated arrival still counts. The release 1.3 trial measured the path
# from rst_n 5 ns optimistic at placement. At placement these ports get the
# expected late insertion as input delay instead, by clock.
set place_latency_free_ports {clk rst_n pclk presetn}

# Signal nets whose pins span more than min_length microns, half perimeter,
# as database nets. Clock and supply nets are left out, since the clock
# layers are set apart.
proc long_signal_nets {min_length} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set long {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > $min_length * $dbu} {
            lappend long $net
        }
    }
    return $long
}

proc expect_clock_tree {} {
    foreach {name insertion} $::place_clock_insertion {
        set clock [get_clocks $name]
        set port_side [expr {2.0 * $::place_clock_derate * $insertion}]
        set_clock_latency -min [expr {$insertion - $port_side}] $clock
        set_clock_latency -max [expr {$insertion + $port_side}] $clock
        set_clock_latency -clock $clock $insertion [all_registers -clock $clock -clock_pins]
        if {[dict exists $::place_latency_free_ports $name]} {
            set_input_delay -clock $clock [expr {$insertion + $port_side}] \
                [get_ports [dict get $::place_latency_free_ports $name]]
        }
    }
}

# Reset distribution. From one synchronizer the core reset reaches about
# 2,700 asynchronous set and reset pins across the die. Left to the slew
# repair it became chains of buffers whose recovery checks were among the
# worst endpoints of every stage, and which each stage's setup repair
# rebuilt as a side effect of other paths, so that the placed slack of
# those pins promised nothing (release 1.2 lost 2.4 ns of recovery slack in
# the route stage's second round, plan section 13.3). Placement now builds
# a tree for it (flow/reset_tree.tcl). From placement's timing repair on,
# the tree's buffers and nets are kept from timing repair, and set free for
# the slew and load repair and the antenna repair alone.
set async_pin_names {RESET_B SET_B}

# Reset trees built at placement (flow/reset_tree.tcl): pins a leaf buffer
# drives, buffers an upper buffer drives, and the least pins for a tree
set reset_leaf_cell     sky130_fd_sc_hd__buf_8
set reset_upper_cell    sky130_fd_sc_hd__buf_16
set reset_leaf_fanout   24
set reset_upper_fanout  6
set reset_tree_min_sinks 100

# Buffers, inverters and nets from the asynchronous pins back to the first
# driver that is neither, such as a synchronizer's test bypass mux. A chain
# that reaches a port is left out whole: the port's buffers are the port's,
# and the port buffering of the route stage skips a port with a kept load.
proc reset_tree {} {
    set block [ord::get_db_block]
    set verdicts [dict create]
    set nets [dict create]
    set cells [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni $::async_pin_names || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set chain_nets {}
            set chain_cells {}
            set kept 1
            while {$net ne "NULL"} {
                if {[llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
                    set kept 0
                    break
                }
                if {[dict exists $verdicts [$net getName]]} {
                    set kept [dict get $verdicts [$net getName]]
                    break
                }
                lappend chain_nets $net
                set driver NULL
                foreach pin [$net getITerms] {
                    if {[$pin isOutputSignal]} {
                        set driver $pin
                    }
                }
                if {$driver eq "NULL"} {
                    break
                }
                set driver_inst [$driver getInst]
                set lib_cell [lindex [get_lib_cells -quiet [[$driver_inst getMaster] getName]] 0]
                if {$lib_cell eq "" || !([get_property $lib_cell is_buffer]
                                         || [get_property $lib_cell is_inverter])} {
                    break
                }
                lappend chain_cells $driver_inst
                set net [[$driver_inst getFirstInput] getNet]
            }
            foreach chain_net $chain_nets {
                dict set verdicts [$chain_net getName] $kept
                if {$kept} {
                    dict set nets [$chain_net getName] $chain_net
                }
            }
            if {$kept} {
                foreach chain_cell $chain_cells {
                    dict set cells [$chain_cell getName] $chain_cell
                }
            }
        }
    }
    if {[dict size $nets] == 0} {
        error "reset tree: no net without a port reaches a pin named $::async_pin_names"
    }
    return [concat [lmap inst [dict values $cells] {sta::db_inst_to_sta $inst}] \
                [lmap net [dict values $nets] {sta::db_net_to_sta $net}]]
}

# Net weight of a clock gate's output in global placement (1 is plain)
set clock_gate_cells   sky130_fd_sc_hd__sdlclkp_*
set gated_net_weight   8

# Clock cells wait for the tree and delay cells for hold repair
set dont_use_cells [concat [cell_list $kit(dont_use)] [cell_list $kit(clock_cells)] \
                        [cell_list $kit(hold_cells)]]

# Registers beside the macros. Drivers aim well inside the reach, because
# the legalizer still moves them.
set sram_reach     50.0
set sram_buffer    sky130_fd_sc_hd__buf_4
set sram_pull      6.0

# Tie cell, its gap from the load that it alone drives, and how far that
# load may move away from it before the tie cell follows, in microns
set tie_cell       sky130_fd_sc_hd__conb_1
set tie_separation 5.0
set tie_reach      15.0

# =============================================================================
# Clock tree
# =============================================================================

set cts_root_cell     sky130_fd_sc_hd__clkbuf_16

# Clock whose sinks are split between the south band and the macro rows, and
# the distance of the two root buffers from its port, in microns
set cts_split_clock   clk
set cts_root_offset   10.0

# Least share of the split clock's sinks below the south macro row. In run
# 37a the band root took 12,705 of the 13,117 sinks on the port net (97%,
# a clock gate counting once); a smaller share means that the floorplan no
# longer has the band that the split assumes, and the tree stage stops.
set cts_band_share    0.9

# Registers under one leaf buffer. The branch below a clock gate is the
# deepest of the tree, and every other branch is padded to it. With 12
# registers a leaf, a gate's 68 registers took three levels below it, and
# with 24 they take two. The clock pin slew is held by the tree's slew aim
# below, since leaves of 24 alone broke it once routed (run 28).
set cts_cluster_size  24

# Slew that the tree aims at on clock pins, set as the clock path's transition
# limit in the tree stage alone, in ns at ss on placement parasitics.
# Sign-off holds register clock pins to 150 ps at tt, which is about 240 ps
# at ss on the same wires (run 28: 256.6 ps at ss where tt read 157.6 ps).
# Without an aim the tree builder took its own from the libraries (163 ps),
# left leaves of 24 registers spread over up to 200 um on the gated branches
# at up to 199 ps, and routing added another 30% (run 28). At 0.18 ns it
# aims at 139 ps, and the worst clock pin, a clock gate's, reads 167 ps at
# the tree stage and 123 ps at tt once routed (run 29).
set cts_max_slew      0.18

# Skew limit of the tree in ns, which also bounds the skew that the tree
# builder spends on timing. Registers on port paths must stay within 0.3 ns
# of the mean arrival. The router takes it through its hook in tools/.
set cts_max_skew      0.2

# Hold margin of the repair after the tree, in ns
set cts_hold_margin   0.05

# =============================================================================
# Global route
# =============================================================================

# Share of each layer's tracks held back from the global router
set groute_adjustments {
    met1  0.45
    met2  0.35
    met3  0.1
    met4  0.1
}

# Long signal nets keep to the upper layers in every route, global and
# detailed, and so do the nets behind buffers that repair puts on them. The
# global route without critical nets and the router otherwise split such a
# net between met1 and met2 (about 1.7 ohm/um at ss) and met3 and met4
# (0.23 ohm/um) in different shares, in both directions: on run 39's worst
# bridge input the router laid 631 um of its 1,240 um net on met1 and met2,
# where the global route had 200 um. A net counts as long when the half
# perimeter of its pins' box exceeds the length below, in microns, once the
# clock tree stands. The range is kept by the router's hook in tools/.
set long_net_length [setting_from_env LONG_NET_LENGTH 500.0]
set long_net_layers met3-$kit(max_routing_layer)

# Share of critical nets in every global route, full or incremental. At the
# default the router lifts nets to upper layers by their slack, and slack
# follows the wire values, so the route moved with any layer RC fitted to it.
# At 0 the route does not depend on the wire values.
set groute_critical_nets 0

# =============================================================================
# Routing
# =============================================================================

# Repair on the global routes, in rounds of repair and a full new route,
# until both corners meet or the rounds run out. Hold aims at 0.1 ns
# because a new global route alone moved fast-corner hold by up to 0.09 ns.
set route_repair_rounds 3
set route_hold_margin   0.1

# Repair on extracted wires aims at only 0.02 ns of hold. At the global
# route's 0.1 ns it padded thousands of ends that met hold, and the reroute
# of those nets moved setup by up to 0.7 ns between rounds (run 14).
set extracted_hold_margin 0.02

# Slew and load limits keep 20% in hand, because sign-off's extraction with
# the kit's widest wires put one net that the flow had passed 12% over its
# slew limit (run 12)
set route_slew_margin   20

# Ports that the functional constraints hold by case analysis
set case_ports     {scan_en test_mode}

# Antenna repair keeps 30% below the allowed ratios
set antenna_diode  sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Detailed routing and fill
set droute_iterations 64
set filler_cells   {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
                    sky130_fd_sc_hd__fill_1}
