# Flat timing across the hierarchy

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/kit.tcl

# Stop with a reason, so that make sees the run fail
proc give_up {message} {
  puts "flat: $message"
  puts "flat: could not run"
  exit 1
}

# An environment setting, or its default where one is given
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Stop where an input is missing
proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    give_up "no $what at '$path'"
  }
}

# Read the settings
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set top [setting FLAT_TOP gmtt_top]
set block [setting FLAT_BLOCK gmtt_slice]
set sdc_file [file normalize [setting FLAT_SDC $root/constraints/$top.sdc]]
set top_netlist [setting FLAT_TOP_NETLIST]
set block_netlist [setting FLAT_BLOCK_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set block_spef [setting FLAT_BLOCK_SPEF]
set no_spef [expr {[setting FLAT_NO_SPEF 0] eq "1"}]
set extra_sdc [setting FLAT_EXTRA_SDC]
set out [file normalize [setting FLAT_OUT $root/build/flat]]
set roles {SS slow TT typical FF fast}
if {$mode ni {func mbist shift capture}} {
  give_up "unknown mode $mode"
}
if {![dict exists $roles $corner]} {
  give_up "unknown corner $corner"
}
file mkdir $out
puts "flat: $top in $mode mode at $corner"

# Check the inputs before reading any
need_file $sdc_file "SDC"
need_file $top_netlist "top netlist (FLAT_TOP_NETLIST)"
if {$top ne $block} {
  need_file $block_netlist "$block netlist (FLAT_BLOCK_NETLIST)"
}
if {!$no_spef} {
  need_file $top_spef "top SPEF (FLAT_TOP_SPEF; FLAT_NO_SPEF=1 runs without parasitics)"
  if {$top ne $block} {
    need_file $block_spef "$block SPEF (FLAT_BLOCK_SPEF)"
  }
}
if {$extra_sdc ne ""} {
  need_file $extra_sdc "extra SDC (FLAT_EXTRA_SDC)"
}

# Mend the clock gates' Liberty
# ASAP7's ICG gives its falling arc a condition on ENA and SE, and the timer then drops the unconditional arc, so a
# gate whose SE is held at 1 (shift mode) passes no rising edge. A copy without that condition is read instead.
set libraries {}
file mkdir $out/liberty
foreach lib [concat [kit_libs $corner] $sram_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set in [open $lib]
    set text [read $in]
    close $in
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    set lib $out/liberty/[file tail $lib]
    set copy [open $lib w]
    puts -nonewline $copy $text
    close $copy
    puts "flat: [file tail $lib] with $count clock gate arcs freed"
  }
  lappend libraries $lib
}

# Read the cells and both netlists
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $top_netlist
if {$top ne $block} {
  read_verilog $block_netlist
}
if {![link_design $top -no_black_boxes]} {
  give_up "$top does not link: a cell or module is missing"
}

# Find the block's instances, which must be linked as modules
set instances {}
if {$top ne $block} {
  foreach cell [get_cells * -filter "ref_name == $block"] {
    if {![get_property $cell is_hierarchical]} {
      give_up "[get_full_name $cell] is linked as a cell, not from the $block netlist"
    }
    lappend instances [get_full_name $cell]
  }
  if {![llength $instances]} {
    give_up "$top holds no instance of $block"
  }
}
puts "flat: [sta::network_leaf_instance_count] cells, $block at [join $instances {, }]"

