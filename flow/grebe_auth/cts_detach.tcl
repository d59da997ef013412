# grebe_auth bank clocks off the tree

# Take each bank's clock pin off the core clock
# The tree builder would put the banks on one macro tree with the
# partitions, far ahead of the registers, so each bank gets a net of its
# own here and hangs on the register tree once that is built.
set block [ord::get_db_block]
set index 0
foreach inst [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } \
  [$block getInsts]] {
  if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [odb::dbNet_create $block "bank_clock_$index"]
  $pin disconnect
  $pin connect $net
  puts "Bank clocks: [$inst getName] on bank_clock_$index until the tree is built"
  incr index
}
if { $index != 4 } {
  utl::error FLW 951 "Expected 4 statistics banks, found $index"
}

# Estimate clock wires as routed
# The platform's clock wire is 51 ohm/um, but the routed tree of the top
# runs mostly on M4 to M7 at about 22 ohm/um and 0.17 fF/um, so the builder
# balanced the long trunks to the band against a slower wire than they
# have. M4's figures are the nearest.
set_wire_rc -clock -layer M4
