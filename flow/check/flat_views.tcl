# Top netlist and parasitics for flat timing

# Read the routed top from its database
# Read from the DEF instead, the same wires extracted with about 28 ohm a
# via against 17.2 here, and up to 1.3 kohm more on the top's clock nets.
read_db $::env(TOP_ODB)
set block [ord::get_db_block]

# Give every port's net the port's name
# The port buffers' outputs carry the port names in the database, and a
# netlist written so would join them to the ports, while the parasitics keep
# them apart. Renaming both before writing keeps the two files in step.
set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getName] eq $name } {
    continue
  }
  set other [$block findNet $name]
  if { $other ne "NULL" } {
    set free "[regsub -all {[\[\]]} $name _]buffered"
    if { [$block findNet $free] ne "NULL" || ![$other rename $free] } {
      error "cannot free the name $name for its port"
    }
  }
  if { ![$net rename $name] } {
    error "cannot give net [$net getName] the name of its port $name"
  }
  incr renamed
}
puts "Flat views: $renamed port nets renamed"

# Write the netlist without taps and fillers
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TOP_NETLIST)
puts "Flat views: wrote $::env(TOP_NETLIST)"

# Extract the routed nets with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_SPEF)
puts "Flat views: wrote $::env(TOP_SPEF)"
