# Gainsboro-MTT slice constraints

source /opt/signoff/sdc.tcl

# Pick the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift capture}} {
  error "gmtt_slice.sdc: unknown mode $mode"
}

# Core clock or the slice's shift phase
if {$mode in {func mbist}} {
  set clock core_clk
  create_clock -name core_clk -period 1000 [get_ports clk]
} else {
  set clock scan_ph
  create_clock -name scan_ph -period 5000 [get_ports clk]
}
set period [get_property [get_clocks $clock] period]
set_clock_uncertainty -setup 30 [get_clocks $clock]
set_clock_uncertainty -hold 8 [get_clocks $clock]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks $clock]
}

# Test controls by mode
# The flow leaves scan_en free (SCAN_FREE), so that the scan inputs' paths get hold repair.
set scan_free [expr {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)}]
# test_mode selects the scan clocking, 0 in func and mbist and 1 in shift and capture
set_case_analysis [expr {$mode in {shift capture}}] [get_ports test_mode]
if {!$scan_free} {
  # scan_en is 1 only while the chains shift
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}
# The flow leaves mbist_en free too, so that its paths get buffered and repaired like any input.
if {$mode ne "mbist" && !$scan_free} {
  # MBIST runs only in its own mode
  set_case_analysis 0 [get_ports mbist_en]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% each way.
foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# Drivers and loads
# Timing views are written without the driver, which would otherwise count into every arc of the view.
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port groups
set test_inputs [get_ports {test_mode scan_en scan_in[*] mbist_en}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail mbist_mem_fail[*]}]
set data_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name ni {clk test_mode scan_en mbist_en} && ![string match scan_in* $name]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  set name [get_name $port]
  if {$name ni {mbist_done mbist_fail} && ![string match scan_out* $name] && ![string match mbist_mem_fail* $name]} {
    lappend data_outputs $port
  }
}

# Port budgets
# Every signal between the top and a slice is registered on both sides, and the top's lane and response
# registers for a slice hang on that slice's own clock branch. The top's part of a crossing is its register's
# clock-to-output (about 60 ps at SS with derate), a port buffer and up to 50 um of wire across the spine and
# the channel (about 150 ps buffered), and its 25 ps of skew at the slice pins: 300 ps in all, on inputs and on
# outputs alike. That leaves 670 ps inside the slice after uncertainty, which its port registers need little of.
set outside [at_mean_arrival $clock]
if {$mode in {func mbist}} {
  set data_budget 300
} else {
  set data_budget [expr {0.4 * $period}]
}
set test_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $data_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $data_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
