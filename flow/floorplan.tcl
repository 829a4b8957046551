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
set wanted [concat {*}$macro_columns]
if {[dict size $macros] != [llength $wanted]} {
    error "found [dict size $macros] macros, the floorplan places [llength $wanted]"
}

# Column widths and row heights from the masters
set column_widths {}
foreach column $macro_columns {
    set width 0
    foreach key $column {
        set width [expr {max($width, [[[dict get $macros $key] getMaster] getWidth])}]
    }
    lappend column_widths $width
}
set row_count [llength [lindex $macro_columns 0]]
set row_heights {}
for {set row 0} {$row < $row_count} {incr row} {
    set height 0
    foreach column $macro_columns {
        set master [[dict get $macros [lindex $column $row]] getMaster]
        set height [expr {max($height, [$master getHeight])}]
    }
    lappend row_heights $height
}

# Rows are cut at the halo and start on whole sites and rows, so every gap
# keeps one site and one row more than the channel to stay at full width.
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set halo [dbu $macro_halo]
set channel [dbu $macro_channel]

# Edge columns keep one channel to the core edge. The inner gaps come from
# the settings, and the last one takes the rest of the width.
set edge_space [expr {$halo + $channel + $site_width}]
set column_count [llength $macro_columns]
if {[llength $column_gaps] != $column_count - 2} {
    error "column_gaps holds [llength $column_gaps] gaps, [expr {$column_count - 2}] wanted"
}
set rest [expr {$core_ux - $core_lx - 2 * $edge_space}]
foreach width $column_widths {
    incr rest -$width
}
set gaps {}
foreach gap $column_gaps {
    lappend gaps [dbu $gap]
    incr rest -[dbu $gap]
}
lappend gaps $rest
foreach gap $gaps {
    if {$gap < 2 * $halo + $channel + 2 * $site_width} {
        error "outline too narrow: column gaps of [join [lmap gap $gaps {microns $gap}] {, }] um"
    }
}

set column_x {}
set x [expr {$core_lx + $edge_space}]
foreach width $column_widths gap [concat $gaps 0] {
    lappend column_x [expr {$core_lx + (($x - $core_lx + $site_width - 1) / $site_width) * $site_width}]
    set x [expr {$x + $width + $gap}]
}

# Rows hang from the north, each top edge on the macro step
set step [dbu $macro_top_step]
set step_offset [dbu $macro_top_offset]
set row_top {}
set limit [expr {$core_uy - $halo - $channel - $row_height}]
foreach height $row_heights {
    set top [expr {(($limit - $step_offset) / $step) * $step + $step_offset}]
    lappend row_top $top
    set limit [expr {$top - $height - 2 * $halo - $channel - $row_height}]
}
if {$limit - $core_ly < $channel} {
    error "outline too low: no south band below the macros"
}

# Neighbours alternate orientation so that like faces share a channel. The
# south row stands in R0, its port 0 facing the south band. A narrower macro
# keeps to the west side of its column. In the mixed column this leaves the
# bridge macro's spare width beside the gap to the bridge column, where the
# write wires of both columns run.
for {set column 0} {$column < $column_count} {incr column} {
    for {set row 0} {$row < $row_count} {incr row} {
        set inst [dict get $macros [lindex $macro_columns $column $row]]
        set master [$inst getMaster]
        set mirror_x [expr {($row_count - 1 - $row) % 2}]
        set mirror_y [expr {$column % 2}]
        set orient [lindex {R0 MX MY R180} [expr {$mirror_x + 2 * $mirror_y}]]
        set x [lindex $column_x $column]
        set y [expr {[lindex $row_top $row] - [$master getHeight]}]
        place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
            -orientation $orient -exact
        $inst setPlacementStatus FIRM
        $inst setHalo $halo $halo $halo $halo
    }
}

set band [expr {[lindex $row_top end] - [lindex $row_heights end] - $core_ly}]
puts [format "floorplan  columns at %s um, gaps %s um" \
          [join [lmap x $column_x {format %.2f [microns $x]}] ", "] \
          [join [lmap gap $gaps {format %.2f [microns $gap]}] ", "]]
puts [format "floorplan  row tops at %s um, south band %.2f um" \
          [join [lmap y $row_top {format %.2f [microns $y]}] ", "] [microns $band]]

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

# The placer packs the channels' lower ends with logic, and global routes
# then overflow there. Soft blockages keep global placement out; repair and
# legalization may still use the room.
set edges [list $core_lx]
set south_row_bottom $core_uy
foreach column $macro_columns {
    set box [[dict get $macros [lindex $column end]] getBBox]
    lappend edges [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]
    set south_row_bottom [expr {min($south_row_bottom, [$box yMin])}]
}
lappend edges $core_ux
set mouth_bottom [expr {$south_row_bottom - $halo - [dbu $mouth_depth]}]
set mouth_top [expr {$south_row_bottom + [dbu $mouth_height]}]
foreach {left right} $edges {
    set blockage [odb::dbBlockage_create $block $left $mouth_bottom $right $mouth_top]
    $blockage setSoft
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
set corner [dbu $pin_corner]
set die [$block getDieArea]
set slot [expr {([$die dx] - 2 * $corner) / [llength $south_groups]}]
set slot_start [expr {[$die xMin] + $corner}]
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
# lowest macro row
set west_names {}
foreach prefix $west_groups {
    lappend west_names {*}[ports_with_prefix $prefix]
}
set first [expr {[$die yMin] + $corner}]
set last [expr {$south_row_bottom - $halo}]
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
