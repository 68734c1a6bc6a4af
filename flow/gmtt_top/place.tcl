# Gainsboro-MTT top placement

source [file join [file dirname [info script]] setup.tcl]

# Read the floorplan
read_kit SS [list $slice_lef] [list $slice_lib]
read_db $build/2_floorplan.odb
read_sdc $sdc_file
source $set_rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
run_hook place_start

# Spread the cells once, stitch the chains by place, then place the pins by their cells on their sides
global_placement -skip_io -density $place_density
scan_stitch $scan_groups scan_in scan_out $scan_inverter $scan_hop_master $scan_hop_count
source [file join [file dirname [info script]] pins.tcl]

# Place for timing with the chains in
global_placement -timing_driven -density $place_density

# Buffer the ports and mend slew, load and fan-out, which builds the scan enable tree
# test_mode is freed meanwhile, ahead of the wire estimates, because estimates and repair skip nets that case
# analysis holds constant, and its inverted copy drives the stop gates across the die. buffer_ports leaves
# scan_phase_out, whose driver is kept, so it gets its buffer by hand. The port buffers are then kept from
# later repair, which removed one.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
buffer_ports
unset_dont_touch [get_cells u_test.u_phase_out]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets scan_phase_out] -buffer_name output_phase
set_dont_touch [get_cells u_test.u_phase_out]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Keep every buffer that stands on a port's net
# 541 of the 1,541 port buffers carry names that the repair gave them, and a setup repair later took out
# the buffer of cmd_valid, which was not kept by name, so the port met its AND gate directly
# (runs/signoff_top_7).
set port_buffers {}
foreach port [get_ports *] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend port_buffers $cell
    }
  }
}
set_dont_touch $port_buffers
report_figure 3_place_port_buffers [llength $port_buffers]
repair_tie_fanout -separation 1.0 [get_lib_pins */[join $tie_low /]]
repair_tie_fanout -separation 1.0 [get_lib_pins */[join $tie_high /]]
detailed_placement
estimate_parasitics -placement

# Mend setup before the tree, then legalize the changes
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

run_hook place_end
report_stage 3_place
check_stage $strict_checks
save_stage 3_place 1
write_verilog -remove_cells [list $tap_master] $build/3_place.v
