# =============================================================================
# floorplan.tcl
# Outline, macros, rows, taps and pins of htt_tunnel
# =============================================================================

source flow/settings.tcl

read_views
read_verilog $netlist
link_design $design

set block [ord::get_db_block]

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# =============================================================================
# Outline and rows
# =============================================================================

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_tracks

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set die [$block getDieArea]

# =============================================================================
# Macros
# =============================================================================

# Every block instance must be one of the data buffers' SRAMs
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {u_buf_([a-z]+)\W+u_sram_([0-9]+)\W} [$inst getName] -> buffer index]} {
        error "macro [$inst getName] belongs to no data buffer"
    }
    dict set macros $buffer.$index $inst
}
source flow/macros_$macro_arrangement.tcl

# =============================================================================
# Taps
# =============================================================================

set tap_master ""
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_master [$master getName]
        }
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# =============================================================================
# Channel mouths
# =============================================================================

# The placer packs the lower ends of the vertical channels between macro
# rows with logic, and global routes then overflow there. Soft blockages
# keep global placement out; repair and legalization may still use the room.
if {$macro_arrangement eq "rows"} {
    set edges [list $core_lx]
    foreach column $macro_columns {
        set box [[dict get $macros [lindex $column end]] getBBox]
        lappend edges [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]
    }
    lappend edges $core_ux
    set mouth_bottom [expr {$south_row_bottom - $halo - [dbu $mouth_depth]}]
    set mouth_top [expr {$south_row_bottom + [dbu $mouth_height]}]
    foreach {left right} $edges {
        set blockage [odb::dbBlockage_create $block $left $mouth_bottom $right $mouth_top]
        $blockage setSoft
    }
}

# =============================================================================
# Pins
# =============================================================================

# Ports whose names start with a prefix, bit 0 first
proc ports_with_prefix {prefix} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $prefix* $name] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

# Track positions spread evenly over a stretch of an edge
proc spread_on_tracks {names layer_name first last} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set track [$layer getPitch]
    set offset [$layer getOffset]
    set count [llength $names]
    set pitch [expr {max(2 * $track, (($last - $first) / $count / $track) * $track)}]
    set start [expr {($first + $last - ($count - 1) * $pitch) / 2}]
    set start [expr {$offset + (($start - $offset) / $track) * $track}]
    set positions {}
    for {set i 0} {$i < $count} {incr i} {
        lappend positions [expr {$start + $i * $pitch}]
    }
    return $positions
}

# South edge: the six stream ports in the hub's order, each in its own slot
lassign $south_field south_first south_last
set slot [expr {($south_last - $south_first) / [llength $south_groups]}]
set slot_start $south_first
foreach prefix $south_groups {
    set names [ports_with_prefix $prefix]
    set first [expr {$slot_start + $slot / 20}]
    set last [expr {$slot_start + $slot - $slot / 20}]
    foreach name $names x [spread_on_tracks $names $south_layer $first $last] {
        place_pin -pin_name $name -layer $south_layer -pin_size $south_pin_size \
            -location [list [microns $x] [expr {[lindex $south_pin_size 1] / 2}]]
    }
    incr slot_start $slot
}

# West edge: clocks, resets, APB and scan from the south corner up to the
# lowest macro on that edge
set west_names {}
foreach prefix $west_groups {
    lappend west_names {*}[ports_with_prefix $prefix]
}
set first [expr {[$die yMin] + [dbu $pin_corner]}]
set last $west_pin_top
foreach name $west_names y [spread_on_tracks $west_names $west_layer $first $last] {
    place_pin -pin_name $name -layer $west_layer -pin_size $west_pin_size \
        -location [list [expr {[lindex $west_pin_size 0] / 2}] [microns $y]]
}

# Every port must have been placed by one of the groups
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is in no pin group"
    }
}

# =============================================================================
# Scan flops and power grid
# =============================================================================

source flow/scan_swap.tcl
source flow/pdn.tcl

# =============================================================================
# Checkpoint
# =============================================================================

file mkdir $floorplan_dir
write_db $floorplan_dir/$design.odb
write_def $floorplan_dir/$design.def
report_design_area
