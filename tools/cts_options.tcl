# ==============================================================================
# cts_options.tcl
# Clock tree options of laypnr beyond OpenROAD's
# ==============================================================================

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
set cts_tool_options [list -max_skew $cts_max_skew]
