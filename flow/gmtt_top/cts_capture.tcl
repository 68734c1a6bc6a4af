# Gainsboro-MTT top hold repair in capture

source [file join [file dirname [info script]] setup.tcl]

# Read the clock tree at the fast corner alone
# With both corners loaded, a divided clock takes the slow corner's latency up to its divider at the fast one
# too, and hold repair then buffered about 2,000 paths that sign-off, one corner at a time, finds met.
read_kit FF [list $slice_lef] [list $slice_build/gmtt_slice_FF.lib]
read_db $build/4_cts.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) capture
set ::env(SIGNOFF_CORNER) FF
set ::env(SIGNOFF_ROLE) fast
set ::env(SCAN_FREE) 0
read_sdc $sdc_file
source $set_rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Mend the host read inputs' hold in the test modes first
# In shift and capture every port counts from phase 0's mean, and the host read response's capture registers
# sit at the end of the fetch engine's tree, some 85 ps after that mean at FF, while in func they lie near
# core_clk's mean. Sign-off found 13 of them 1.6 ps short in capture, and the flat run, on the same reference,
# up to 19.3 ps (runs/signoff_top_8). Their setup at SS in func had 38 ps to spare on the routed top of that run,
# so these inputs alone are mended here, with plain buffers and a margin below zero: a margin of 8 ps with the
# hold cells took all 38 ps, since a hold cell's delay grows more from FF to SS than a buffer's. With buffers,
# margins of 0, -12 and -22 ps left +7.7, +6.8 and +0.5 ps of setup at SS and +16, +14 and +4 ps of hold in
# shift and capture on the routed top (runs/top_route_10): the builds differ more than the margins do, so the
# margin is the one that left most setup. The wider margin below would take more.
set host_read_hold_margin 0
set other_inputs [lsearch -all -inline -not -glob [lmap port [all_inputs] { get_full_name $port }] host_rd_rsp_*]
set_false_path -hold -from [get_ports $other_inputs]
set scan_inputs {}
foreach cell [all_registers -edge_triggered -cells] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend scan_inputs $pin
    }
  }
}
set_false_path -hold -to $scan_inputs
set_false_path -hold -to [all_outputs]
report_figure 4_cts_capture_host_read_start_hold_wns_ps \
  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_timing -hold -hold_margin $host_read_hold_margin
set_false_path -hold -from [get_ports host_rd_rsp_*]

# Leave ports and scan inputs to func's repair
# In capture scan_en holds every SI pin unused, and the other ports' hold is met there. A margin on them as well took
# 2,100 buffers, some on the command inputs, which func's setup then missed by 33 ps.
set_false_path -hold -from [all_inputs]
set_false_path -hold -to [all_outputs]

# Mend hold in capture
# There the ring's and the core's branches both run on phase 0, so the ring's handshakes into the core's
# registers, which func treats as crossings, are timed paths. Sign-off found 92 of them up to 22 ps short at
# FF (runs/signoff_top_4), so the margin is wider than func's. Routing then took up to 23 ps from paths
# inside the ring's own tree, which missed by 3.1 ps at FF in shift and capture (runs/top_route_6), so the
# margin is 30 ps.
set capture_hold_margin 30
report_figure 4_cts_capture_start_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $capture_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_figure 4_cts_capture_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_figure 4_cts_capture_hold_cells [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] hold*]]
save_stage 4_cts 1
write_verilog -remove_cells [list $tap_master] $build/4_cts.v
