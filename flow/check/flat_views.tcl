# Netlists for flat timing

# Read the routed layout from the DEF that sign-off extracted
# The netlist keeps the database's net names, so the port buffers' outputs
# stay apart from the ports through assign statements, as sign-off's
# parasitics name them.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_LAYOUT)
set block [ord::get_db_block]
if { [$block getName] ne $::env(VIEW_DESIGN) } {
  error "$::env(VIEW_LAYOUT) holds [$block getName], not $::env(VIEW_DESIGN)"
}
puts "Flat views: read $::env(VIEW_LAYOUT), [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Write the netlist without taps, fillers and other cells with no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap pin [$master getMTerms] {
      if { [$pin getSigType] in {POWER GROUND} } { continue }
      set pin
    }]
    if { [llength $signals] == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
puts "Flat views: wrote $::env(VIEW_NETLIST)"
