# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the views and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Draw cells, macros, pins and halos without the supply wires
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"