# Read the parasitics of each level
# A flat layout's extraction writes | as the divider where its names hold slashes. The timer is told each file's
# divider where it can be, and the annotation count below shows any file that was not understood.
proc read_parasitics {} {
  global no_spef top_spef block_spef instances
  if {$no_spef} {
    return
  }
  set files [list $top_spef ""]
  foreach instance $instances {
    lappend files $block_spef $instance
  }
  foreach {file path} $files {
    set in [open $file]
    set divider /
    while {[gets $in line] >= 0 && ![string match "\*NAME_MAP*" $line] && ![string match "\*D_NET*" $line]} {
      regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $in
    set own_divider [expr {$divider ne "/" && [info commands sta::set_path_divider] ne ""}]
    if {$own_divider} {
      sta::set_path_divider $divider
    } elseif {$divider ne "/"} {
      puts "flat: $file divides names by $divider, which this timer reads as a hierarchy"
    }
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
    if {$own_divider} {
      sta::set_path_divider /
    }
  }
}
read_parasitics

# Constrain the mode as sign-off does
# The SDC reads the mode, corner and role from the environment, and the tree is taken as built, so clocks are
# propagated. The SPEF is read again after the SDC, because the SDC's arrival queries fix each net's reduced model
# before its loads are set.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
set ::clock_tree_built 1
# The port budgets count from the mean over the top's own registers, as in the top's own sign-off: the SDC leaves
# out the registers of the instances named here
set ::flat_block_instances $instances
set here [pwd]
cd $root
if {[catch {read_sdc $sdc_file} message]} {
  give_up "the SDC failed: $message"
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Check recovery, removal and clock gating too
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Derate the SRAMs
# Their views are typical only, so their delays carry 10% each way on top of the 5% that the SDC sets. The
# slice's own SDC does this, and the top's sees no SRAM.
foreach sram $sram_masters {
  set cells [get_lib_cells */$sram]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# Add the caller's own constraints
if {$extra_sdc ne ""} {
  puts "flat: extra constraints from $extra_sdc"
  source $extra_sdc
}

# Read the parasitics again behind the constraints
read_parasitics

# Count the drivers without parasitics
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "the annotation report was not understood:\n$annotation"
}
set drivers [llength [get_ports -filter "direction == input" *]]
foreach instance [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  incr drivers [llength [get_pins -of_objects $instance -filter "direction == output"]]
}
# Unloaded outputs and unused inputs get no parasitics, so up to 1% of the drivers may lack them.
set unannotated_limit_pct 1.0
set unannotated_pct [expr {100.0 * ($unannotated + $partial) / max(1, $drivers)}]
puts [format "flat: %d of %d drivers without parasitics and %d in part (%.2f%%)" $unannotated $drivers $partial \
  $unannotated_pct]
if {!$no_spef && $unannotated_pct > $unannotated_limit_pct} {
  give_up [format "%.2f%% of the drivers lack parasitics, over %.2f%%: is a SPEF from another layout?" \
    $unannotated_pct $unannotated_limit_pct]
}

# Check that every endpoint is timed
# An output port that is the source of a clock (the forwarded shift phase) carries that clock rather than data,
# so it is listed apart and not counted.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
# An input port that drives no pin is listed as an endpoint in the test modes, where it has a delay but no path
proc unread_input {name} {
  set port [get_ports -quiet $name]
  if {![llength $port] || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $port]
  return [expr {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]}]
}
with_output_to_variable check { check_setup -unconstrained_endpoints -no_clock -verbose }
set unconstrained 0
set unread 0
set clock_outputs {}
set unread_inputs {}
set section ""
foreach line [split $check \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count section]} {
    incr unconstrained $count
  } elseif {[string match "Warning: There*" $line]} {
    incr unread
  } elseif {[regexp {^  (\S+)$} $line -> name] && [string match "unconstrained endpoint*" $section] &&
      $name in $clock_sources} {
    lappend clock_outputs $name
    incr unconstrained -1
  } elseif {[regexp {^  (\S+)$} $line -> name] && [string match "unconstrained endpoint*" $section] &&
      [unread_input $name]} {
    lappend unread_inputs $name
    incr unconstrained -1
  }
}
if {[llength $clock_outputs]} {
  puts "flat: clock outputs, not data endpoints: [join $clock_outputs {, }]"
}
if {[llength $unread_inputs]} {
  puts "flat: [llength $unread_inputs] inputs that nothing reads, not data endpoints: [join $unread_inputs {, }]"
}
if {$unconstrained || $unread} {
  set listing $out/${mode}_$corner.unconstrained.txt
  set file [open $listing w]
  puts $file $check
  close $file
  give_up "$unconstrained unconstrained or unclocked endpoints in $mode at $corner, listed in $listing"
}

