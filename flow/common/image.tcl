# Layout picture of a placed level

source [file join [file dirname [info script]] kit.tcl]

# Read the views and the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $::env(IMAGE_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros and pins, without the supply nets that would cover them
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_PNG)
puts "image: wrote $::env(IMAGE_PNG)"
