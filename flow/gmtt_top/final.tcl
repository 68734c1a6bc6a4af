# Gainsboro-MTT top detailed route and final layout

source [file join [file dirname [info script]] setup.tcl]

# Read the global route at the slow and the fast corner, with each corner's slice view
read_corners {SS FF} [list $slice_lef] [dict create SS [list $slice_build/gmtt_slice_SS.lib] \
  FF [list $slice_build/gmtt_slice_FF.lib]]
read_db $build/5_groute.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $set_rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
read_guides $build/5_groute.guide
file mkdir $build/reports

# Route in detail
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build/reports/6_route.drc -verbose 1
set markers [route_markers $build/reports/6_route.drc]
report_figure 6_route_first_markers $markers
run_hook route_finish
save_stage 6_route

# Repair timing on extracted wires, with hold to the margin of the earlier stages
# The tool layer's hook runs the rounds of repair, routing and extraction.
set hold_margin 10
# Setup and slew are aimed above the limits, because sign-off read the routed top 5.4 ps later on the host
# read inputs than the flow did, and a 10 ps aim left only 0.1 ps (runs/release_1, top_route_7)
set route_setup_margin 15
set route_slew_margin 10
run_hook route_repair
report_figure 6_route_markers $markers

# Fill the rows, widest decaps first
# With two-site fillers alone the top took 2.1 million fill instances, and its DEF grew to 295 MB.
set decap_cells {}
foreach flavor {R L SL} {
  foreach width {10 6 4 2 1} {
    lappend decap_cells DECAPx${width}_ASAP7_75t_$flavor
  }
}
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement -verbose

# Time the final layout at both corners on extracted wires
# The timer takes extracted wires only from a SPEF file, so the extraction is written and read back at each
# corner. Without that the figures below were those of the estimated wires.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/6_final.spef
}
report_corners 6_final
report_clock_figures 6_final $skew_gates
report_stage 6_final
check_stage $strict_checks
report_figure 6_final_hold_cells [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] hold*]]
save_stage 6_final 1
write_verilog -remove_cells [concat [list $tap_master] $decap_cells $fill_cells] $build/6_final.v

# Stream out the layout
set gds_file $build/6_final.gds
set gds_blocks [list $slice_build/6_final.gds]
run_hook final_gds
if {![file exists $gds_file]} {
  error "final: no layout written to $gds_file"
}
