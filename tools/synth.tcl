# ==============================================================================
# synth.tcl
# gatesyn synthesis of htt_tunnel
# ==============================================================================
#
# Usage: gatesyn tools/synth.tcl KIT_TCL RTL_LIST SDC OUT_DIR THREADS
# Run from the project root.

if {[llength $argv] != 5} {
    error "usage: gatesyn tools/synth.tcl KIT_TCL RTL_LIST SDC OUT_DIR THREADS"
}
lassign $argv kit_tcl rtl_list sdc out_dir threads
set top htt_tunnel

source $kit_tcl
file mkdir $out_dir

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The slow corner comes first, because the first library sets the units.
read_liberty $kit(lib,slow)
foreach lib $kit(macro_lib) {
    read_liberty $lib
}

read_lef $kit(tech_lef)
read_lef [lindex $kit(cell_lef) 0]
foreach lef $kit(macro_lef) {
    read_lef $lef
}

proc read_list {path} {
    set channel [open $path r]
    set words {}
    foreach line [split [read $channel] \n] {
        regsub {(#|//).*} $line {} line
        lappend words {*}$line
    }
    close $channel
    return $words
}

# Clock and delay cells are kept for the tree and hold repair.
set barred {}
foreach list {dont_use clock_cells hold_cells} {
    lappend barred {*}[read_list $kit($list)]
}
set_dont_use -quiet $barred

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

set sources  {}
set includes {}
set defines  {}
foreach word [read_list $rtl_list] {
    if {[regexp {^\+incdir\+(.+?)\+?$} $word -> dir]} {
        lappend includes -include $dir
    } elseif {[regexp {^\+define\+(.+?)\+?$} $word -> define]} {
        lappend defines -define $define
    } else {
        lappend sources $word
    }
}
if {![llength $sources]} {
    error "$rtl_list names no source files"
}
read_rtl -top $top {*}$includes {*}$defines $sources

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Registers keep their names and their stored polarity, and none are joined,
# so that sign-off and the equivalence checker can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n presetn}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc

# Clock gates come from the RTL's wrappers. A gate whose enable is constant
# would otherwise be removed.
set gates {}
foreach cell [get_cells -hierarchical -filter "defined(liberty_cell)" *] {
    if {[string match sky130_fd_sc_hd__*dlclkp_* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] instantiated clock gates kept"

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# High effort builds at medium too and keeps the faster netlist; the pick
# loop of the queues is the design's deepest logic.
set effort high
if {[info exists ::env(SYNTH_EFFORT)]} {
    set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages [file join $out_dir stages]

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

report_results                    > [file join $out_dir results.txt]
report_estimate -path_count 4     > [file join $out_dir estimate.txt]
report_checks -path_count 20      > [file join $out_dir checks.txt]
report_cell_usage                 > [file join $out_dir cell_usage.txt]
report_check_types -violators     > [file join $out_dir check_types.txt]

write_netlist [file join $out_dir $top.v]
