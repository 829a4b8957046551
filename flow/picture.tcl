# =============================================================================
# picture.tcl
# Picture of a stage's layout from its DEF
# =============================================================================

source flow/settings.tcl

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width 1600
if {[info exists ::env(LAYOUT_WIDTH)]} {
    set width $::env(LAYOUT_WIDTH)
}

# Cells, macros and pins; the power grid would hide them
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LAYOUT_PICTURE)
