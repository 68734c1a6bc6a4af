# Clock tree options of the router

# Bound the skew, which the router would otherwise spend on timing, and aim at the sink slew
lappend clock_tree_options -max_skew $clock_skew -max_sink_slew $clock_sink_slew
