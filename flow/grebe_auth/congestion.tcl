# grebe_auth congestion picture

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the views and the placed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(PORT_LEF)
read_def $::env(STAGE_DEF)

# Draw the estimated routing demand
# The map is the RUDY wire density of the placed nets, which needs no
# global route. The blocks read full, because they obstruct M1 to M6. The
# flow's own global route estimate gives the overflow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr { [[$block getDieArea] xMax] / double($dbu) }] \
  [expr { [[$block getDieArea] yMax] / double($dbu) }]]
set image [file join $::env(IMAGE_DIR) $::env(IMAGE_NAME)_congestion.png]
save_image -area $area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $image
puts "Wrote $image"
