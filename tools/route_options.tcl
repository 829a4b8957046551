# ==============================================================================
# route_options.tcl
# Routing options of laypnr beyond OpenROAD's
# ==============================================================================

# Repair on extracted wires. repair_routed_timing extracts, repairs, routes
# the changed nets and extracts again in each round, and takes back a round
# that ends worse than the one before. It extracts with the slow rules only;
# the route stage extracts both corners again afterwards.
proc repair_extracted {} {
    set route_args [list -droute_end_iter $::droute_iterations \
                        -bottom_routing_layer $::kit(min_routing_layer) \
                        -top_routing_layer $::kit(max_routing_layer)]
    repair_routed_timing -rounds $::route_repair_rounds \
        -setup_margin $::route_setup_margin -hold_margin $::extracted_hold_margin \
        -extract_args [list -ext_model_file $::kit(rc_rules,slow)] \
        -design_args [list -slew_margin $::route_slew_margin -cap_margin $::route_slew_margin] \
        -route_args $route_args
}