# Stop here where another script only needs the design loaded
if {[info exists load_only] && $load_only} {
  return
}

# Worst slack and total negative slack of one side, in ps
proc slack_figures {side} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {abs($worst) > 1e6} {
    give_up "no $side path is timed in this mode"
  }
  list $worst [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}

# The ten worst paths of one side, one endpoint each
proc worst_paths {side} {
  set lines {}
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end [lrange $ends 0 9] {
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    lappend lines [format "%10.1f  %-8s %-8s  %s -> %s" [get_property $path_end slack] \
      [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  return $lines
}

# Time setup and hold
lassign [slack_figures max] setup_wns setup_tns
lassign [slack_figures min] hold_wns hold_tns
set met [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "met" : "missed"}]
set summary [format "%-8s %-3s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f  %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns $met]
if {$no_spef} {
  append summary "  (no parasitics)"
}

# Mean clock arrival at the registers of each clock, and the port reference that the constraints chose
set means {}
foreach clock [all_clocks] {
  if {[llength [all_registers -clock $clock]]} {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock]]
  }
}

# Write the report
set report $out/${mode}_$corner.rpt
set file [open $report w]
if {$no_spef} {
  puts $file "NO PARASITICS: FLAT_NO_SPEF=1, a development run in which wires have no delay"
} else {
  puts $file "Flat timing of $top with extracted parasitics"
}
puts $file ""
puts $file "Mode            $mode"
puts $file "Corner          $corner ([dict get $roles $corner])"
puts $file "Constraints     $sdc_file"
puts $file "Top netlist     $top_netlist"
if {$top ne $block} {
  puts $file "Block netlist   $block_netlist, read once for [llength $instances] instances"
}
if {$no_spef} {
  puts $file "Parasitics      none"
} else {
  puts $file "Top SPEF        $top_spef"
  if {$top ne $block} {
    puts $file "Block SPEF      $block_spef, read with -path for each instance"
  }
}
puts $file [format "Annotation      %d of %d drivers without parasitics, %d in part" $unannotated $drivers $partial]
puts $file "Derates         5% early and late on cells and nets, 10% on the SRAM views"
if {$extra_sdc ne ""} {
  puts $file "Extra SDC       $extra_sdc"
}
if {[llength $clock_outputs]} {
  puts $file "Clock outputs   [join $clock_outputs {, }], not counted as data endpoints"
}
puts $file "Mean arrival    over every register of the flat design:"
dict for {name mean} $means {
  puts $file [format "                  %-10s %8.1f ps" $name $mean]
}
if {[array exists ::port_reference]} {
  puts $file "Port reference  the top's own register nearest each clock's mean, the slices' registers left out:"
  foreach name [lsort [array names ::port_reference]] {
    puts $file [format "                  %-10s %s" $name $::port_reference($name)]
  }
}
puts $file ""
puts $file "Setup           WNS [format %.1f $setup_wns] ps, TNS [format %.1f $setup_tns] ps"
puts $file "Hold            WNS [format %.1f $hold_wns] ps, TNS [format %.1f $hold_tns] ps"
foreach {side title} {max Setup min Hold} {
  puts $file ""
  puts $file "$title, ten worst endpoints"
  puts $file [format "%10s  %-8s %-8s  %s" "slack ps" launch capture "startpoint -> endpoint"]
  foreach line [worst_paths $side] {
    puts $file $line
  }
}
close $file

# Leave the summary line for make
set file [open $out/${mode}_$corner.summary w]
puts $file $summary
close $file
puts "flat: report in $report"
puts "flat: $summary"
