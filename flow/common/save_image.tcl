# Layout picture

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw the picture without the supply nets
# The supply straps and the M6 supply pins would hide the cells. At 640
# pixels across the partition the viewer left the standard cells out, so the
# picture is 720 pixels wide, or IMAGE_WIDTH for a wider layout.
set width [expr { [info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 720 }]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE)"
