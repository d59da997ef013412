# grebe_auth static IR drop

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(PORT_LEF)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(PORT_LIB)
read_def $::env(STAGE_DEF)

# Set the wire resistances
source $platform/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]

# Write the sources from the bump map
source [file join [file dirname [info script]] sources.tcl]

# Switch off the Liberty power
# The analysis adds Liberty power to the power set per instance, so every
# net is held still and only leakage remains beside the plan's figures.
set_power_activity -global -density 0.0
set_power_activity -input -density 0.0

# Assign the power-virus power of the plan
# Partitions and banks are current sources at their pins. The top's own
# logic shares the rest of the top's budget in proportion to cell area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_power 0.030
set bank_power 0.0025
set top_power 0.030
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "auth_port" } {
    set_pdnsim_inst_power -inst [$inst getName] -power $port_power
  } elseif { [$master getName] eq "fakeram_256x128" } {
    set_pdnsim_inst_power -inst [$inst getName] -power $bank_power
    set top_power [expr { $top_power - $bank_power }]
  } elseif { [$master getType] eq "CORE" } {
    set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
    lappend cells [list [$inst getName] $area]
    set cell_area [expr { $cell_area + $area }]
  }
}
puts "Top logic: [llength $cells] cells, [format %.0f $cell_area] um2,\
  [format %.1f [expr { $top_power * 1000 }]] mW"
foreach cell $cells {
  lassign $cell name area
  set_pdnsim_inst_power -inst $name -power [expr { $top_power * $area / $cell_area }]
}

# Analyse each rail
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc [file join $::env(IR_DIR) [string tolower $net].loc] \
    -voltage_file [file join $::env(IR_DIR) $net.voltage.csv] \
    -error_file [file join $::env(IR_DIR) $net.errors.txt]
}

# Draw the drop map of each rail
# The map is read on M7, the lowest layer that spans the partitions too.
set image_area [list 0 0 [expr { [[$block getDieArea] xMax] / double($dbu) }] \
  [expr { [[$block getDieArea] yMax] / double($dbu) }]]
foreach net {VDD VSS} {
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop Layer M7
  gui::set_heatmap IRDrop rebuild
  set image [file join $::env(IMAGE_DIR) $::env(IMAGE_NAME)_ir_[string tolower $net].png]
  save_image -area $image_area -width 1200 -display_option [list "Heat Maps/IR Drop" true] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $image
  puts "Wrote $image"
}
