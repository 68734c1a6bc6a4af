# Core clock insertion and skew through the hierarchy

# Load the flat design in func mode at SS
set ::env(FLAT_MODE) func
set ::env(FLAT_CORNER) SS
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# The specification's limits, in ps
set skew_limit 100.0
set insertion_limit 595.0
set clock_name core_clk
set clock [get_clocks $clock_name]
if {![llength $clock]} {
  give_up "no clock $clock_name in func mode"
}

# Level of a pin: top or the block instance that holds it
proc level_of {name} {
  global instances
  foreach instance $instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

# Early and late latency of the clock's rising edge at a pin, in ps
# The arrival report is read rather than the pin's arrival properties, because those leave out a latency that
# the constraints set on the pin. Of the two transitions the earlier one is that of the rising edge.
proc latency {pin} {
  global clock_name
  with_output_to_variable text { report_arrival $pin }
  set best {}
  foreach line [split $text \n] {
    if {[string first "($clock_name ^) " $line] != 0} {
      continue
    }
    foreach {all transition early late} [regexp -all -inline {([rf]) (-?\d[\d.]*):(-?\d[\d.]*)} $line] {
      if {![llength $best] || $late < [lindex $best 1]} {
        set best [list $early $late]
      }
    }
  }
  return $best
}

# Driver of the net at a leaf input pin, climbing out of a block through its port
set net_drivers {}
set clock_ports {}
proc net_driver {pin} {
  global net_drivers clock_ports
  set net [get_nets -of_objects $pin]
  set key [get_full_name $net]
  if {[dict exists $net_drivers $key]} {
    return [dict get $net_drivers $key]
  }
  while 1 {
    set found {}
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
      if {![get_property $candidate is_hierarchical]} {
        lappend found $candidate
      }
    }
    set ports {}
    if {[level_of [get_full_name $net]] eq "top"} {
      set ports [get_ports -quiet -of_objects $net]
    }
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        lappend found $port
        dict set clock_ports [get_full_name $port] $port
      }
    }
    if {[llength $found] == 1} {
      break
    }
    if {[llength $found] > 1} {
      give_up "clock net [get_full_name $net] has [llength $found] drivers"
    }
    set boundary [get_pins -quiet [get_full_name $net]]
    if {![llength $boundary] || ![get_property $boundary is_hierarchical]} {
      give_up "clock net [get_full_name $net] has no driver"
    }
    set net [get_nets -of_objects $boundary]
  }
  dict set net_drivers $key [lindex $found 0]
  return [lindex $found 0]
}

# Input pin of a cell through which the clock reaches its output
proc clock_input {pin} {
  global clock_name
  set inputs {}
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {$clock_name in [lmap item [get_property $input clocks] { get_name $item }]} {
      lappend inputs $input
    }
  }
  if {[llength $inputs] != 1} {
    give_up "[get_full_name $pin] takes $clock_name from [llength $inputs] inputs"
  }
  return [lindex $inputs 0]
}

# Collect the sinks
# Registers and SRAM clock pins are sinks. A clock gate is a node of the tree, not a sink, because its output
# clocks the registers behind it.
set sinks {}
set gates {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    lappend gates [get_full_name $cell]
  } else {
    dict set sinks [get_full_name $pin] $pin
  }
}
set sram_count 0
foreach sram $sram_masters {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $sram" *] {
    set pin [get_pins -of_objects $cell -filter "name == clk"]
    if {![llength $pin]} {
      give_up "[get_full_name $cell] has no clk pin"
    }
    dict set sinks [get_full_name $pin] $pin
    incr sram_count
  }
}
puts "flat: [dict size $sinks] sinks of $clock_name, $sram_count of them SRAM clock pins"

# Measure each sink, and trace its branch back to the clock port
set parents {}
set tree_cells {}
set times {}
set left_out {}
set counts {}
foreach name [dict keys $sinks] {
  set pin [dict get $sinks $name]
  set level [level_of $name]
  set time [latency $pin]
  if {![llength $time]} {
    dict lappend left_out "the rising edge of $clock_name does not reach it" $name
    continue
  }
  dict set times $name $time
  dict incr counts $level
  set node $name
  set node_pin $pin
  while 1 {
    set driver [net_driver $node_pin]
    set driver_name [get_full_name $driver]
    dict set parents $node $driver_name
    if {[dict exists $parents $driver_name] || [dict exists $clock_ports $driver_name]} {
      break
    }
    set input [clock_input $driver]
    set input_name [get_full_name $input]
    set cell [get_cells -of_objects $driver]
    dict set tree_cells [get_full_name $cell] [get_property $cell ref_name]
    dict set parents $driver_name $input_name
    if {[dict exists $parents $input_name]} {
      break
    }
    set node $input_name
    set node_pin $input
  }
}
if {![dict size $times]} {
  give_up "no sink of $clock_name was measured"
}

