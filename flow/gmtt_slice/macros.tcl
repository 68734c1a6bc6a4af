# Slice SRAM placement

# Every SRAM has its pins on its west edge (M4), so each one is turned to face the standard cells: the context
# SRAM stands mirrored at the west end, and the descriptor SRAM and the four ways stand along the north edge in
# pairs whose pin edges face a shared channel of rows. Pinless edges abut across a gap of two halos, which
# leaves them no rows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set gap [expr {2 * $macro_halo}]

# Find the SRAMs by master
proc srams_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set context [srams_of fakeram_256x128]
set descriptor [srams_of fakeram7_64x256]
set ways [srams_of fakeram_256x64]
if {[llength $context] != 1 || [llength $descriptor] != 1 || [llength $ways] != 4} {
  error "macros: expected 1, 1 and 4 SRAMs, found [llength $context], [llength $descriptor] and [llength $ways]"
}

# Share the free width among the three pin channels by the pins that face each, so the last way ends flush
# with the east edge
# The context and descriptor SRAMs bring out 788 pins into the first channel, against 278 for each pair of
# ways. Equal channels overflowed the first one in global routing.
proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}
set core_right [expr {double([$core xMax]) / $dbu}]
set srams_width 0.0
foreach inst [concat $context $descriptor $ways] {
  set srams_width [expr {$srams_width + double([[$inst getMaster] getWidth]) / $dbu}]
}
set facing [list \
  [expr {[signal_pins [lindex $context 0]] + [signal_pins [lindex $descriptor 0]]}] \
  [expr {[signal_pins [lindex $ways 0]] + [signal_pins [lindex $ways 1]]}] \
  [expr {[signal_pins [lindex $ways 2]] + [signal_pins [lindex $ways 3]]}]]
set free [expr {$core_right - $core_left - $srams_width - 2 * $gap}]
set channels {}
foreach pins $facing {
  lappend channels [expr {floor($free * $pins / double([tcl::mathop::+ {*}$facing]) / 0.054) * 0.054}]
}
foreach channel $channels pins $facing {
  report_figure pin_channel_um [format "%.2f (%d pins)" $channel $pins]
  if {$channel < $pin_channel} {
    error "macros: a pin channel of [format %.1f $channel] um is narrower than $pin_channel um"
  }
}
lassign $channels first_channel second_channel third_channel

# West to east: orientation and gap before each SRAM
set order [list \
  [list [lindex $context 0] MY 0] \
  [list [lindex $descriptor 0] R0 $first_channel] \
  [list [lindex $ways 0] MY $gap] \
  [list [lindex $ways 1] R0 $second_channel] \
  [list [lindex $ways 2] MY $gap] \
  [list [lindex $ways 3] R0 $third_channel]]

# Put each one flush with the north edge of the core, its origin on the M4 pitch so that the pins meet tracks
set x $core_left
foreach item $order {
  lassign $item inst orient before
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$x + $before}]
  set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %-16s %s at %.3f %.3f" [$inst getName] [$master getName] $orient $x $y]
  set x [expr {$x + $width}]
}
report_figure east_gap_um [format %.3f [expr {$core_right - $x}]]
