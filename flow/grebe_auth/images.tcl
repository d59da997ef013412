# grebe_auth layout pictures

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(PORT_LEF)
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { [[$block getDieArea] xMax] / double($dbu) }]
set die_height [expr { [[$block getDieArea] yMax] / double($dbu) }]
set prefix [file join $::env(IMAGE_DIR) $::env(IMAGE_NAME)]
set no_supply [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
set density {Heat Maps/Placement Density}

# Draw the strip with its cell density
# Single cells are below a pixel at this scale, so the density map shows
# where the top logic went. Display options stay set from one picture to
# the next, so each picture sets all that it changes.
save_image -area [list 0 0 $die_width $die_height] -width 1200 {*}$no_supply \
  -display_option [list $density true] ${prefix}_place.png
puts "Wrote ${prefix}_place.png"

# Draw the west end with its cells
save_image -area [list 0 0 250 $die_height] -width 640 {*}$no_supply \
  -display_option [list $density false] ${prefix}_west.png
puts "Wrote ${prefix}_west.png"

# Draw the M8 mesh and the M9 columns of the first bumps
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend upper_only -display_option [list Layers/$layer false]
}
save_image -area [list 0 0 150 $die_height] -width 480 {*}$upper_only \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} ${prefix}_grid.png
puts "Wrote ${prefix}_grid.png"
