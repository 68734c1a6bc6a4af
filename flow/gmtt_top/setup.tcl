# Gainsboro-MTT top settings

set design gmtt_top
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/common/kit.tcl
source $root/flow/common/util.tcl
source $root/flow/common/report.tcl
source $root/flow/common/scan.tcl

set build $root/build/gmtt_top
if {[info exists ::env(BUILD_DIR)]} {
  set build [file normalize $::env(BUILD_DIR)]
}
set slice_build $root/build/gmtt_slice
if {[info exists ::env(SLICE_DIR)]} {
  set slice_build [file normalize $::env(SLICE_DIR)]
}
file mkdir $build
set sdc_file $root/constraints/gmtt_top.sdc
set slice_lef $slice_build/gmtt_slice.lef
set slice_lib $slice_build/gmtt_slice_SS.lib

# Time the flow in the functional mode at the slow corner, with the test pins free
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::env(SCAN_FREE) 1

# Floorplan
set spine_height 80.0
set slice_channel 10.0
set edge_margin 4.0
set core_margin 1.08
set macro_halo_x 6.0
set macro_halo_y 6.0
set centre_pin_window 20.0
set requester_pin_window 320.0
set tap_distance 25

# Cells that carry the test clocks, which the SDC names or the chains are grouped by
set clock_cells {u_test.u_phase* u_test.*_join u_test.*u_group_* u_test.u_leave_scan u_test.*function_gate u_test.u_function_select}

# Clock gates that are clocked ahead of the registers behind them, whose enable checks the skew figure leaves
# out: the branch stop gates, the unit gates and the register-group gates
set skew_gates {u_test.g_branch*.u_stop_gate.u_cell u_test.u_core_stop_gate.u_cell u_test.u_xbar_gate.u_cell
  u_test.u_inval_gate.u_cell u_xbar.*_gate.u_cell u_fetch.*_gate.u_cell u_inval.*_gate.u_cell u_ring.*_gate.u_cell
  g_*_gate.u_cell}

# Routing
set min_layer M2
set max_layer M7
set clock_min_layer M4

# Power: M7 straps, and M8 and M9 meshes under a checkerboard of bumps at a 50 um pitch
set bump_pitch 50.0
set bump_offset 25.0
set mesh_pitch 6.25
set mesh_width 2.0

# Placement
set place_density 0.45
set max_fanout 24
# Sign-off read the request-port paths 19 ps worse than the routed flow did (-18.5 against +0.5 ps at SS,
# runs/signoff_top_2), so setup is repaired to a margin of 20 ps
set setup_margin 20

# Checks: the stage fails on any unconstrained or unclocked endpoint
set strict_checks 1

# Scan: four chains of the top, one for each phase group, by the clock branch that reaches each flop.
# u_test steers the test clocks and stays off the chains, as do the first stages of the ring's synchronizers.
# Patterns match names without their escapes, and ? stands for each bracket.
set scan_exclude {u_test.* *_sync.stage?0?*}
set scan_groups {
  {{u_test.u_core_* u_test.u_ring_* u_test.g_branch?0?.* u_test.g_branch?4?.*} 0 1}
  {{u_test.g_branch?1?.* u_test.g_branch?5?.*} 1 1}
  {{u_test.g_branch?2?.* u_test.g_branch?6?.*} 2 1}
  {{u_test.g_branch?3?.* u_test.g_branch?7?.*} 3 1}
}
# In shift the branches of a group run on one phase through different trees, and the ring's tree is built
# apart from the core's. Stitched by place alone, the chains crossed between branches hundreds of times, and
# 441 of those hops missed hold at FF by up to 20.1 ps in shift (runs/signoff_top_2). The chains now visit
# the branches one after another, in the order of their patterns, and each crossing gets two of the longest
# hold cells, about 70 ps at FF. Chain 0 keeps the ring's flops inside, because its scan ports are timed on the
# core clock in func.
set scan_hop_master HB4xp67_ASAP7_75t_R
set scan_hop_count 2
set scan_inverter INVx2_ASAP7_75t_R
