# =============================================================================
# handoff.tcl
# Abstract, timing and netlist views of the routed htt_tunnel
# =============================================================================

source flow/settings.tcl

set view        [setting_from_env HANDOFF_VIEW ""]
set corner      [setting_from_env HANDOFF_CORNER ""]
set handoff_dir [setting_from_env HANDOFF_DIR build/handoff]

set corner_roles {
    ss_100C_1v60  slow
    tt_025C_1v80  typical
    ff_n40C_1v95  fast
}

if {$view ni {lef netlist spef lib sdc}} {
    error "HANDOFF_VIEW must be lef, netlist, spef, lib or sdc, not '$view'"
}
if {$view in {spef lib} && ![dict exists $corner_roles $corner]} {
    error "HANDOFF_CORNER must be one of [dict keys $corner_roles], not '$corner'"
}
file mkdir $handoff_dir

# =============================================================================
# Views and database
# =============================================================================

# A model written with both corners loaded took part of its fast clock to
# output tables from the slow corner, which hides hold misses at the top,
# so a model session reads its own corner alone.
switch -- $view {
    lib {
        foreach lef [concat [list $tech_lef] $cell_lefs] {
            read_lef $lef
        }
        foreach lib [concat [list $kit(lib,[dict get $corner_roles $corner])] $kit(macro_lib)] {
            read_liberty $lib
        }
    }
    sdc {
        read_corner_views
    }
    default {
        read_views
    }
}
read_db $route_dir/$design.odb

# =============================================================================
# Abstract
# =============================================================================

# Every layer that the block uses is blocked over the whole die, so the top
# routes round the block and reaches it only at its pins.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}

# =============================================================================
# Netlist
# =============================================================================

if {$view eq "netlist"} {
    write_verilog -remove_cells [physical_only_masters] $handoff_dir/$design.v
}

# =============================================================================
# Parasitics
# =============================================================================

if {$view eq "spef"} {
    extract_parasitics -ext_model_file $kit(rc_rules,[dict get $corner_roles $corner])
    write_spef $handoff_dir/${design}_$corner.spef
}

# =============================================================================
# Timing model
# =============================================================================

if {$view eq "lib"} {
    set ::clock_tree_built 1
    read_sdc $func_sdc
    read_spef $handoff_dir/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner -cell_name $design \
        $handoff_dir/${design}_$corner.lib
}

# =============================================================================
# Constraints
# =============================================================================

if {$view eq "sdc"} {
    set ::clock_tree_built 1
    read_sdc $func_sdc
    write_sdc $handoff_dir/$design.sdc
}
