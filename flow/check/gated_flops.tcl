# Flops behind a clock gate

# Trace each flop's clock pin back through buffers and inverters to a clock
# gate, a port or another driver, and count the flops behind a gate. Spare
# flops, whose clock pins are tied, are counted apart.
foreach lef $::env(GATED_FLOPS_LEFS) {
  read_lef $lef
}
read_def $::env(GATED_FLOPS_DEF)
set block [ord::get_db_block]

proc clock_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return port
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if { [string match ICG* $name] } {
      return gate
    }
    if { [string match TIE* $name] } {
      return tie
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} $name] } {
      return other
    }
    set input [[$driver getInst] findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      return other
    }
    set net [$input getNet]
  }
  return other
}

# Count each flop by the source of its clock
array set count { gate 0 port 0 tie 0 other 0 }
set gates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDF|ASYNC_DFF)} $name] } {
    continue
  }
  set pin [$inst findITerm CLK]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    continue
  }
  incr count([clock_source [$pin getNet]])
}

# Count the clock gates too
set gate_count 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    incr gate_count
  }
}

set flops [expr { $count(gate) + $count(port) + $count(other) }]
if { $flops == 0 } {
  puts "gated-flops: no flop with a clock found in $::env(GATED_FLOPS_DEF)"
  exit 1
}
puts [format "gated-flops: %d flops, %d behind a clock gate (%.1f%%), %d on the free tree, %d behind other logic; %d spare flops with a tied clock; %d clock gates" \
  $flops $count(gate) [expr { 100.0 * $count(gate) / $flops }] $count(port) $count(other) $count(tie) $gate_count]
