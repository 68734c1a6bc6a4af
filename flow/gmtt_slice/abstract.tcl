# Slice abstract and timing view, one corner a session

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)

# Hand-off views go to a folder of their own
set view_dir $build
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir [file normalize $::env(VIEW_DIR)]
  file mkdir $view_dir
}

# Read the routed slice at this corner
read_kit $corner
read_db $build/6_final.odb
source $set_rc_script
extract_parasitics -ext_model_file $rcx_rules

# Give the timer the extracted wires through a SPEF file, the only way it takes them
# Views written straight after extraction had no wire delays: at SS rsp_valid came 283 ps after the clock
# against 447 ps with wires, and the clock tree 154 ps against 220 ps, so the top was balanced and timed
# against slices that were faster than built.
write_spef $view_dir/gmtt_slice_$corner.spef
puts "flow: wrote $view_dir/gmtt_slice_$corner.spef"
read_spef $view_dir/gmtt_slice_$corner.spef

# Views are written with the tree's latency and without the ports' driving cell, which would count into every
# arc
set ::env(SIGNOFF_CORNER) $corner
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $sdc_file

# Write the views
write_timing_model -library_name gmtt_slice_$corner $view_dir/gmtt_slice_$corner.lib
puts "flow: wrote $view_dir/gmtt_slice_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/gmtt_slice.lef
  puts "flow: wrote $view_dir/gmtt_slice.lef"
}
