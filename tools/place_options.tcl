# ==============================================================================
# place_options.tcl
# Placement options of laypnr beyond OpenROAD's
# ==============================================================================

# Seed of the global placer, which runs of the same flow change to measure
# how far the stage drift moves from run to run. The thread count does not
# move it, since the router gives the same layout at any count.
set place_tool_options [list -random_seed $place_seed]
