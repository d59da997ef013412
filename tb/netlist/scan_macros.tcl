# Memory macros of a netlist

source [file join [file dirname [info script]] netlist.tcl]

set level [lindex $argv 0]
set netlist [lindex $argv 1]
set out_file [lindex $argv 2]
set models {}
set blocks [dict create]
set rest [lrange $argv 3 end]
while { [llength $rest] > 0 } {
  set rest [lassign $rest word]
  if { $word eq "-block" } {
    set rest [lassign $rest block_cell block_netlist]
    dict set blocks $block_cell $block_netlist
  } else {
    lappend models $word
  }
}

# Take a macro to be any model with both a chip enable and a write enable
read_directions $models
set macro_cells {}
foreach key [array names direction "*,ce_in"] {
  set cell [lindex [split $key ,] 0]
  if { $direction($cell,ce_in) eq "input" && [info exists direction($cell,we_in)] } {
    lappend macro_cells $cell
  }
}
set macro_cells [lsort $macro_cells]
if { [llength $macro_cells] == 0 } {
  puts "scan macros: FAIL no model with ce_in and we_in among [llength $models] model files"
  exit 1
}
puts "scan macros: memory cells [join $macro_cells {, }]"

# List the instances of one module as {cell name} pairs
proc module_instances { file top } {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  regsub -all -line {//.*$} $text "" text
  if { ![regexp -indices "module\\s+$top\\s*\\(" $text span] } {
    error "module $top not found in $file"
  }
  set start [lindex $span 0]
  set stop [string first "endmodule" $text $start]
  set found {}
  foreach statement [split [string range $text $start [expr { $stop - 1 }]] ";"] {
    if { [regexp {^\s*(\S+)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\(} $statement -> cell name] } {
      if { $cell ni {module input output inout wire assign} } {
        lappend found [list $cell [net_name $name]]
      }
    }
  }
  return $found
}

# Write a hierarchical path, escaping the names that need it
proc path_text { names } {
  set parts {}
  foreach name $names {
    if { [regexp {^[A-Za-z_]\w*$} $name] } {
      lappend parts $name
    } else {
      lappend parts "\\$name "
    }
  }
  return [join $parts .]
}

# Find the macros of the level and of the blocks it instantiates
set macros {}
foreach item [module_instances $netlist $level] {
  lassign $item cell name
  if { $cell in $macro_cells } {
    lappend macros [list [list $name] $cell]
  } elseif { [dict exists $blocks $cell] } {
    set inner 0
    foreach block_item [module_instances [dict get $blocks $cell] $cell] {
      lassign $block_item block_macro_cell block_macro
      if { $block_macro_cell in $macro_cells } {
        lappend macros [list [list $name $block_macro] $block_macro_cell]
        incr inner
      }
    }
    puts "scan macros: $inner macros in block $name ($cell)"
  }
}
if { [llength $macros] == 0 } {
  puts "scan macros: FAIL no memory macro in $level of $netlist"
  exit 1
}

# Write the testbench's include
set lines {}
lappend lines "// written by tb/netlist/scan_macros.tcl from $netlist"
lappend lines "localparam int MACRO_COUNT = [llength $macros];"
set names [lmap macro $macros { format {"%s"} [join [lindex $macro 0] /] }]
lappend lines "localparam string MACRO_NAME \[MACRO_COUNT\] = '{[join $names {, }]};"
lappend lines "wire \[MACRO_COUNT-1:0\] macro_ce;" "wire \[MACRO_COUNT-1:0\] macro_we;"
set index 0
foreach macro $macros {
  set path "dut.[path_text [lindex $macro 0]]"
  lappend lines "assign macro_ce\[$index\] = $path.ce_in;"
  lappend lines "assign macro_we\[$index\] = $path.we_in;"
  puts "scan macros: $index [join [lindex $macro 0] /] ([lindex $macro 1])"
  incr index
}
set channel [open $out_file w]
puts $channel [join $lines "\n"]
close $channel
puts "scan macros: PASS, [llength $macros] macros in $level"