# Clock gates of the tree, and registers of the other clocks
dict for {cell master} $tree_cells {
  if {[string match ICG* $master] && $cell ni $gates} {
    lappend gates $cell
  }
}
set other_clocks {}
foreach other [all_clocks] {
  if {[get_name $other] eq $clock_name} continue
  set count 0
  foreach pin [all_registers -clock $other -clock_pins] {
    if {![dict exists $sinks [get_full_name $pin]] && [get_full_name [get_cells -of_objects $pin]] ni $gates} {
      incr count
    }
  }
  if {$count} {
    dict set other_clocks [get_name $other] $count
  }
}
puts "flat: [dict size $times] sinks measured, [dict size $tree_cells] cells and [llength $gates] clock gates in the tree"

# Latency of every node of the tree
set children {}
dict for {node parent} $parents {
  dict lappend children $parent $node
  if {![dict exists $times $parent]} {
    if {[dict exists $clock_ports $parent]} {
      set pin [dict get $clock_ports $parent]
    } else {
      set pin [get_pins $parent]
    }
    set time [latency $pin]
    if {![llength $time]} {
      give_up "no arrival of $clock_name at $parent, inside the tree"
    }
    dict set times $parent $time
  }
}
set roots [lmap node [dict keys $children] { if {[dict exists $parents $node]} continue; set node }]
if {[llength $roots] != 1} {
  give_up "the tree has [llength $roots] roots: [join $roots {, }]"
}

# Skew with the common path credited
# For every pair of sinks the skew is the late latency of one less the early latency of the other, less the
# difference of late and early arrival at the last pin their branches share. A walk from the leaves keeps the
# latest and earliest sink below each node, so the pair that splits at each node is found without comparing all.
set order {}
set stack [list [list [lindex $roots 0] 0]]
while {[llength $stack]} {
  lassign [lindex $stack end] node visited
  set stack [lreplace $stack[set stack {}] end end]
  if {$visited || ![dict exists $children $node]} {
    lappend order $node
    continue
  }
  lappend stack [list $node 1]
  foreach child [dict get $children $node] {
    lappend stack [list $child 0]
  }
}
set latest {}
set earliest {}
set worst_skew -1e30
set worst_pair {}
foreach node $order {
  lassign [dict get $times $node] early late
  if {![dict exists $children $node]} {
    dict set latest $node [list $late $node]
    dict set earliest $node [list $early $node]
    continue
  }
  set late_list [lsort -real -decreasing -index 0 [lmap child [dict get $children $node] {
    list {*}[dict get $latest $child] $child }]]
  set early_list [lsort -real -increasing -index 0 [lmap child [dict get $children $node] {
    list {*}[dict get $earliest $child] $child }]]
  dict set latest $node [lrange [lindex $late_list 0] 0 1]
  dict set earliest $node [lrange [lindex $early_list 0] 0 1]
  set credit [expr {$late - $early}]
  foreach late_entry [lrange $late_list 0 1] {
    foreach early_entry [lrange $early_list 0 1] {
      if {[lindex $late_entry 2] eq [lindex $early_entry 2]} {
        continue
      }
      set skew [expr {[lindex $late_entry 0] - [lindex $early_entry 0] - $credit}]
      if {$skew > $worst_skew} {
        set worst_skew $skew
        set worst_pair [list [lindex $late_entry 1] [lindex $early_entry 1] $node $credit]
      }
    }
  }
}
if {$worst_skew < -1e29} {
  set worst_skew 0.0
}
lassign [dict get $latest [lindex $roots 0]] insertion latest_sink
lassign [dict get $earliest [lindex $roots 0]] earliest_time earliest_sink

# Figures of each level
set level_figures {}
dict for {name time} $times {
  if {![dict exists $sinks $name]} continue
  set level [level_of $name]
  lassign $time early late
  if {![dict exists $level_figures $level]} {
    dict set level_figures $level [list $early $late 0.0]
  }
  lassign [dict get $level_figures $level] low high total
  dict set level_figures $level [list [expr {min($low, $early)}] [expr {max($high, $late)}] \
    [expr {$total + ($early + $late) / 2.0}]]
}

# Latency where the tree enters each block
set entries {}
dict for {node parent} $parents {
  set level [level_of $node]
  if {$level ne "top" && [level_of $parent] eq "top"} {
    dict lappend entries $level $node
  }
}

