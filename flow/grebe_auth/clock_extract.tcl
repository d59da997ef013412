# grebe_auth routed wire extraction

# Read the routed layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cut layers the platform's via resistance
# The extractor takes a via's resistance from its cut layer, which the LEF
# leaves at zero, while the platform's RC file gives them in kilohm.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
foreach line [split [read $channel] \n] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr { $kilohms * 1000.0 }]
    incr vias
  }
}
close $channel
if { $vias == 0 } {
  error "No via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extraction: $vias cut layers, parasitics in $::env(EXTRACT_SPEF)"
