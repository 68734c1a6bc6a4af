# Top abstract, timing view and parasitics, one corner a session

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
set view_dir [file normalize $::env(VIEW_DIR)]
set slice_views [file normalize $::env(SLICE_VIEW_DIR)]
file mkdir $view_dir

# Read the routed top at this corner, with the slice's view of the same corner
read_kit $corner [list $slice_lef] [list $slice_views/gmtt_slice_$corner.lib]
read_db $build/6_final.odb

# Extract the wires, and give them to the timer through the SPEF file
# The kit has one set of extraction rules, so the files of the three corners hold the same values.
source $set_rc_script
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/gmtt_top_$corner.spef
puts "flow: wrote $view_dir/gmtt_top_$corner.spef"
read_spef $view_dir/gmtt_top_$corner.spef

# Read the functional constraints without the ports' driving cell
# The driving cell would count into every arc of the view. The top's SDC sets it in every mode, so a copy
# without that line is read here.
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set view_sdc $build/abstract_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $copy
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $view_sdc

# Write the views
write_timing_model -library_name gmtt_top_$corner $view_dir/gmtt_top_$corner.lib
puts "flow: wrote $view_dir/gmtt_top_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/gmtt_top.lef
  puts "flow: wrote $view_dir/gmtt_top.lef"
}