# Write the report
# A sink that could not be measured leaves the result undecided, so it fails too.
set skew_met [expr {$worst_skew <= $skew_limit}]
set insertion_met [expr {$insertion <= $insertion_limit}]
set verdict [expr {$skew_met && $insertion_met && ![dict size $left_out] ? "PASS" : "FAIL"}]
set report $out/hier_clock.rpt
set file [open $report w]
if {$no_spef} {
  puts $file "NO PARASITICS: FLAT_NO_SPEF=1, a development run in which wires have no delay"
} else {
  puts $file "Core clock through the hierarchy, with extracted parasitics"
}
puts $file ""
puts $file "Clock $clock_name in func mode at SS, from port to every sink, 5% derates, common path credited"
puts $file "Top netlist     $top_netlist"
if {$top ne $block} {
  puts $file "Block netlist   $block_netlist"
}
if {!$no_spef} {
  puts $file "Top SPEF        $top_spef"
  if {$top ne $block} {
    puts $file "Block SPEF      $block_spef"
  }
}
if {$extra_sdc ne ""} {
  puts $file "Extra SDC       $extra_sdc"
}
puts $file ""
puts $file [format "%-12s %8s %12s %12s %12s" Level Sinks "Earliest ps" "Latest ps" "Mean ps"]
foreach level [concat top $instances] {
  if {![dict exists $counts $level]} {
    puts $file [format "%-12s %8d" $level 0]
    continue
  }
  lassign [dict get $level_figures $level] low high total
  set count [dict get $counts $level]
  puts $file [format "%-12s %8d %12.1f %12.1f %12.1f" $level $count $low $high [expr {$total / $count}]]
}
puts $file ""
puts $file "SRAM clock pins counted: $sram_count"
set masters {}
dict for {cell master} $tree_cells {
  dict incr masters $master
}
puts $file "Cells of the tree: [dict size $tree_cells]"
foreach master [lsort [dict keys $masters]] {
  puts $file [format "  %-28s %6d" $master [dict get $masters $master]]
}
if {[dict size $entries]} {
  puts $file ""
  puts $file "Entry into each block (early and late latency in ps)"
  dict for {level nodes} $entries {
    foreach node $nodes {
      lassign [dict get $times $node] early late
      puts $file [format "  %-40s %8.1f %8.1f" $node $early $late]
    }
  }
}
puts $file ""
puts $file "Left out"
puts $file "  [llength $gates] clock gates, which are nodes of the tree and clock the registers behind them:"
foreach gate [lsort $gates] {
  puts $file "    $gate"
}
dict for {other count} $other_clocks {
  puts $file "  $count register clock pins of $other that $clock_name does not reach"
}
dict for {reason names} $left_out {
  puts $file "  [llength $names] pins where $reason:"
  foreach name [lsort $names] {
    puts $file "    $name"
  }
}
if {![dict size $left_out]} {
  puts $file "  No register or SRAM clock pin of $clock_name otherwise."
}
puts $file ""
lassign $worst_pair late_sink early_sink common credit
puts $file [format "Insertion       %.1f ps at %s (limit %.0f)" $insertion $latest_sink $insertion_limit]
puts $file [format "Earliest        %.1f ps at %s" $earliest_time $earliest_sink]
puts $file [format "Skew            %.1f ps (limit %.0f), late %s against early %s" $worst_skew $skew_limit \
  $late_sink $early_sink]
puts $file [format "Common path     to %s, %.1f ps credited" $common $credit]
if {[dict size $left_out]} {
  puts $file "Unmeasured      [llength [concat {*}[dict values $left_out]]] sinks, listed above"
}
puts $file ""
puts $file [format "HIER CLOCK %s: skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" $verdict $worst_skew \
  $skew_limit $insertion $insertion_limit]
close $file

# Keep every sink's latency beside the report
set file [open $out/hier_clock_sinks.txt w]
puts $file [format "%-10s %10s %10s  %s" level early_ps late_ps pin]
foreach name [lsort [dict keys $sinks]] {
  if {![dict exists $times $name]} continue
  lassign [dict get $times $name] early late
  puts $file [format "%-10s %10.1f %10.1f  %s" [level_of $name] $early $late $name]
}
close $file

puts "flat: report in $report"
set summary [format "HIER CLOCK %s: skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" $verdict $worst_skew \
  $skew_limit $insertion $insertion_limit]
if {$no_spef} {
  append summary " (no parasitics)"
}
puts $summary
if {$verdict ne "PASS"} {
  exit 1
}
