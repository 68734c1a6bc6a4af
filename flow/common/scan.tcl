# Scan insertion by database edits

# Scan twin of a plain flop master, or empty
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    return SDFHx${drive}_ASAP7_75t_$flavor
  }
  return ""
}

# Does an instance name, read without its escapes, match one of the patterns
proc name_matches {name patterns} {
  set name [string map [list \\ {}] $name]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap every plain flop for its scan twin, with SE on the scan enable net (a dbNet) and SI still open.
# A new instance replaces each flop under the same name, because the twin has two pins more.
proc scan_swap {enable_net exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    if {[name_matches $name $exclude]} {
      incr kept
      continue
    }

    # Note the connections
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    # Rebuild the flop on the scan master
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    [$new findITerm SE] connect $enable_net
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
    incr swapped
  }
  puts "scan: swapped $swapped flops, kept $kept plain"
  return $swapped
}

# Scan flops in snake order over bands of the core, so that each chain stays in one area
proc scan_order {flops bands} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach inst $flops {
    set x [[$inst getBBox] xCenter]
    set y [[$inst getBBox] yCenter]
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  lmap item [lsort -index 1 -real [lsort -index 0 -integer $keyed]] { lindex $item 2 }
}

# Name of the clock root behind a clock pin: the port or the cell output reached by walking back through
# buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# Put count cells of master between a net and a load pin (a dbITerm), at the load's place. The repairs keep them.
proc scan_hop_delay {net load master count prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set location [[$load getInst] getLocation]
  $load disconnect
  set from $net
  for {set k 0} {$k < $count} {incr k} {
    set cell [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$k"]
    [$cell findITerm A] connect $from
    set to [odb::dbNet_create $block "${prefix}_net_$k"]
    [$cell findITerm Y] connect $to
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    set from $to
  }
  $load connect $from
}

# Stitch the scan flops of each clock group into chains by place. groups is a list of
# {root_patterns first_chain chain_count}; chain c runs from scan_in[c] to scan_out[c].
# A group whose flops sit behind several clock roots is ordered root by root, in the order of root_patterns,
# and by place within each, so that its chains cross from one branch to the next as seldom as they
# can. Where a chain does cross, hop_count cells of hop_master go in front of the next flop's SI.
# SDFH has only QN, so each stage inverts: a chain of odd length gets an inverter before its scan output.
proc scan_stitch {groups in_port out_port inverter {hop_master ""} {hop_count 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set report {}
  foreach group $groups {
    lassign $group root_patterns first count

    # Collect the group's scan flops by their clock root
    set by_root [dict create]
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      set root [clock_root [$inst findITerm CLK]]
      if {[name_matches $root $root_patterns]} {
        dict lappend by_root $root $inst
      }
    }
    if {![dict size $by_root]} {
      error "scan: no scan flop behind clock roots $root_patterns"
    }
    # Order the roots by the first pattern that each matches, then by name
    set keyed {}
    foreach root [dict keys $by_root] {
      set index 0
      foreach pattern $root_patterns {
        if {[name_matches $root [list $pattern]]} break
        incr index
      }
      lappend keyed [list $index $root]
    }
    set ordered {}
    set root_of [dict create]
    foreach root [lmap item [lsort -index 0 -integer [lsort -index 1 $keyed]] { lindex $item 1 }] {
      foreach inst [scan_order [dict get $by_root $root] [expr {2 * $count}]] {
        lappend ordered $inst
        dict set root_of $inst $root
      }
    }
    set total [llength $ordered]

    for {set c 0} {$c < $count} {incr c} {
      set chain [expr {$first + $c}]
      set from [expr {$c * $total / $count}]
      set to [expr {($c + 1) * $total / $count - 1}]
      set members [lrange $ordered $from $to]

      # Feed the first flop from the scan input
      set in_net [[$block findBTerm "$in_port\[$chain\]"] getNet]
      [[lindex $members 0] findITerm SI] connect $in_net

      # Link each flop to the next, through the hop cells where the clock root changes
      set crossings 0
      for {set i 1} {$i < [llength $members]} {incr i} {
        set previous [lindex $members [expr {$i - 1}]]
        set current [lindex $members $i]
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_link_${chain}_$i"]
          [$previous findITerm QN] connect $net
        }
        [$current findITerm SI] connect $net
        if {[dict get $root_of $previous] ne [dict get $root_of $current]} {
          incr crossings
          if {$hop_count > 0} {
            scan_hop_delay $net [$current findITerm SI] $hop_master $hop_count "scan_hop_${chain}_$i"
          }
        }
      }

      # Free the scan output from its tie and drive it from the last flop
      set out_term [$block findBTerm "$out_port\[$chain\]"]
      set old_net [$out_term getNet]
      if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
          set tie [$iterm getInst]
          if {[string match TIE* [[$tie getMaster] getName]] && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 1} {
            odb::dbInst_destroy $tie
          }
        }
        $out_term disconnect
        if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
          odb::dbNet_destroy $old_net
        }
      }
      set last [lindex $members end]
      set last_net [[$last findITerm QN] getNet]
      if {$last_net eq "NULL"} {
        set last_net [odb::dbNet_create $block "scan_last_$chain"]
        [$last findITerm QN] connect $last_net
      }
      if {[llength $members] % 2} {
        set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
        $out_term connect $out_net
        set fix [odb::dbInst_create $block [$db findMaster $inverter] "scan_out_inverter_$chain"]
        [$fix findITerm A] connect $last_net
        [$fix findITerm Y] connect $out_net
        $fix setLocation {*}[$last getLocation]
        $fix setPlacementStatus PLACED
      } else {
        $out_term connect $last_net
      }
      lappend report [list $chain [llength $members]]
      puts "scan: chain $chain has [llength $members] flops and crosses $crossings times between clock roots"
    }
  }
  return $report
}
