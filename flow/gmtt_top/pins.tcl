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
  if {[regexp {^te\d+_} $name]} {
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

# Spread the requester pins evenly over a window about their mean, in the order that place_pins chose
# Packed at the crossbar, 812 requester pins took 80 um of the north edge, where the north row's supply straps
# leave M7 about five free tracks a micron, so their wires detoured along the edge and one input's wire broke
# the slew limit (runs/release_1). The window is derived in the specification.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set placed {}
foreach name $north {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  lappend placed [list [expr {[$box xMin] + [$box xMax]}] $name]
}
set placed [lsort -integer -index 0 [lsort -index 1 $placed]]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $placed {lindex $entry 0}]] / 2.0 / $dbu / [llength $placed]}]
set low [expr {max($edge_margin, $mean - $requester_pin_window / 2)}]
set high [expr {min($die_width - $edge_margin, $low + $requester_pin_window)}]
set low [expr {$high - $requester_pin_window}]

# Keep the tracks clear of the M7 straps, once the grid is built
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne $m7 || [$shape isVia]} continue
      lappend straps [list [expr {[$shape xMin] / $dbu - 0.064}] [expr {[$shape xMax] / $dbu + 0.064}]]
    }
  }
}
set tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
  set x [expr {double($x) / $dbu}]
  if {$x < $low || $x > $high} continue
  set clear 1
  foreach strap $straps {
    if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend tracks $x
  }
}
set count [llength $placed]
if {[llength $tracks] < $count} {
  error "pins.tcl: [llength $tracks] free M7 tracks in the requester window for $count pins"
}
set index 0
foreach entry $placed {
  set track [lindex $tracks [expr {$count > 1 ? round($index * ([llength $tracks] - 1.0) / ($count - 1)) : 0}]]
  place_pin -pin_name [lindex $entry 1] -layer M7 -location [list $track $die_top] -force_to_die_boundary -placed_status
  incr index
}
report_figure requester_pin_low_um [format %.1f $low]
report_figure requester_pin_high_um [format %.1f $high]
report_figure requester_pin_tracks [llength $tracks]
