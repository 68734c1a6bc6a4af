# Gainsboro-MTT top floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist with the slice as a hard block
read_kit SS [list $slice_lef] [list $slice_lib]
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc_file
source $set_rc_script
set_dont_use $dont_use_cells
run_hook floorplan_start

# Size the die from the slice: two rows of four about the spine
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster gmtt_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set die_width [snap [expr {2 * $edge_margin + 4 * $slice_width + 3 * $slice_channel}] 0.432]
set die_height [snap [expr {2 * $edge_margin + 2 * $slice_height + $spine_height}] 0.27]
report_figure slice_width_um [format %.3f $slice_width]
report_figure slice_height_um [format %.3f $slice_height]
report_figure die_width_um [format %.3f $die_width]
report_figure die_height_um [format %.3f $die_height]

# Lay out die, core, rows and tracks
set core_top [expr {$core_margin + floor(($die_height - 2 * $core_margin) / 0.27) * 0.27}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
make_kit_tracks

# Place the slices
source [file join [file dirname [info script]] macros.tcl]

# Pins on their sides
source [file join [file dirname [info script]] pins.tcl]

# Taps, with rows cut out of the channels and the edge strips beside the slices
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Routing layers
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Keep the clock gates and clock cells of the RTL
keep_cells $clock_cells {ICG*}

# Swap the flops for scan flops, enabled by the internal scan enable that also reaches the slices
set enable_net ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "gmtt_slice"} {
    set enable_net [[$inst findITerm scan_en] getNet]
    break
  }
}
scan_swap $enable_net $scan_exclude

run_hook floorplan_end
report_stage 2_floorplan 0
save_stage 2_floorplan
