# Shared flow procedures

# Read the technology, the cells and the SRAMs, with the Liberty of one corner
proc read_kit {corner {extra_lefs {}} {extra_libs {}}} {
  global tech_lef cell_lefs sram_lefs sram_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $extra_lefs] {
    read_lef $lef
  }
  foreach lib [concat [kit_libs $corner] $sram_libs $extra_libs] {
    read_liberty $lib
  }
}

# Read the technology, the cells and the SRAMs, with the Liberty of several corners
# extra_libs gives each corner's views of hard blocks, as a dictionary from corner to files.
proc read_corners {corners {extra_lefs {}} {extra_libs {}}} {
  global tech_lef cell_lefs sram_lefs sram_libs
  define_corners {*}$corners
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $extra_lefs] {
    read_lef $lef
  }
  foreach corner $corners {
    set libs [concat [kit_libs $corner] $sram_libs]
    if {[dict exists $extra_libs $corner]} {
      lappend libs {*}[dict get $extra_libs $corner]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Run the tool layer's hook for a step, if it has one
proc run_hook {step} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook [file join $::env(FLOW_HOOKS) $step.tcl]
  if {[file exists $hook]} {
    puts "flow: hook $step"
    uplevel #0 [list source $hook]
  }
}

# Snap a length to a pitch
proc snap {value pitch} {
  expr {round(double($value) / $pitch) * $pitch}
}

# Standard-cell area of the block, in um2
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Area of the hard macros, in um2
proc macro_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Core area, in um2
proc core_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  expr {double([$core dx]) * [$core dy] / $dbu / $dbu}
}

# Save a stage as database and, where asked, DEF
proc save_stage {name {def 0}} {
  global build
  write_db $build/$name.odb
  puts "flow: wrote $build/$name.odb"
  if {$def} {
    write_def $build/$name.def
    puts "flow: wrote $build/$name.def"
  }
}

# Print a figure in the form that the run records collect
proc report_figure {name value} {
  puts [format "figure %-28s %s" $name $value]
}

# Mark instances dont-touch by name pattern or master pattern, so that repair keeps them as written
proc keep_cells {name_patterns master_patterns} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map [list \\ {}] [$inst getName]]
    set master [[$inst getMaster] getName]
    set keep 0
    foreach pattern $name_patterns {
      if {[string match $pattern $name]} { set keep 1 }
    }
    foreach pattern $master_patterns {
      if {[string match $pattern $master]} { set keep 1 }
    }
    if {$keep} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "flow: $kept cells kept as written"
}

# Checks that end a stage: every supply pin on a net, macros legal, no unconstrained endpoint
proc check_stage {strict} {
  set block [ord::get_db_block]
  global_connect

  # Supplies
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }

  # Macros inside the die and apart
  set die [$block getDieArea]
  set boxes {}
  set illegal 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "check: [$inst getName] leaves the die"
      incr illegal
    }
    foreach other $boxes {
      lassign $other name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "check: [$inst getName] overlaps $name"
        incr illegal
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Endpoints without a constraint
  # An input that drives no pin is listed as an endpoint once a test mode's delays have been read, and is
  # counted apart.
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
  set unconstrained 0
  set unread 0
  set section ""
  foreach line [split $text \n] {
    if {[regexp {There (?:is|are) (\d+) (unconstrained endpoints?|unclocked register)} $line -> count section]} {
      incr unconstrained $count
    } elseif {[regexp {^  (\S+)$} $line -> name] && [string match unconstrained* $section]} {
      set port [$block findBTerm $name]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" ||
          ![llength [[$port getNet] getITerms]])} {
        incr unconstrained -1
        incr unread
      }
    }
  }

  report_figure open_supply_pins $open
  report_figure illegal_macros $illegal
  report_figure unconstrained_or_unclocked $unconstrained
  report_figure unread_inputs_listed $unread
  if {$open || $illegal || ($strict && $unconstrained)} {
    error "check: $open open supply pins, $illegal illegal macros, $unconstrained unconstrained or unclocked endpoints"
  }
}
