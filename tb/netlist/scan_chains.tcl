# Scan chain list of a netlist

source [file join [file dirname [info script]] netlist.tcl]

set level [lindex $argv 0]
set netlist [lindex $argv 1]
set out_dir [lindex $argv 2]
set max_length [lindex $argv 3]
set models {}
set blocks [dict create]
set rest [lrange $argv 4 end]
while { [llength $rest] > 0 } {
  set rest [lassign $rest word]
  if { $word eq "-block" } {
    set rest [lassign $rest block_cell block_chains]
    dict set blocks $block_cell $block_chains
  } else {
    lappend models $word
  }
}
file mkdir $out_dir
set failures {}

proc fail { message } {
  global failures
  puts "scan chains: FAIL $message"
  lappend failures $message
}

# Read the models, the netlist and each block's chain list
puts "scan chains: reading [llength $models] model files"
read_directions $models
puts "scan chains: reading $netlist"
set start_time [clock milliseconds]
read_netlist $netlist $level
puts "scan chains: [llength $instances] instances in [expr { ([clock milliseconds] - $start_time) / 1000.0 }] s"

set block_chain [dict create]
dict for { block_cell chain_file } $blocks {
  set channel [open $chain_file r]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^chain (\d+) length (\d+) parity (\d+) clock (\S+)} $line -> chain length parity clock] } {
      dict set block_chain $block_cell $chain [list $length $parity $clock]
    }
  }
  close $channel
  puts "scan chains: [dict size [dict get $block_chain $block_cell]] chains of block $block_cell from $chain_file"
}

# Trace a clock pin back to a port
# Buffers, inverters and clock gates pass the clock; anything else ends the
# trace with its cell named in place of a port.
proc clock_root { net } {
  global port_dir driver cell_of clock_memo
  set start $net
  if { [info exists clock_memo($start)] } {
    return $clock_memo($start)
  }
  set parity 0
  set root ""
  for { set step 0 } { $step < 1000 } { incr step } {
    if { [info exists port_dir($net)] && $port_dir($net) eq "input" } {
      set root $net
      break
    }
    if { ![info exists driver($net)] } {
      set root "undriven:$net"
      break
    }
    lassign $driver($net) inst pin
    set cell $cell_of($inst)
    set pass [pass_parity $cell]
    if { $pass >= 0 } {
      set parity [expr { $parity ^ $pass }]
      set net [pin_net $inst A]
    } elseif { [string match ICG* $cell] } {
      set net [pin_net $inst CLK]
    } else {
      set root "logic:$cell:$inst"
      break
    }
  }
  if { $parity } {
    set root "~$root"
  }
  set clock_memo($start) $root
  return $root
}

# Find the chain elements that a net reaches through buffers and inverters
# Returns a list of {kind name parity}: a scan flop's SI, a block's scan_in
# bit or a scan_out port.
proc reach { net parity } {
  global loads cell_of direction port_dir blocks
  set found {}
  set stack [list [list $net $parity]]
  set seen [dict create]
  while { [llength $stack] > 0 } {
    set stack [lassign $stack item]
    lassign $item net parity
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    if { [info exists port_dir($net)] && $port_dir($net) eq "output" && [string match {scan_out\[*\]} $net] } {
      lappend found [list port $net $parity]
    }
    if { ![info exists loads($net)] } {
      continue
    }
    foreach load $loads($net) {
      lassign $load inst pin
      set cell $cell_of($inst)
      if { $pin eq "SI" && [info exists direction($cell,QN)] } {
        lappend found [list flop $inst $parity]
      } elseif { [dict exists $blocks $cell] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit] } {
        lappend found [list block "$inst $bit" $parity]
      } elseif { $pin eq "A" && [set pass [pass_parity $cell]] >= 0 } {
        set output [pin_net $inst Y]
        if { $output ne "" } {
          lappend stack [list $output [expr { $parity ^ $pass }]]
        }
      }
    }
  }
  return $found
}

