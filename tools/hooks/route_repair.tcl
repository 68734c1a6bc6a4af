# Timing repair of the router on extracted wires

# Leave out the buffering against crosstalk, which no limit asks for, and free the delay cells for hold alone
set_signoff_parts -noise_cures 0
unset_dont_use $hold_cells
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules]
set_dont_use $hold_cells

# Count what the rounds of routing left
detailed_route -check_only -output_drc $build/reports/6_route_repair.drc
set markers [route_markers $build/reports/6_route_repair.drc]
if {$markers > 0} {
  set markers [finish_route]
}
