# Gainsboro-MTT top constraints

source /opt/signoff/sdc.tcl

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift capture}} {
  error "gmtt_top.sdc: unknown mode $mode"
}
set functional [expr {$mode in {func mbist}}]

# Pins of the cells whose names match a pattern
proc cell_pins {pattern pin_name} {
  set pins {}
  foreach cell [get_cells $pattern] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq $pin_name} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "gmtt_top.sdc: no pin $pin_name on cells $pattern"
  }
  return $pins
}

# Core and ring clocks
if {$functional} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}

# Shift clock and its four phases
# The divider toggles one flop on each rising edge of scan_clk and copies it into a second on each falling
# edge. The phases are created on the buffer and inverter cells behind the two flops, which the tree builder
# can start from, so phase k rises k quarter periods after phase 0. They exist in every mode, because
# u_test's own flops run on them, and test_mode keeps them off the functional branches in func and mbist.
create_clock -name scan_clk -period 2500 [get_ports scan_clk]
# phase 0 follows the rising-edge flop
create_generated_clock -name scan_ph0 -source [get_ports scan_clk] -edges {1 3 5} [get_pins u_test.u_phase0/Y]
# phase 1 follows the falling-edge flop
create_generated_clock -name scan_ph1 -source [get_ports scan_clk] -edges {2 4 6} [get_pins u_test.u_phase1/Y]
# phase 2 is the complement of phase 0, from a flop of its own that rests low
create_generated_clock -name scan_ph2 -source [get_ports scan_clk] -edges {3 5 7} [get_pins u_test.u_phase2/Y]
# phase 3 is the complement of phase 1, from a flop of its own that rests low
create_generated_clock -name scan_ph3 -source [get_ports scan_clk] -edges {4 6 8} [get_pins u_test.u_phase3/Y]
if {!$functional} {
  # The tester's copy of phase 0 is a forwarded clock.
  create_generated_clock -name scan_phase_out -source [get_pins u_test.u_phase0/Y] -divide_by 1 [get_ports scan_phase_out]
}

