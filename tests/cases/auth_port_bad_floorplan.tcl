# Broken auth_port floorplan

# Each fault below must trip exactly one check of the floorplan check, which
# the check-auth_port-bad target then expects: halos, macro_orientation,
# pin_sides, routing_layers and scan_chains.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn a power macro so that its pins face away from its channel
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {u_power\W*1} [$inst getName]] } {
    set box [$inst getBBox]
    set orient [expr { [$inst getOrient] eq "MY" ? "R0" : "MY" }]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation $orient \
      -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
    $inst setPlacementStatus FIRM
    puts "Fault: [$inst getName] turned to $orient"
    set turned $inst
  }
}

# Drop the placement blockage over the turned macro's halo
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set macro_box [$turned getBBox]
  if { [$box xMin] <= [$macro_box xMin] && [$box xMax] >= [$macro_box xMax] } {
    odb::dbBlockage_destroy $blockage
    puts "Fault: halo blockage of [$turned getName] removed"
    break
  }
}

# Put an egress pin on the south edge, a scan pin on the west edge and an
# install pin on M7
place_pin -pin_name tx_valid -layer M5 -location {40.0 0.0} -pin_size {0.024 0.6}
place_pin -pin_name {scan_out[3]} -layer M4 -location {0.0 6.0} -pin_size {0.6 0.024}
set die_top [expr { [[$block getDieArea] yMax] / double($dbu) }]
place_pin -pin_name inst_valid -layer M7 -location [list 60.0 $die_top] -pin_size {0.032 0.6}
puts "Fault: tx_valid on the south edge, scan_out\[3\] on the west edge, inst_valid on M7"

# Join the first two scan chains into one
# Port buffers may sit between scan_in and the first flop, so the walk
# steps through buffers and inverters until it meets an SI pin.
proc next_stage { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      return $inst
    }
    set inputs [lsearch -all [lmap term [$inst getITerms] { $term isInputSignal }] 1]
    set outputs [lsearch -all -inline -not -exact [lmap term [$inst getITerms] \
      { expr { [$term isOutputSignal] ? $term : "" } }] ""]
    if { [llength $inputs] == 1 && [llength $outputs] == 1 } {
      set found [next_stage [[lindex $outputs 0] getNet]]
      if { $found ne "" } {
        return $found
      }
    }
  }
  return ""
}
proc chain_ends { block chain } {
  set first [next_stage [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set last $first
  while { [set next [next_stage [[$last findITerm QN] getNet]]] ne "" } {
    set last $next
  }
  return [list $first $last]
}
lassign [chain_ends $block 0] first_0 last_0
lassign [chain_ends $block 1] first_1 last_1
set si [$first_1 findITerm SI]
$si disconnect
$si connect [[$last_0 findITerm QN] getNet]
puts "Fault: chains 0 and 1 joined"

write_db $::env(BAD_ODB_FILE)
