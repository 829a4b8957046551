# ==============================================================================
# estimate_options.tcl
# Plain estimate model of laypnr, for the layer RC fit's sessions
# ==============================================================================

# laypnr's default estimate model leads estimated wires round places where it
# finds every signal layer along x or y closed (EST-0332), and on the path
# nets of run 29b it laid 1.37 times the routed length, 1.5 times on a
# straight met4 net that the router routed along its global route. The
# openroad model lays each net's global route as it stands (1.06 times).
set_estimate_model openroad
