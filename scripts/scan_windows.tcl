# Scan port references against scan_phase_out

# Load the flat design in the mode and at the corner that the settings give
set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
if {$mode ni {shift capture}} {
  give_up "scan windows are measured in shift and capture, not in $mode"
}

# Early and late latency of a clock's rising edge at a pin or port, in ps
proc latency {pin clock_name} {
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

# Phase 0's edge at the pin that the tester sees, where the constraints forward it as the clock scan_phase_out
set out_port [get_ports scan_phase_out]
if {![llength $out_port]} {
  give_up "no port scan_phase_out"
}
set out_latency [latency $out_port scan_phase_out]
if {![llength $out_latency]} {
  give_up "no arrival of the forwarded clock scan_phase_out at its pin"
}
lassign $out_latency out_early out_late
puts [format "scan: scan_phase_out latency %.1f ps early, %.1f ps late" $out_early $out_late]

# Each phase's port reference, and its offset from scan_phase_out
# The reference register's early and late clock arrivals are both taken, against the pin's late and early arrival,
# so that the offsets hold whichever way the derates fall.
set phases [expr {$mode eq "capture" ? {0} : {0 1 2 3}}]
set rows {}
foreach phase $phases {
  set clock_name scan_ph$phase
  set reference [mean_reference $clock_name]
  set index [lsearch -exact $reference -reference_pin]
  if {$index < 0} {
    give_up "the port reference of $clock_name names no register: $reference"
  }
  set pin [lindex $reference [expr {$index + 1}]]
  set pin_latency [latency $pin $clock_name]
  if {![llength $pin_latency]} {
    give_up "no arrival of $clock_name at [get_full_name $pin]"
  }
  lassign $pin_latency early late
  # phase k rises k quarter phase periods after phase 0 at the pin as well
  set shift [expr {$phase * 1250.0}]
  set least [expr {$early - $shift - $out_late}]
  set most [expr {$late - $shift - $out_early}]
  puts [format "scan: %s reference %s latency %.1f ps early, %.1f ps late, offset from scan_phase_out %.1f to %.1f ps" \
    $clock_name [get_full_name $pin] $early $late $least $most]
  lappend rows [format "%s %s %s %.1f %.1f" $mode $corner $clock_name $least $most]
}

# Write the offsets for the window check
set summary [open $out/scan_${mode}_${corner}.offsets w]
puts $summary [join $rows \n]
close $summary
puts "scan: offsets in $out/scan_${mode}_${corner}.offsets"
exit 0
