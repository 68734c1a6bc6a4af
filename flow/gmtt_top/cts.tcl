# Gainsboro-MTT top clock tree

source [file join [file dirname [info script]] setup.tcl]

# Read the placement at the slow and the fast corner, with each corner's slice view
read_corners {SS FF} [list $slice_lef] [dict create SS [list $slice_build/gmtt_slice_SS.lib] \
  FF [list $slice_build/gmtt_slice_FF.lib]]
read_db $build/3_place.odb
read_sdc $sdc_file
source $set_rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
run_hook cts_start

# Price clock wires as M5, where their trunks are routed
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners 4_cts_start

# Build the trees from BUFx12 cells, balanced to 25 ps
# Each slice's clock pin counts with the insertion delay of its timing view, so the lane and response registers
# on a slice's branch are clocked with the registers inside that slice.
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_skew 25
set clock_sink_slew 60
set clock_tree_options [list -buf_list [list $clock_buffer] -root_buf $clock_buffer]
run_hook cts_tree
clock_tree_synthesis {*}$clock_tree_options
global_connect
detailed_placement

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners 4_cts_tree
report_clock_figures 4_cts_tree $skew_gates

# Mend setup, then hold at both corners
# Only hold misses of over 20 ps are padded before the routes are extracted. The estimated clocks arrive later
# than the extracted ones, and padding to +10 ps here left the host read inputs some 30 ps over their hold
# margin at FF, with 0.2 ps of setup at SS (runs/top_route_9). The routed repair pads to +10 ps.
set hold_margin -20
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

run_hook cts_end
report_corners 4_cts
report_clock_figures 4_cts $skew_gates
report_figure 4_cts_hold_cells [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] hold*]]
report_stage 4_cts
check_stage $strict_checks
save_stage 4_cts 1
write_verilog -remove_cells [list $tap_master] $build/4_cts.v
