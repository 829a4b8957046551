# ==============================================================================
# macro_faces.tcl
# Signal nets on each macro face and ports by edge
# ==============================================================================
#
# Usage: the router with -exit scripts/macro_faces.tcl, with FACES_DB (any
# stage's database) and FACES_REPORT set.

source flow/settings.tcl

set database [setting_from_env FACES_DB $route_dir/$design.odb]
set report   [setting_from_env FACES_REPORT build/macro_faces.txt]

if {![file exists $database]} {
    puts "FAIL  $database is missing"
    exit 1
}
read_views
read_db $database
set block [ord::get_db_block]

# ==============================================================================
# Faces
# ==============================================================================

# Face of the macro's outline nearest a pin, in the die's frame
proc face_of {inst iterm} {
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set gaps [list \
        W [expr {[$pin xMin] - [$box xMin]}] \
        E [expr {[$box xMax] - [$pin xMax]}] \
        S [expr {[$pin yMin] - [$box yMin]}] \
        N [expr {[$box yMax] - [$pin yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

# Nets from a face to any other pin, and those of them shared with another
# macro
set lines {}
lappend lines [format "%-28s %-6s %5s %5s %5s %5s   %s" macro orient N S W E "shared N/S/W/E"]
set totals [dict create N 0 S 0 W 0 E 0]
set buffer_nets [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set counts [dict create N 0 S 0 W 0 E 0]
    set shared [dict create N 0 S 0 W 0 E 0]
    regexp {u_buf_([a-z]+)} [$inst getName] -> buffer
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        set face [face_of $inst $iterm]
        dict incr counts $face
        dict incr totals $face
        dict set buffer_nets $buffer.$face [$net getName] 1
        set macros 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                incr macros
            }
        }
        if {$macros > 1} {
            dict incr shared $face
        }
    }
    lappend lines [format "%-28s %-6s %5d %5d %5d %5d   %d/%d/%d/%d" \
                       [[$inst getMaster] getName] [$inst getOrient] \
                       {*}[dict values $counts] {*}[dict values $shared]]
    lappend lines [format "  %s" [$inst getName]]
}
lappend lines [format "%-35s %5d %5d %5d %5d" "all macros" {*}[dict values $totals]]
lappend lines ""

lappend lines "Distinct nets by buffer and face"
foreach buffer {a b br} {
    set row {}
    foreach face {N S W E} {
        lappend row [expr {[dict exists $buffer_nets $buffer.$face] ? [dict size [dict get $buffer_nets $buffer.$face]] : 0}]
    }
    lappend lines [format "%-35s %5d %5d %5d %5d" u_buf_$buffer {*}$row]
}
lappend lines ""

# ==============================================================================
# Ports by edge
# ==============================================================================

set die [$block getDieArea]
set edges [dict create N 0 S 0 W 0 E 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set gaps [list \
        W [expr {[$box xMin] - [$die xMin]}] \
        E [expr {[$die xMax] - [$box xMax]}] \
        S [expr {[$box yMin] - [$die yMin]}] \
        N [expr {[$die yMax] - [$box yMax]}]]
    dict incr edges [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}
lappend lines [format "%-35s %5d %5d %5d %5d" "signal ports by die edge" {*}[dict values $edges]]

set channel [open $report w]
puts $channel "Macro faces of $design on $database"
puts $channel "Faces are in the die's frame; a shared net also reaches another macro."
puts $channel ""
foreach line $lines {
    puts $channel $line
}
close $channel
foreach line $lines {
    puts $line
}
