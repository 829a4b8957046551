# =============================================================================
# picture.tcl
# Picture of a stage's layout from its DEF
# =============================================================================

source flow/settings.tcl

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros and pins; the power grid would hide them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LAYOUT_PICTURE)
