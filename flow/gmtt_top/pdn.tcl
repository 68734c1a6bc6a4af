# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the spine's cells, M7 straps, and the M8 and M9 meshes under the bumps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 4.352 -offset 1.088

# VDD and VSS straps alternate on M8 and M9 at half the mesh pitch, and eight mesh pitches make one bump pitch.
# VDD straps run through the bump centres and VSS straps 3.125 um either side of them, so a VDD bump's pad
# covers three VDD straps and a VSS bump's pad two VSS straps. The 1.125 um gap keeps the deck's 1 um spacing
# between wide straps, and 2 um is the widest strap M8 and M9 allow.
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
# The offset counts from the core's corner to the first strap's centre line.
set mesh_offset [expr {fmod($bump_offset - $core_margin, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset \
  -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants 45 nm between V6 cuts, which the default arrays break. A pitch of 80 nm both ways fills the
# crossing with 3 x 7 cuts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The slices' supply pins are M6 straps, reached from the M7 straps above them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells gmtt_slice \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
# Over the slices M7 gives half its tracks to supply, twice the share over the spine, because the analysis
# draws each slice's current at the middle of its M6 straps and M7 carries it there. Over the spine the
# denser straps pushed the top's vertical wires down onto M3 and M5 and raised the global route's overflow
# ninefold, so the core grid keeps its own pitch there.
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch 2.176 -offset 1.088 -snap_to_grid
# same V6 pitch as in the core grid
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
