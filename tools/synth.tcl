# Gainsboro-MTT synthesis for either level
#
# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR
# Environment: THREADS, SYNTH_RESET, SYNTH_BLACKBOX (modules kept as hard blocks), SYNTH_EXTRA_LIBS (their Liberty).

lassign $argv top file_list sdc_file out_dir
set here [file dirname [file normalize [info script]]]
source [file join $here .. flow common kit.tcl]
file mkdir $out_dir

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
puts "synth: $top from $file_list, $threads threads"

# Read the slow corner in every flavor, then the macros, since the first file sets the units
foreach lib [kit_libs SS] {
  read_liberty $lib
}
foreach lib $sram_libs {
  read_liberty $lib
}
set extra_libs {}
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
  set extra_libs $::env(SYNTH_EXTRA_LIBS)
}
foreach lib $extra_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$sram_lefs

# Name the reset, so synthesis does not take one of its own
if {[info exists ::env(SYNTH_RESET)] && $::env(SYNTH_RESET) ne ""} {
  set_reset_inputs $::env(SYNTH_RESET)
}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Bar cells without scan twins and those left to layout
set_dont_use [lsearch -all -inline -not $dont_use_cells ICG*]
set_tie_cells -high $tie_high -low $tie_low

# Read the RTL
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend files $line
  }
}
close $list
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  set blackboxes $::env(SYNTH_BLACKBOX)
}
set rtl_options [list -top $top]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$files

# Constrain in the functional mode
read_sdc -read_dir /opt/signoff $sdc_file

# Build and write
synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/1_synth.v
report_cell_usage > $out_dir/1_synth.stat
report_checks -path_count 5 > $out_dir/1_synth.timing
puts "synth: wrote $out_dir/1_synth.v"
