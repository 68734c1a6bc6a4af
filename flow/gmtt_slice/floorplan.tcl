# Gainsboro-MTT slice floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the netlist
read_kit SS
read_verilog $build/1_synth.v
link_design $design
read_sdc $sdc_file
source $set_rc_script
set_dont_use $dont_use_cells
run_hook floorplan_start

# Take the frozen outline, and report the netlist's, the SRAMs' and the scan swap's share of it
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin ne ""} {
    set plain [$inst getMaster]
    set scan [[ord::get_db] findMaster $twin]
    set scan_growth [expr {$scan_growth + double([$scan getWidth] - [$plain getWidth]) * [$plain getHeight] / $dbu / $dbu}]
  }
}
set netlist_area [cell_area]
set sram_area [macro_area]
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
if {abs([snap $core_width 0.432] - $core_width) > 1e-6 || abs([snap $core_height 0.27] - $core_height) > 1e-6} {
  error "floorplan: the core of $die_width x $die_height um is off the site grid"
}
report_figure netlist_cell_area_um2 [format %.1f $netlist_area]
report_figure scan_growth_um2 [format %.1f $scan_growth]
report_figure sram_area_um2 [format %.1f $sram_area]
report_figure core_width_um [format %.3f $core_width]
report_figure core_height_um [format %.3f $core_height]
report_figure floorplan_utilization_pct [format %.1f [expr {100.0 * ($netlist_area + $scan_growth + $sram_area) / ($core_width * $core_height)}]]

# Lay out die, core, rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
make_kit_tracks

# Place the SRAMs
source [file join [file dirname [info script]] macros.tcl]

# Ports on the south edge, which faces the spine
set ports [concat [lmap port [all_inputs] { get_name $port }] [lmap port [all_outputs] { get_name $port }]]
set_io_pin_constraint -region bottom:* -pin_names $ports
place_pins -hor_layers M4 -ver_layers $pin_layer

# Taps, with rows cut around the SRAMs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Routing layers
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Keep the clock gates and clock cells of the RTL
keep_cells {} {ICG*}

# Swap the flops for scan flops
scan_swap [[[ord::get_db_block] findBTerm scan_en] getNet] $scan_exclude

run_hook floorplan_end
report_stage 2_floorplan 0
save_stage 2_floorplan
