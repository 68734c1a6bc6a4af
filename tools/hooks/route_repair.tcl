# Timing repair of the router on extracted wires

# Leave out the buffering against crosstalk, which no limit asks for, and free the delay cells for hold alone
set_signoff_parts -noise_cures 0
unset_dont_use $hold_cells
# A level may aim setup and slew above the limits; without the settings the call is as before
foreach {name value} {route_setup_margin 0 route_slew_margin 0} {
  if {![info exists $name]} {
    set $name $value
  }
}
if {$route_setup_margin == 0 && $route_slew_margin == 0} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules]
} else {
  repair_routed_timing -setup_margin $route_setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $route_slew_margin] -extract_args [list -ext_model_file $rcx_rules]
}
set_dont_use $hold_cells

# Count what the rounds of routing left
detailed_route -check_only -output_drc $build/reports/6_route_repair.drc
set markers [route_markers $build/reports/6_route_repair.drc]
if {$markers > 0} {
  set markers [finish_route]
}
