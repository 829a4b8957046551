# ==============================================================================
# net_layers.tcl
# Layer ranges of single nets in laypnr
# ==============================================================================

# set_net_routing gives nets a range of routing layers, which the global and
# detailed routers and the repairs keep to, save for the way into each pin.
# The range is stored in the database, and nets behind buffers that repair
# adds take it over. Nets come as database nets.
proc keep_nets_on_layers {nets layers} {
    if {[llength $nets] == 0} {
        return
    }
    set names [lmap net $nets {$net getName}]
    set found [get_nets $names]
    if {[llength $found] != [llength $nets]} {
        error "[llength $found] of [llength $nets] nets found by name for set_net_routing"
    }
    set_net_routing -layers $layers $found
}
