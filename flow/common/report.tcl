# Stage reports

# Worst setup paths with their start, end and logic depth
proc report_worst_paths {count file} {
  set out [open $file w]
  puts $out [format "%10s %6s  %-60s %s" slack depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set cell [get_full_name [$pin instance]]
      if {$cell ni $cells} {
        lappend cells $cell
      }
    }
    set depth [expr {max(0, [llength $cells] - 2)}]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $out [format "%10.1f %6d  %-60s %s" [get_property $path_end slack] $depth $start $end]
  }
  close $out
}

# Timing reports of a placed stage at the slow corner
proc report_stage_timing {stage prefix} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap input fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
  report_worst_paths 20 $prefix.worst.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
  check_setup -verbose > $prefix.check_setup.rpt
  report_figure ${stage}_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  report_figure ${stage}_setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  report_figure ${stage}_hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Area and cell figures of a stage, and its timing once the cells are placed
proc report_stage {stage {timing 1}} {
  global build
  set prefix $build/reports/$stage
  file mkdir $build/reports
  if {$timing} {
    report_stage_timing $stage $prefix
  }
  report_design_area > $prefix.area.rpt

  # Count cells by kind
  set cells 0
  set slvt 0
  set flops 0
  set scan 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
    if {[string match DFF* $master] || [string match SDF* $master]} { incr flops }
    if {[string match SDF* $master]} { incr scan }
  }

  report_figure ${stage}_cells $cells
  report_figure ${stage}_flops $flops
  report_figure ${stage}_scan_flops $scan
  report_figure ${stage}_slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]
  report_figure ${stage}_cell_area_um2 [format %.1f [cell_area]]
  report_figure ${stage}_macro_area_um2 [format %.1f [macro_area]]
  report_figure ${stage}_utilization_pct [format %.1f [expr {100.0 * ([cell_area] + [macro_area]) / [core_area]}]]
  puts "flow: $stage reports in $build/reports"
}

# Timing figures of each corner
proc report_corners {stage} {
  foreach corner {SS FF} {
    foreach {kind delay} {setup max hold min} {
      set worst {}
      foreach path [find_timing_paths -path_delay $delay -corner $corner] {
        lappend worst [get_property $path slack]
      }
      set total 0.0
      foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 \
          -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
      }
      report_figure ${stage}_${kind}_wns_${corner}_ps [format %.1f [tcl::mathfunc::min {*}$worst]]
      report_figure ${stage}_${kind}_tns_${corner}_ps [format %.1f $total]
    }
  }
}

# Clock insertion and skew at SS, with derates and the common path credited
# Root gates' enable checks are left out of the skew, because a root gate is clocked ahead of its tree.
proc report_clock_figures {stage {root_gates {}}} {
  global build
  file mkdir $build/reports
  with_output_to_variable text { report_clock_latency -corner SS -digits 1 }
  regexp {([-\d.]+)\s+([-\d.]+) latency} $text -> earliest latest
  report_figure ${stage}_insertion_SS_ps $latest
  report_figure ${stage}_earliest_SS_ps $earliest
  report_figure ${stage}_mean_insertion_SS_ps [format %.1f [mean_clock_arrival core_clk SS]]

  set gates [get_cells $root_gates]
  foreach to {ENA SE} {
    set_disable_timing -from CLK -to $to $gates
  }
  with_output_to_variable skew { report_clock_skew -corner SS -digits 1 }
  foreach to {ENA SE} {
    unset_disable_timing -from CLK -to $to $gates
  }
  regexp {([-\d.]+) source latency[^\n]*\n\s*([-\d.]+) target latency.*\n\s*([-\d.]+) CRPR} $skew -> source target crpr
  report_figure ${stage}_skew_SS_ps [format %.1f [expr {$source + $target + $crpr}]]

  set out [open $build/reports/$stage.clock.rpt w]
  puts $out $text
  puts $out $skew
  close $out
}

# Markers in a detailed route's report
proc route_markers {file} {
  if {![file exists $file]} {
    error "route: no report $file"
  }
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $in
  return $count
}
