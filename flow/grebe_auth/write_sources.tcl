# grebe_auth supply sources for sign-off

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the views and the grid
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(PORT_LEF)
read_def $::env(STAGE_DEF)

# Write the sources from the bump map
source [file join [file dirname [info script]] sources.tcl]
