# grebe_auth band blockages released

# Remove the partial blockages over the band
set released 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] == $::env(BAND_DENSITY) } {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
if { $released != 4 } {
  utl::error FLW 943 "Expected 4 band blockages after global placement, found $released"
}
puts "Band blockages released after global placement"

# Add the spare cells
source [file join $::env(COMMON_DIR) spares.tcl]