# Uncertainty on every clock
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls by mode
# The flow leaves scan_en free (SCAN_FREE), so that shift paths into the slices' scan inputs get hold repair.
set scan_free [expr {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)}]
# test_mode selects the shift phases on every branch in shift and capture
set_case_analysis [expr {!$functional}] [get_ports test_mode]
if {!$scan_free} {
  # scan_en is 1 only while the chains shift
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}
# The flow leaves mbist_en free too, so that its paths get buffered and repaired like any input.
if {$mode ne "mbist" && !$scan_free} {
  # MBIST runs only in its own mode
  set_case_analysis 0 [get_ports mbist_en]
}
if {$functional} {
  # The test side of each branch is a clock gate enabled by test_mode, which timers do not all see through,
  # followed by an AND with group_pass. In func and mbist group_pass is 0 from the fourth core_clk edge after
  # test_mode falls (the RTL's group_closed assertion), so no phase reaches a branch.
  set_case_analysis 0 [cell_pins u_test.g_group*.u_group_hold B]
}
if {$mode eq "shift"} {
  # In shift each copy mux passes its own phase, so the gate on its phase 0 side is off.
  set_case_analysis 0 [cell_pins u_test.g_copy*.u_copy_mux.u_gate1.u_cell ENA]
}
if {!$functional} {
  # u_test's leave stages run on core_clk and ring_clk joined with scan_clk, and are held clear while test_mode
  # is 1, so core_clk and ring_clk, which the tester may run or hold low here, change nothing through these
  # joins. They are taken as low, so scan_clk clocks the stages and no port that is no clock here gates it.
  set_case_analysis 0 [cell_pins {u_test.u_leave_core_join u_test.u_leave_ring_join} A]
}
if {$mode eq "capture"} {
  # In capture each copy mux passes phase 0, so every branch is clocked in line and the gate on its own phase is off.
  set_case_analysis 0 [cell_pins u_test.g_copy*.u_copy_mux.u_gate0.u_cell ENA]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Crossings in the functional modes
# The ring's writes and status copies cross by level handshakes, with the data held from request to
# acknowledge, and the test sequencer's stop enables cross into the core branches, which ignore them while
# test_mode is 0. u_test's test_left clears the ring side's leave stages at once and is released through
# their three stages. Each crossing is bounded by one core period and has no hold check.
if {$functional} {
  set scan_clocks [get_clocks {scan_clk scan_ph*}]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  set_max_delay 1000 -ignore_clock_latency -from $scan_clocks -to [get_clocks core_clk]
  # ring to core handshake keeps only its bound
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # core to ring handshake keeps only its bound
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # stop enables into the core branches keep only their bound
  set_false_path -hold -from $scan_clocks -to [get_clocks core_clk]
}

# Divider start
# The divider's start register samples core_rst_n AND test_mode on scan_clk, and its one reader, divider_run,
# is ANDed with test_mode again. In func and mbist test_mode at 0 holds the register's input low, so no path
# reaches it and it needs no bound there. In shift and capture the divider, the capture sequencer and the copy
# muxes' resets start from this register alone, so their release is a timed scan_clk path, and no phase edge
# runs while the tester raises test_mode or releases core_rst_n. Either change is asynchronous to scan_clk, and
# the divider starts on whichever scan_clk edge first samples it, which the tester finds from scan_phase_out (the
# scan test measures that delay). The bound is four fifths of a phase period, and holds the port's budget of
# 40% of one.
set start_pin [cell_pins u_test.divider_start* D]
if {!$functional} {
  # divider start bounded by four fifths of a phase period, as explained above
  set_max_delay 4000 -ignore_clock_latency -from [get_clocks scan_ph0] -to $start_pin
  # divider start keeps only its bound
  set_false_path -hold -to $start_pin
}

# Inputs or outputs whose names match one of the patterns
proc ports_like {direction patterns} {
  set found {}
  foreach port [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}] {
    set name [get_name $port]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}

# Reference of the port budgets: the register of the top's own nearest each clock's mean arrival there
# The specification counts every top port budget from the register of the top's own that lies nearest the
# clock's mean arrival at every corner, the sign-off's reference. In the top's own runs the slices are macros,
# whose registers the mean leaves out, so the reference is the sign-off's own (at_mean_arrival). The flat run
# holds the slices' registers too, and their mean moved its reference and broke its hold on scan_in and the host
# read inputs by up to 19.5 ps (runs/release_1); it names the slices' instances in ::flat_block_instances, and
# the same registers are then left out by name (at_branch_mean below).
# For core_clk the crossbar's lane and response registers and the boundary registers, on the slice branches,
# were left out as well while the branches' latency differed by corner (a mean over them once put hold
# buffers on the requester inputs that broke their setup by 24.0 ps, te2_req_offset). With the top's
# register-group gates that narrower reference lay 4.0 ps off the sign-off's mean at FF (runs/signoff_top_8),
# while the sign-off's own reference moved the requester inputs' setup at SS by +5.6 ps and their hold at FF by
# +7.6 ps on the routed top of that run, so every clock now takes the same reference.
proc at_branch_mean {clock excluded} {
  # latency of every rising-edge register at each corner, as the helper measures it for at_mean_arrival
  set latencies {}
  if {[info commands ::clock_arrival::sinks] ne ""} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      dict for {pin time} $pins {
        dict set latencies $pin $corner $time
      }
    }
  } else {
    lassign [::clock_arrival::measure $clock] name latencies means
  }
  if {![dict size $latencies]} {
    return [list -clock $clock]
  }

  # keep the core branch's registers
  set kept {}
  set sums {}
  dict for {pin corners} $latencies {
    set label [get_full_name $pin]
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern $label]} {
        set skip 1
        break
      }
    }
    if {$skip} continue
    dict set kept $pin $corners
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  if {![dict size $kept]} {
    error "gmtt_top.sdc: no register of $clock is left to take the port reference from"
  }

  # take the register nearest the mean at every corner
  set means [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set ranked {}
  dict for {pin corners} $kept {
    set off 0
    dict for {corner time} $corners {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::port_reference($clock) $label
  return [list -clock $clock -reference_pin $pin]
}

# The reference of one clock, as explained above: the sign-off's own in the top's runs, the same registers by
# name in the flat run. Taking the named reference in the top's own runs as well put phase 1's reference
# 10.9 ps before the sign-off's mean, since the registers of phase 1 form two groups, on branches 1 and 5
# (runs/signoff_top_6).
proc mean_reference {clock} {
  if {[info exists ::flat_block_instances]} {
    return [at_branch_mean $clock [lmap instance $::flat_block_instances { string cat $instance * }]]
  }
  return [at_mean_arrival $clock]
}

# Port budgets, functional modes
if {$functional} {
  set core [mean_reference core_clk]
  set ring [mean_reference ring_clk]

  # requesters, 400 ps
  set_input_delay {*}$core -max 400 [ports_like in {te[0-9]_*}]
  set_input_delay {*}$core -min 0 [ports_like in {te[0-9]_*}]
  set_output_delay {*}$core -max 400 [ports_like out {te[0-9]_*}]
  set_output_delay {*}$core -min 0 [ports_like out {te[0-9]_*}]

  # host read and commands, 550 ps
  set_input_delay {*}$core -max 550 [ports_like in {host_* cmd_*}]
  set_input_delay {*}$core -min 0 [ports_like in {host_* cmd_*}]
  set_output_delay {*}$core -max 550 [ports_like out {host_* cmd_*}]
  set_output_delay {*}$core -min 0 [ports_like out {host_* cmd_*}]

  # ring, 5 ns
  set_input_delay {*}$ring -max 5000 [ports_like in {ring_in_* ring_rst_n}]
  set_input_delay {*}$ring -min 0 [ports_like in {ring_in_* ring_rst_n}]
  set_output_delay {*}$ring -max 5000 [ports_like out {ring_out_*}]
  set_output_delay {*}$ring -min 0 [ports_like out {ring_out_*}]

  # test ports and the core reset, 40% of the core clock
  set test_patterns {scan_in* scan_out* scan_en test_mode mbist_* scan_phase_out core_rst_n}
  set_input_delay {*}$core -max 400 [ports_like in $test_patterns]
  set_input_delay {*}$core -min 0 [ports_like in $test_patterns]
  set_output_delay {*}$core -max 400 [ports_like out $test_patterns]
  set_output_delay {*}$core -min 0 [ports_like out $test_patterns]
}

# Port budgets, shift and capture: 40% of the phase that clocks each port's registers
# In shift, top chain c is on phase c and chain 4 + 4s + c runs through slice s, which is on phase s mod 4. In
# capture every branch runs on phase 0. Every other port meets phase 0, core_clk and ring_clk among them, since
# they are no clocks in these modes.
if {!$functional} {
  set phase_ports {{} {} {} {}}
  for {set chain 0} {$chain < 36} {incr chain} {
    set phase [expr {$chain < 4 ? $chain : (($chain - 4) / 4) % 4}]
    if {$mode eq "capture"} {
      set phase 0
    }
    lset phase_ports $phase [concat [lindex $phase_ports $phase] [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]]
  }
  set others {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name in {scan_clk scan_phase_out}} continue
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name]} continue
    lappend others $port
  }
  lset phase_ports 0 [concat [lindex $phase_ports 0] $others]
  for {set phase 0} {$phase < 4} {incr phase} {
    set outside [mean_reference scan_ph$phase]
    set ports [lindex $phase_ports $phase]
    set inputs {}
    set outputs {}
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
    set_input_delay {*}$outside -max 2000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 2000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Scan enable in shift and capture
# u_test.shift_enable changes on a rising edge of scan_clk, and no branch clock rises from one scan_clk cycle
# before that edge to one cycle after it, both edges included (the RTL's enable_window assertion, which the
# shift simulations and the gate-level scan test run). The first branch edge that can load its value thus
# comes one and a half scan_clk periods after the launch, not at the next phase edge, a quarter phase period
# later, which the default check picks. The bound keeps both clock latencies and the uncertainty.
if {!$functional} {
  # scan enable to every branch, bounded by the window that enable_window proves, as explained above
  set_max_delay 3750 -from [cell_pins u_test.shift_enable* CLK]
  # The same window bounds its hold: the last branch edge that loads the old value comes more than one scan_clk
  # period before the launch, so the new value may reach a scan enable up to 2,500 ps ahead of the launching
  # edge, not only after it as the default check at that edge asks. The bound keeps both clock latencies.
  set_min_delay -2500 -from [cell_pins u_test.shift_enable* CLK]
}

# Functional paths between phase groups in shift
# While scan_en is 1 every scan flop loads SI, but ASAP7's scan flops still time D against their clock, so
# a path from one phase group into the D pin of another group's flop is checked at the quarter-period offset.
# Its value is never loaded, and the chains never leave their group, so these D pins are excepted in shift.
if {$mode eq "shift"} {
  for {set to 0} {$to < 4} {incr to} {
    set data_pins {}
    foreach cell [all_registers -clock scan_ph$to -edge_triggered -cells] {
      set pins [get_pins -of_objects $cell]
      set scan_flop 0
      foreach pin $pins {
        if {[get_property $pin lib_pin_name] eq "SE"} {
          set scan_flop 1
        }
      }
      if {!$scan_flop} continue
      foreach pin $pins {
        if {[get_property $pin lib_pin_name] eq "D"} {
          lappend data_pins $pin
        }
      }
    }
    for {set from 0} {$from < 4} {incr from} {
      if {$from != $to && [llength $data_pins]} {
        # unloaded D pins across phase groups, as explained above
        set_false_path -from [get_clocks scan_ph$from] -to $data_pins
      }
    }
  }
}

# Register-group gate enables between phase groups in shift
# Every register-group gate takes scan_en_int as its test enable, so at every shift edge it passes its clock
# whatever its enable holds (the bound above keeps scan_en_int still around those edges). A path from another
# phase group into its enable, the core_rst_n pin's among them, is still checked at the quarter-period offset,
# so these enables are excepted in shift as the unloaded D pins are. A gate on slice k's branch is in group
# k mod 4, and the gates on the core branch are in group 0.
if {$mode eq "shift"} {
  for {set to 0} {$to < 4} {incr to} {
    set patterns {}
    foreach slice [list $to [expr {$to + 4}]] {
      lappend patterns "u_xbar.g_buffer\[$slice\]*_gate.u_cell" "u_xbar.g_arbiter\[$slice\]*_gate.u_cell" \
        "g_boundary\[$slice\]*_gate.u_cell"
    }
    if {$to == 0} {
      lappend patterns u_xbar.g_port*_gate.u_cell u_fetch.g_queue*_gate.u_cell u_inval.*_gate.u_cell \
        u_ring.*_gate.u_cell g_broadcast*_gate.u_cell
    }
    set enable_pins [cell_pins $patterns ENA]
    for {set from 0} {$from < 4} {incr from} {
      if {$from != $to} {
        # register-group gate enables across phase groups, as explained above
        set_false_path -from [get_clocks scan_ph$from] -to $enable_pins
      }
    }
  }
}
