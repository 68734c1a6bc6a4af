# Gainsboro-MTT top global route

source [file join [file dirname [info script]] setup.tcl]

# Total overflow of a route, from its congestion report
proc total_overflow {text} {
  set overflow ""
  foreach line [split $text \n] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
  }
  return $overflow
}

# Read the clock tree at the slow and the fast corner, with each corner's slice view
read_corners {SS FF} [list $slice_lef] [dict create SS [list $slice_build/gmtt_slice_SS.lib] \
  FF [list $slice_build/gmtt_slice_FF.lib]]
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $set_rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
run_hook groute_start

# Route on the gcell grid, with part of each layer kept for the detailed router
# The overflow lay on M2, M4 and M6 across the crossbar, where the spine's buses run, and on M7 over the
# north row, where pairs of requester wires share a gap between the slices' straps. M4 and M6 carry the long
# bus wires and keep a quarter, and so does M7, which carries only straight wires over the slices. M2 and M3
# keep half for pin access. With half of every layer kept the route ended with 28,238 tracks of overflow.
file mkdir $build/reports
foreach {layer adjustment} {M2 0.5 M3 0.5 M4 0.25 M5 0.5 M6 0.25 M7 0.25} {
  set_global_routing_layer_adjustment $layer $adjustment
}
with_output_to_variable route_log {
  global_route -congestion_report_file $build/reports/5_groute.congestion.rpt -allow_congestion -verbose
}
puts $route_log
set overflow [total_overflow $route_log]
run_hook groute_overflow
report_figure 5_groute_first_overflow $overflow
estimate_parasitics -global_routing
report_corners 5_groute_first

# Mend setup and hold on the routes, and route the changed nets again
# The tool layer's hook holds setup repair to the cells of failing paths. Left free, it resized 7,500 cells of
# paths that met and raised the SLVT share from 7.6 to 10.2% for 6 ps. Hold pads only misses of over 20 ps, as
# after the clock tree.
set hold_margin -20
set setup_repair_options {}
run_hook groute_repair
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
with_output_to_variable route_log { global_route -end_incremental -verbose }
puts $route_log
set overflow [total_overflow $route_log]
run_hook groute_overflow
report_figure 5_groute_overflow $overflow
write_guides $build/5_groute.guide

# Time the routes
estimate_parasitics -global_routing
run_hook groute_end
report_corners 5_groute
report_figure 5_groute_hold_cells [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] hold*]]

# Report the insertion at SS, with derates
with_output_to_variable text { report_clock_latency -corner SS -digits 1 }
regexp {([-\d.]+)\s+([-\d.]+) latency} $text -> earliest latest
report_figure 5_groute_insertion_SS_ps $latest
report_figure 5_groute_earliest_SS_ps $earliest
report_figure 5_groute_mean_insertion_SS_ps [format %.1f [mean_clock_arrival core_clk SS]]
set out [open $build/reports/5_groute.clock.rpt w]
puts $out $text
close $out
report_stage 5_groute
check_stage $strict_checks
save_stage 5_groute 1
write_verilog -remove_cells [list $tap_master] $build/5_groute.v
