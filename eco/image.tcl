# Picture of the change

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the views and the changed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(PORT_LEF)
read_def $::env(STAGE_DEF)

# Mark the spare cells and the rewired nets
# Spares show in one colour, the nets that the change touched in another,
# over the cells with the other wires left out.
select -type Inst -name spare_* -highlight 1
set channel [open $::env(ECO_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  select -type Net -name $name -highlight 0
}
close $channel

# Draw the west end around the AHB slave
save_image -area $::env(ECO_IMAGE_AREA) -width 900 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(ECO_IMAGE)
puts "Wrote $::env(ECO_IMAGE)"
