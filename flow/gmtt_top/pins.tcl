# Top pin sides

# Requesters north, host read and commands west beside the spine, the rest south with the core
# clock and reset at the centre. North and south pins are on M7, which crosses the slice rows.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_height [expr {double([[[ord::get_db] findMaster gmtt_slice] getHeight]) / $dbu}]
set die_width [expr {double([[[ord::get_db_block] getDieArea] dx]) / $dbu}]
set spine_bottom [expr {$edge_margin + $slice_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set middle [expr {$die_width / 2}]
set north {}
set west {}
set centre {}
set south {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_name $port]
  if {[string match te* $name]} {
    lappend north $name
  } elseif {[string match host_* $name] || [string match cmd_* $name]} {
    lappend west $name
  } elseif {$name in {core_clk core_rst_n}} {
    lappend centre $name
  } else {
    lappend south $name
  }
}
set_io_pin_constraint -region top:* -pin_names $north
set_io_pin_constraint -region left:$spine_bottom-$spine_top -pin_names $west
set_io_pin_constraint -region bottom:[expr {$middle - $centre_pin_window}]-[expr {$middle + $centre_pin_window}] -pin_names $centre
set_io_pin_constraint -region bottom:* -pin_names $south
place_pins -hor_layers {M4 M6} -ver_layers M7

