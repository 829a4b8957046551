# =============================================================================
# congestion_picture.tcl
# Picture of the congested gcells of a global route
# =============================================================================

source flow/settings.tcl

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Each gcell of the router's congestion report becomes a marker
set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(CONGESTION_REPORT)]
puts "congestion markers [$category getMarkerCount]"

# Markers are drawn only for a category selected in the layout viewer, which
# batch mode refuses, so the picture is taken in a hidden viewer.
proc congestion_image {} {
    gui::select_marker_category $::category
    save_image -resolution 2 \
        -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} \
        -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        [file normalize $::env(LAYOUT_PICTURE)]
}
gui::show congestion_image false
