# ==============================================================================
# setup.tcl
# Run-time kit views for htt_tunnel, built from the PDK
# ==============================================================================
#
# Usage: tclsh flow/setup.tcl OUTPUT_DIR
#
# Every view written here is a kit file, whole or with parts taken out.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/setup.tcl OUTPUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set pdk_root [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set pdk      [expr {[info exists env(PDK)]      ? $env(PDK)      : "sky130A"}]
set kit      [file join $pdk_root $pdk libs.ref]

set cell_dir [file join $kit sky130_fd_sc_hd]
set sram_dir [file join $kit sky130_sram_macros]

set corners  {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set srams    {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Cells that no stage may see
set removed_cells {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe*}

proc read_file {path} {
    if {![file readable $path]} {
        error "kit file missing: $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    file mkdir [file dirname $path]
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# Braces opened minus braces closed on one line, outside quoted strings
proc brace_balance {line} {
    regsub -all {"[^"]*"} $line {} bare
    return [expr {[regexp -all {\{} $bare] - [regexp -all {\}} $bare]}]
}

# ------------------------------------------------------------------------------
# Standard-cell Liberty without removed cells
# ------------------------------------------------------------------------------

proc drop_cells {text patterns} {
    set kept {}
    set depth 0
    set skipping 0
    set total 0
    set dropped {}
    foreach line [split $text \n] {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            incr total
            set skipping 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set skipping 1
                    lappend dropped $name
                    break
                }
            }
        }
        set depth_before $depth
        incr depth [brace_balance $line]
        if {!$skipping} {
            lappend kept $line
        }
        if {$skipping && $depth == 1 && $depth_before > 1} {
            set skipping 0
        }
    }
    if {$depth != 0 || $total == 0} {
        error "Liberty groups do not close (depth $depth after $total cells)"
    }
    return [list [join $kept \n] $total $dropped]
}

foreach corner $corners {
    set name sky130_fd_sc_hd__${corner}.lib
    lassign [drop_cells [read_file [file join $cell_dir lib $name]] $removed_cells] text total dropped
    if {![llength $dropped]} {
        error "$name: no lpflow or probe cells found, so the kit is not the expected one"
    }
    write_file [file join $out_dir $name] $text
    puts [format "setup: %-50s %3d cells, %2d removed" $name $total [llength $dropped]]
}

# ------------------------------------------------------------------------------
# SRAM Liberty without the pin transition limit
# ------------------------------------------------------------------------------

# The address and mask pins carry a 0.04 ns max_transition that no kit cell
# meets at ss, which stops repair of the whole design. The limit is taken out
# here, so the flow holds these pins to the macro's default of 0.5 ns.
foreach sram $srams {
    set name ${sram}_TT_1p8V_25C.lib
    set kept {}
    set removed 0
    foreach line [split [read_file [file join $sram_dir lib $name]] \n] {
        if {[regexp {^\s*max_transition\s*:} $line]} {
            incr removed
            continue
        }
        lappend kept $line
    }
    if {!$removed} {
        error "$name: no pin max_transition found"
    }
    write_file [file join $out_dir $name] [join $kept \n]
    puts [format "setup: %-50s %3d pin limits removed" $name $removed]
}

# ------------------------------------------------------------------------------
# Standard-cell LEF with diodes of diffusion alone
# ------------------------------------------------------------------------------

# The kit's LEF gives the diode's pin a gate area as large as its diffusion,
# so the antenna check divides each wire by that gate too, and passed nets
# up to 3.7 times over the ratio that the platform's LEF allows, whose diode
# is diffusion alone. The gate area of antenna cells is taken out.
set name sky130_fd_sc_hd.lef
set kept {}
set removed 0
set antenna_cell 0
foreach line [split [read_file [file join $cell_dir lef $name]] \n] {
    if {[regexp {^\s*MACRO\s} $line]} {
        set antenna_cell 0
    }
    if {[regexp {^\s*CLASS\s+CORE\s+ANTENNACELL\s*;} $line]} {
        set antenna_cell 1
    }
    if {$antenna_cell && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
        incr removed
        continue
    }
    lappend kept $line
}
if {!$removed} {
    error "$name: no antenna cell with a gate area found"
}
write_file [file join $out_dir $name] [join $kept \n]
puts [format "setup: %-50s %3d antenna cell gate areas removed" $name $removed]

# ------------------------------------------------------------------------------
# Unchanged views
# ------------------------------------------------------------------------------

# Copied so that the set-up folder holds every view that the flow reads.
set tech_lef [file join $cell_dir techlef sky130_fd_sc_hd__nom.tlef]
set cell_lef [list [file join $cell_dir lef sky130_fd_sc_hd.lef] [file join $cell_dir lef sky130_ef_sc_hd.lef]]
foreach view [concat [list $tech_lef [lindex $cell_lef 1]] [lmap sram $srams {file join $sram_dir lef $sram.lef}]] {
    write_file [file join $out_dir [file tail $view]] [read_file $view]
    puts [format "setup: %-50s copied" [file tail $view]]
}

# ------------------------------------------------------------------------------
# Manifest for the flow scripts
# ------------------------------------------------------------------------------

set lists_dir [file join [file dirname [info script]] cells]
set layers {}
set channel [open [file join $lists_dir signal_layers.txt] r]
foreach line [split [read $channel] \n] {
    if {$line ne "" && ![string match #* $line]} {
        lappend layers $line
    }
}
close $channel

set lines [list "# Written by flow/setup.tcl, to be sourced from the project root"]
lappend lines [list set kit(tech_lef) [file join $out_dir [file tail $tech_lef]]]
lappend lines [list set kit(cell_lef) [lmap view $cell_lef {file join $out_dir [file tail $view]}]]
lappend lines [list set kit(cell_gds) [file join $cell_dir gds sky130_fd_sc_hd.gds]]
foreach corner $corners role {slow typical fast} {
    lappend lines [list set kit(lib,$role) [file join $out_dir sky130_fd_sc_hd__${corner}.lib]]
}
lappend lines [list set kit(macro_lib) [lmap sram $srams {file join $out_dir ${sram}_TT_1p8V_25C.lib}]]
lappend lines [list set kit(macro_lef) [lmap sram $srams {file join $out_dir $sram.lef}]]
lappend lines [list set kit(macro_gds) [lmap sram $srams {file join $sram_dir gds $sram.gds}]]
# Extraction rules by corner: the widest and thickest wires go with the
# slow cells and the narrowest with the fast, as sign-off extracts them.
set rules_dir [file join $pdk_root $pdk libs.tech openlane]
foreach role {slow typical fast} model {max nom min} {
    set rules [file join $rules_dir rules.openrcx.$pdk.$model.calibre]
    if {![file exists $rules]} {
        error "no extraction rules at $rules"
    }
    lappend lines [list set kit(rc_rules,$role) $rules]
}
foreach list {dont_use clock_cells hold_cells npc_pairs} {
    lappend lines [list set kit($list) [file join $lists_dir $list.txt]]
}
lappend lines [list set kit(signal_layers) $layers]
lappend lines [list set kit(min_routing_layer) [lindex $layers 0]]
lappend lines [list set kit(max_routing_layer) [lindex $layers end]]
write_file [file join $out_dir kit.tcl] [join $lines \n]\n
puts "setup: kit.tcl written, signals on [join $layers {, }]"
