# Scan enable tree release

# Free the scan enable buffers for sizing
# They were held dont_touch only through the buffer removal at the start of
# timing-driven placement.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match scan_en_chain*_buf [$inst getName]] } {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "Scan enable: $released buffers free for sizing"
