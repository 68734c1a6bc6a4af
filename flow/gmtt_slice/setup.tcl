# Gainsboro-MTT slice settings

set design gmtt_slice
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/common/kit.tcl
source $root/flow/common/util.tcl
source $root/flow/common/report.tcl
source $root/flow/common/scan.tcl

set build $root/build/gmtt_slice
if {[info exists ::env(BUILD_DIR)]} {
  set build [file normalize $::env(BUILD_DIR)]
}
file mkdir $build
set sdc_file $root/constraints/gmtt_slice.sdc

# Time the flow in the functional mode at the slow corner, with the test pins free
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SCAN_FREE) 1

# Floorplan
# The outline was frozen at RTL freeze at 243.216 x 122.580 um, the size that a core at 51.5% for the netlist
# and the scan swap then gave (the clock tree and hold repair add about three points). The top's rows and its
# die are built from it, so it stays whatever the netlist's area becomes.
set die_size {243.216 122.580}
set core_margin 1.08
set macro_halo 2.0
set pin_channel 16.0
set pin_layer M5
set tap_distance 25

# Routing
set min_layer M2
set max_layer M6
set clock_min_layer M4

# Placement
# The cells fill 43% of the rows, and a target density close to that keeps the SRAM pin channels routable.
# At 0.62 the placer packed the channel in front of the descriptor SRAM, and global routing overflowed there.
set place_density 0.50
set max_fanout 24
set setup_margin 0

# Checks: the stage fails on any unconstrained or unclocked endpoint
set strict_checks 1

# Scan: four chains on the slice's one clock
set scan_chains 4
set scan_exclude {}
set scan_inverter INVx2_ASAP7_75t_R
