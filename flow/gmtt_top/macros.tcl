# Slice placement

# Slices 0 to 3 form the north row and 4 to 7 the south row, each from west to east. The north row stands as
# drawn with its ports on the south edge, and the south row is mirrored about the x axis, so every slice's
# ports face the spine.

set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gmtt_slice"} {
    regexp {(\d+)} [$inst getName] -> index
    lappend slices [list $index $inst]
  }
}
if {[llength $slices] != 8} {
  error "macros: expected 8 slices, found [llength $slices]"
}

set pitch [expr {$slice_width + $slice_channel}]
foreach item [lsort -integer -index 0 $slices] {
  lassign $item index inst
  set column [expr {$index % 4}]
  set x [expr {floor(($edge_margin + $column * $pitch) / 0.054) * 0.054}]
  if {$index < 4} {
    set y [expr {$edge_margin + $slice_height + $spine_height}]
    set orient R0
  } else {
    set y $edge_margin
    set orient MX
  }
  set y [expr {floor($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "macros: slice %d %-24s %s at %.3f %.3f" $index [$inst getName] $orient $x $y]
}
