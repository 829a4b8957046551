# =============================================================================
# pdn.tcl
# Power grid of htt_tunnel, fed from west and east
# =============================================================================

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net $power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -power $power_net -ground $ground_net

# =============================================================================
# Grids
# =============================================================================

# Cells: met1 rails, met4 straps up and met5 straps across, over the macros
define_pdn_grid -name cells
add_pdn_stripe -grid cells -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid cells -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid cells -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset \
    -extend_to_boundary
add_pdn_connect -grid cells -layers {met1 met4}
add_pdn_connect -grid cells -layers {met4 met5}

# SRAMs: the met5 straps drop onto each macro's met4 supply bars
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $sram_masters [$master getName]] < 0} {
        lappend sram_masters [$master getName]
    }
}
define_pdn_grid -name srams -macro -cells $sram_masters \
    -orient {R0 MX MY R180} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen

# =============================================================================
# Feed pins
# =============================================================================

# The block is fed only at the ends of its met5 straps, so that the IR-drop
# analysis sees the drop along them rather than a source over every strap.
set block [ord::get_db_block]
set die [$block getDieArea]
set feed [ord::microns_to_dbu $feed_length]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set feeds 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "met5"} {
                continue
            }
            foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $feed}] \
                                 [expr {[$die xMax] - $feed}] [$die xMax]] {
                if {[$box xMin] <= $x1 && [$box xMax] >= $x2} {
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $layer $x1 [$box yMin] $x2 [$box yMax]
                    $pin setPlacementStatus FIRM
                    incr feeds
                }
            }
        }
    }
    if {$feeds == 0} {
        error "$net_name has no met5 strap that reaches the die edge"
    }
    puts [format "power grid  %-6s %4d feed pins on met5" $net_name $feeds]
}
