# =============================================================================
# macros_rows.tcl
# Macros in three rows across the north
# =============================================================================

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

# Pin fields
set south_row_bottom $core_uy
foreach column $macro_columns {
    set box [[dict get $macros [lindex $column end]] getBBox]
    set south_row_bottom [expr {min($south_row_bottom, [$box yMin])}]
}
set west_pin_top [expr {$south_row_bottom - $halo}]
set south_field  [list [expr {[$die xMin] + [dbu $pin_corner]}] [expr {[$die xMax] - [dbu $pin_corner]}]]
