# Layout stream of the router

# Merge the cells' own layouts, with the SRAMs left empty, since the kit gives them only as abstracts
set cell_gds {}
foreach flavor {R L SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells [concat $cell_gds $gds_blocks] -allow_empty {fakeram.*} $gds_file
puts "flow: wrote $gds_file"
