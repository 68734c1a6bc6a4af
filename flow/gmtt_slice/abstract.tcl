# Slice abstract and timing view, one corner a session

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)

# Read the routed slice at this corner
read_kit $corner
read_db $build/6_final.odb

# Views are written with the tree's latency and without the ports' driving cell, which would count into every
# arc
set ::env(SIGNOFF_CORNER) $corner
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
read_sdc $sdc_file
source $set_rc_script
extract_parasitics -ext_model_file $rcx_rules

# Write the views
write_timing_model -library_name gmtt_slice_$corner $build/gmtt_slice_$corner.lib
puts "flow: wrote $build/gmtt_slice_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/gmtt_slice.lef
  puts "flow: wrote $build/gmtt_slice.lef"
}
