# auth_port floorplan hook

# Require the six memories
# The stock flow skips the macro script when it finds no macro, so a netlist
# that lost its memories is stopped here.
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macro_count
  }
}
if { $macro_count != 6 } {
  utl::error FLW 900 "The netlist has $macro_count macros, the floorplan places 6."
}

# Swap the flops for scan flops
source $::env(COMMON_DIR)/scan_swap.tcl
