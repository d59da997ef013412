# grebe_auth band blockages released

# Remove the partial blockages over the band and under the partitions
set densities [list $::env(BAND_DENSITY)]
set expected 4
if { $::env(PORT_ROWS_DENSITY) < 100 } {
  lappend densities $::env(PORT_ROWS_DENSITY)
  set expected 8
}
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  foreach density $densities {
    if { [$blockage getMaxDensity] == $density } {
      odb::dbBlockage_destroy $blockage
      incr released
      break
    }
  }
}
if { $released != $expected } {
  utl::error FLW 943 "Expected $expected band blockages after global placement, found $released"
}
puts "Band blockages released after global placement"

# Add the spare cells
source [file join $::env(COMMON_DIR) spares.tcl]
