# Gainsboro-MTT slice clock tree

source [file join [file dirname [info script]] setup.tcl]

# Read the placement at the slow and the fast corner
define_corners SS FF
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
  read_lef $lef
}
foreach corner {SS FF} {
  foreach lib [concat [kit_libs $corner] $sram_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build/3_place.odb
read_sdc $sdc_file
source $set_rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
run_hook cts_start

# Price clock wires as M5, where their trunks are routed
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners 4_cts_start

# Move the root gate into the row beside the clock port
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate [$block findInst u_clock_gate.u_cell]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set gate_width [[$gate getMaster] getWidth]
$gate setLocation [expr {([$port_box xMin] + [$port_box xMax] - $gate_width) / 2}] [[$block getCoreArea] yMin]
$gate setPlacementStatus PLACED
detailed_placement

# Take the SRAM clock pins off the gated clock
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers around
# them, so they join the register tree once it stands.
set gated_net [[$gate findITerm GCLK] getNet]
set gated_flops {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
    lappend gated_flops [$iterm getInst]
  }
}
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $gated_net} {
    error "cts: [$inst getName] is not clocked by the root gate"
  }
  lappend sram_clock_pins $iterm
  $iterm disconnect
}
puts "flow: [llength $sram_clock_pins] SRAM clock pins and [llength $gated_flops] registers behind the root gate"

# Build the tree from BUFx12 cells, balanced to 25 ps
# The tool layer's hook turns the skew and the sink slew into the router's own options. A sink slew of 60 ps at
# SS keeps the clock pins well inside the 60 ps that sign-off allows at TT.
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_skew 25
set clock_sink_slew 60
set clock_tree_options [list -buf_list [list $clock_buffer] -root_buf $clock_buffer]
run_hook cts_tree
clock_tree_synthesis {*}$clock_tree_options

# Give each SRAM clock pin a leaf buffer of its own
# The buffer stands beside the pin on the parent net of the nearest register leaves, so the SRAM is clocked
# with the registers. Hung straight on a leaf net 30 to 50 um away, an SRAM was clocked 50 ps late with 100 ps
# of slew.
set parent_nets {}
foreach inst $gated_flops {
  set leaf_net [[$inst findITerm CLK] getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  if {[[$leaf getMaster] getName] eq $clock_buffer} {
    set parent [[$leaf findITerm A] getNet]
    dict set parent_nets [$parent getName] $parent
  }
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name net} $parent_nets {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }

  # Place the buffer just outside the SRAM edge that holds the pin
  set box [[$iterm getInst] getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - int(3.0 * $dbu) - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + int(3.0 * $dbu)}]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "flow: %s clk buffered from %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners 4_cts_tree
report_clock_figures 4_cts_tree *_gate.u_cell

# Mend setup, then hold at both corners
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

run_hook cts_end
report_corners 4_cts
report_clock_figures 4_cts *_gate.u_cell
report_figure 4_cts_hold_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]
report_stage 4_cts
check_stage $strict_checks
save_stage 4_cts 1
write_verilog -remove_cells [list $tap_master] $build/4_cts.v
