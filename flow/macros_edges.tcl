# =============================================================================
# macros_edges.tcl
# Macros along the west, north and east edges
# =============================================================================

set wanted [concat $north_row $west_column $east_column]
if {[dict size $macros] != [llength $wanted] || [llength [lsort -unique $wanted]] != [llength $wanted]} {
    error "found [dict size $macros] macros, the floorplan places [llength $wanted] once each"
}
foreach key $wanted {
    if {![dict exists $macros $key]} {
        error "no macro $key"
    }
}

set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set halo [dbu $macro_halo]
set channel [dbu $macro_channel]
set step [dbu $macro_top_step]
set step_offset [dbu $macro_top_offset]

# Highest top edge on the macro step at or below a limit
proc top_on_step {limit} {
    return [expr {(($limit - $::step_offset) / $::step) * $::step + $::step_offset}]
}

# Lowest whole site at or west of x
proc on_site {x} {
    return [expr {$::core_lx + (($x - $::core_lx) / $::site_width) * $::site_width}]
}

proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    $inst setHalo $::halo $::halo $::halo $::halo
}

# =============================================================================
# North row
# =============================================================================

# Read faces up to a channel along the north edge, write faces down. The
# end macros stand the edge gap off the core's west and east edges, each
# with its port 1 control face outward, and the gaps between are equal.
set edge_gap [dbu $macro_edge_gap]
set widths [lmap key $north_row {[[dict get $macros $key] getMaster] getWidth}]
set gap [expr {($core_ux - $core_lx - 2 * $edge_gap - [tcl::mathop::+ {*}$widths]) / ([llength $north_row] - 1)}]
set north_top [top_on_step [expr {$core_uy - $halo - $channel - $row_height}]]
set north_bottom $north_top
set x [on_site [expr {$core_lx + $edge_gap + $site_width - 1}]]
foreach key $north_row width $widths {
    set inst [dict get $macros $key]
    set height [[$inst getMaster] getHeight]
    set orient [expr {$key eq [lindex $north_row 0] ? "MY" : "R0"}]
    place_at $inst [on_site $x] [expr {$north_top - $height}] $orient
    set north_bottom [expr {min($north_bottom, $north_top - $height)}]
    set x [expr {$x + $width + $gap}]
}

# =============================================================================
# Side columns
# =============================================================================

# A column hangs from a channel under the north row. Neighbours face each
# other with like faces, the top macro's write face up, and the port 1
# control face lies toward the die edge, where only its few pins need a way
# round. Returns the lowest bottom edge.
proc stack_column {keys side limit} {
    set index 0
    foreach key $keys {
        set inst [dict get $::macros $key]
        set master [$inst getMaster]
        set top [top_on_step $limit]
        set y [expr {$top - [$master getHeight]}]
        if {$side eq "west"} {
            set x [on_site [expr {$::core_lx + $::edge_gap + $::site_width - 1}]]
            set orient [lindex {R180 MY} [expr {$index % 2}]]
        } else {
            set x [on_site [expr {$::core_ux - $::edge_gap - [$master getWidth]}]]
            set orient [lindex {MX R0} [expr {$index % 2}]]
        }
        place_at $inst $x $y $orient
        set limit [expr {$y - 2 * $::halo - $::channel - $::row_height}]
        incr index
    }
    return $y
}

set column_top [expr {$north_bottom - 2 * $halo - $channel - $row_height}]
set west_bottom [stack_column $west_column west $column_top]
set east_bottom [stack_column $east_column east $column_top]
foreach bottom [list $west_bottom $east_bottom] {
    if {$bottom - $halo - $core_ly < $channel} {
        error "outline too low: a side column reaches the south edge"
    }
}

# =============================================================================
# Core and pin fields
# =============================================================================

# The stream ports take the south edge from the pin corner to the lowest
# east macro, so that no port wire has to pass under it.
set core_west $core_lx
foreach key $west_column {
    set core_west [expr {max($core_west, [[[dict get $macros $key] getBBox] xMax] + $halo)}]
}
set core_east $core_ux
foreach key $east_column {
    set core_east [expr {min($core_east, [[[dict get $macros $key] getBBox] xMin] - $halo)}]
}
set lowest_east [dict get $macros [lindex $east_column end]]
set south_field [list [expr {$core_lx + [dbu $pin_corner]}] \
                     [expr {[[$lowest_east getBBox] xMin] - $halo}]]
set west_pin_top [expr {$west_bottom - $halo}]

puts [format "floorplan  north row top %.2f um, gaps %.2f um" [microns $north_top] [microns $gap]]
puts [format "floorplan  column top %.2f um, bottoms %.2f (west) and %.2f um (east)" \
          [microns [top_on_step $column_top]] [microns $west_bottom] [microns $east_bottom]]
puts [format "floorplan  core between the columns %.2f to %.2f um, port field %.2f to %.2f um" \
          [microns $core_west] [microns $core_east] {*}[lmap x $south_field {microns $x}]]