# Trace every chain
if { ![info exists port_bits(scan_in)] || ![info exists port_bits(scan_out)] } {
  puts "scan chains: FAIL $level has no scan_in or scan_out port"
  exit 1
}
set chain_count [llength $port_bits(scan_in)]
set on_chain [dict create]
set results {}
set order_channel [open [file join $out_dir chain_order.txt] w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [alias "scan_in\[$chain\]"]
  set parity 0
  set length 0
  set clocks {}
  set order {}
  set complete 0
  while { 1 } {
    set found [reach $net $parity]
    if { [llength $found] == 0 } {
      set last [expr { [llength $order] ? [lindex $order end] : "scan_in\[$chain\]" }]
      fail "chain $chain is broken after $length flops: $last drives net $net, which reaches no scan input"
      break
    }
    if { [llength $found] > 1 } {
      fail "chain $chain forks at net $net into [lmap item $found { lindex $item 1 }]"
      break
    }
    lassign [lindex $found 0] kind name parity
    if { $kind eq "port" } {
      if { $name ne "scan_out\[$chain\]" } {
        fail "chain $chain ends on $name"
        break
      }
      set complete 1
      break
    }
    if { $kind eq "flop" } {
      if { [dict exists $on_chain $name] } {
        fail "chain $chain meets $name a second time (first on chain [dict get $on_chain $name])"
        break
      }
      dict set on_chain $name $chain
      lappend order $name
      incr length
      set parity [expr { $parity ^ 1 }]
      lappend clocks [clock_root [pin_net $name CLK]]
      set net [pin_net $name QN]
    } else {
      lassign $name inst bit
      set cell $cell_of($inst)
      if { ![dict exists $block_chain $cell $bit] } {
        fail "chain $chain reaches $inst scan_in\[$bit\], a chain that block $cell does not list"
        break
      }
      lassign [dict get $block_chain $cell $bit] block_length block_parity block_clock
      lappend order "$inst/chain$bit ($block_length flops)"
      incr length $block_length
      set parity [expr { $parity ^ $block_parity }]
      lappend clocks [clock_root [pin_net $inst $block_clock]]
      set net [pin_net $inst "scan_out\[$bit\]"]
      if { $net eq "" } {
        fail "chain $chain: $inst has no net on scan_out\[$bit\]"
        break
      }
    }
    if { $length > 100000 } {
      fail "chain $chain runs past 100000 flops"
      break
    }
  }
  set clocks [lsort -unique $clocks]
  puts $order_channel "chain $chain"
  foreach item $order {
    puts $order_channel "  $item"
  }
  if { !$complete } {
    continue
  }
  if { $length == 0 } {
    fail "chain $chain holds no flop"
  }
  if { $length > $max_length } {
    fail "chain $chain has $length flops, over the limit of $max_length"
  }
  if { [llength $clocks] != 1 } {
    fail "chain $chain mixes the clocks [join $clocks {, }]"
  }
  foreach clock $clocks {
    if { [string match "*:*" $clock] || [string match "~*" $clock] } {
      fail "chain $chain has a flop clocked from $clock, not from a clock port"
    }
  }
  puts [format "scan chains: chain %2d  %4d flops  %s  clock %s" $chain $length \
    [expr { $parity ? "inverting" : "in phase " }] [join $clocks ,]]
  lappend results [list $chain $length $parity [join $clocks ,]]
}
close $order_channel

# Check that every scan flop is on a chain
set scan_flops 0
set off_chain {}
set plain_flops {}
set spare_flops 0
foreach inst $instances {
  set cell $cell_of($inst)
  if { [regexp {(^|/)spare_[0-9]+_} $inst] } {
    if { [regexp {^(DFF|SDF)} $cell] } {
      incr spare_flops
    }
  } elseif { [info exists direction($cell,SI)] && [info exists direction($cell,QN)] } {
    incr scan_flops
    if { ![dict exists $on_chain $inst] } {
      lappend off_chain $inst
    }
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $cell] } {
    lappend plain_flops $inst
  }
}
puts "scan chains: $scan_flops scan flops at this level, [dict size $on_chain] on chains, $spare_flops spare flops off them"
if { [llength $off_chain] > 0 } {
  fail "[llength $off_chain] scan flops are on no chain, first [lrange $off_chain 0 4]"
}
puts "scan chains: [llength $plain_flops] flops without scan[expr { [llength $plain_flops] ? ": [join $plain_flops {, }]" : "" }]"

# Write the chain list and the testbench's include
set channel [open [file join $out_dir chains.txt] w]
puts $channel "# written by tb/netlist/scan_chains.tcl from $netlist"
foreach result $results {
  lassign $result chain length parity clock
  puts $channel "chain $chain length $length parity $parity clock $clock"
}
close $channel

set lengths [lmap result $results { lindex $result 1 }]
set parities [lmap result $results { lindex $result 2 }]
set clock_names [lmap result $results { format {"%s"} [lindex $result 3] }]
set channel [open [file join $out_dir chains.svh] w]
puts $channel "// written by tb/netlist/scan_chains.tcl from $netlist"
puts $channel "localparam int CHAIN_COUNT = $chain_count;"
if { [llength $results] == $chain_count } {
  puts $channel "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
  puts $channel "localparam bit CHAIN_INVERTS \[CHAIN_COUNT\] = '{[join $parities {, }]};"
  puts $channel "localparam string CHAIN_CLOCK \[CHAIN_COUNT\] = '{[join $clock_names {, }]};"
}
close $channel

if { [llength $failures] > 0 } {
  puts "scan chains: FAIL, [llength $failures] faults in $level"
  exit 1
}
puts "scan chains: PASS, $chain_count chains of $level, [tcl::mathop::+ {*}$lengths] flops, longest [tcl::mathfunc::max {*}$lengths]"
