# Top constraints of one mode, resolved on the routed layout

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(VIEW_MODE)
set view_dir [file normalize $::env(VIEW_DIR)]
set slice_views [file normalize $::env(SLICE_VIEW_DIR)]

# Read the routed top at SS with its extracted wires
# The port delays count from the registers' mean clock arrival, which the SDC finds on this layout.
read_kit SS [list $slice_lef] [list $slice_views/gmtt_slice_SS.lib]
read_db $build/6_final.odb
read_spef $view_dir/gmtt_top_SS.spef

# Read the mode's constraints with the test pins held, as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SCAN_FREE) 0
set ::clock_tree_built 1
read_sdc $sdc_file

# Write them out
write_sdc $view_dir/gmtt_top_$mode.sdc
puts "flow: wrote $view_dir/gmtt_top_$mode.sdc"
