# ==============================================================================
# estimate_options.tcl
# Plain estimate model of laypnr, for the layer RC fit's sessions
# ==============================================================================

# laypnr's default estimate model leads estimated wires round places where it
# finds every signal layer along x or y closed (EST-0332). On the path nets
# of release 1.2's layout it laid 1.37 times the routed length (1.63 on
# met4), and on run 28's 1.5 times on straight met4 nets that the router
# routed along their global routes. The openroad model lays each net's
# global route as it stands (1.06 times), but the fit under it was worse
# (7.18% against 6.22%, run 31), so the flow and the fit keep the default.
set_estimate_model openroad
