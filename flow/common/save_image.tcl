# Layout picture

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Hide the supply straps
# The layout files keep them. Only this session drops them, so that the cells
# and macros stay visible under M5 and M6.
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# Draw the picture
# Display controls need the GUI, which has no offscreen writer here, so the
# picture shows the default layers.
save_image -width 640 $::env(IMAGE_FILE)
puts "Wrote $::env(IMAGE_FILE)"
