# ASAP7 kit files

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM

# Layout views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_64x256}
set sram_lefs [lmap master $sram_masters { set _ $platform_dir/lef/$master.lef }]
set sram_libs [lmap master $sram_masters { set _ $lib_dir/$master.lib }]
set site asap7sc7p5t
set set_rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# Liberty of one corner (SS, TT or FF) in every threshold flavor, RVT first because the first file sets the units
proc kit_libs {corner} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}

# Cells that neither synthesis nor repair may choose
# DFFHQx4 and DFFLQx4 have no scan twin, scan flops and clock gates come only from the swap and the RTL, latches
# are not planned, and the fractional-drive cells crowd M1 pin access.
set dont_use_cells {
  DFFHQx4_* DFFLQx4_* SDF* ICG* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*
}

# Delay cells for hold repair alone
# They have two pins, so they don't crowd M1, and each one gives about twice the delay of a BUFx2.
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# Tap, filler and tie cells
set tap_master TAPCELL_ASAP7_75t_R
set fill_cells {}
foreach flavor {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# Routing tracks: layer, x offset, x pitch, y offset, y pitch
# M2 runs seven tracks in each 270 nm row, at uneven offsets, so it gets one pattern per track.
proc make_kit_tracks {} {
  set grids {
    M1 0.009 0.036 0.009 0.036
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
    M8 0.116 0.080 0.116 0.080
    M9 0.116 0.080 0.116 0.080
    Pad 0.116 0.080 0.116 0.080
  }
  foreach {layer x_offset x_pitch y_offset y_pitch} $grids {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
  foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
}
