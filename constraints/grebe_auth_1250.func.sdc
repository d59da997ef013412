# Top level, functional mode, 1.25 GHz grade

# Set the budgets in ps and fF
set core_period 800
set fabric_period 2000
set core_setup_uncertainty 27
set fabric_setup_uncertainty 60
set hold_uncertainty 8
set crossing_bound 888
set ingress_input 355
set egress_output 444
set ahb_input 1000
set ahb_output 1000
set other_input 355
set other_output 444
set port_load 5
set port_driver BUFx4_ASAP7_75t_L

# Create the core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# Create the fabric clock of the AHB-Lite slave
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup $fabric_setup_uncertainty [get_clocks fabric_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks fabric_clk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Functional mode holds test_mode low, which lets the synchronized resets through
set_case_analysis 0 [get_ports test_mode]

# Drive and load the ports as the next blocks' buffers do
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Ingress frames and tag masks of the four ports, south edge
set ingress_in [get_ports -filter "direction == input" {rx* mask*}]
set ingress_out [get_ports -filter "direction == output" {rx* mask*}]
set_input_delay {*}$core_outside -max $ingress_input $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max $egress_output $ingress_out
set_output_delay {*}$core_outside -min 0 $ingress_out

# Egress frames and verdicts of the four ports, north edge
set egress_out [get_ports {tx* verdict*}]
set_output_delay {*}$core_outside -max $egress_output $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out

# AHB-Lite register slave, west edge
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max $ahb_input $ahb_in
set_input_delay {*}$fabric_outside -min 0 $ahb_in
set_output_delay {*}$fabric_outside -max $ahb_output $ahb_out
set_output_delay {*}$fabric_outside -min 0 $ahb_out

# Split the scan chains by domain, 0 to 57 core and 58 to 59 fabric
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 58} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set fabric_scan_in {scan_in[58] scan_in[59]}
set fabric_scan_out {scan_out[58] scan_out[59]}

# Test ports, west edge
set core_test_in [get_ports [concat test_mode $core_scan_in]]
set_input_delay {*}$core_outside -max $other_input $core_test_in
set_input_delay {*}$core_outside -min 0 $core_test_in
set_output_delay {*}$core_outside -max $other_output [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric_outside -max $other_input [get_ports $fabric_scan_in]
set_input_delay {*}$fabric_outside -min 0 [get_ports $fabric_scan_in]
set_output_delay {*}$fabric_outside -max $other_output [get_ports $fabric_scan_out]
set_output_delay {*}$fabric_outside -min 0 [get_ports $fabric_scan_out]

# Add the fabric clock to test_mode, which reaches registers of both domains
set_input_delay {*}$fabric_outside -max $other_input -add_delay [get_ports test_mode]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports test_mode]

# scan_en is 0 through functional mode and 1 through shift. It changes only while the
# chip's clock controller holds both clocks stopped, between the last shift pulse and
# the capture pulses, so it gets one core period from its pin to every scan flop and
# clock gate of both domains in place of a port budget, and no hold check. Timed from
# the ideal edge, that hold check asked for about 275 ps ahead of each SE pin, which
# the bound could not also take.
set_input_delay -clock core_clk 0 [get_ports scan_en]
set_input_delay -clock fabric_clk 0 -add_delay [get_ports scan_en]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Bound scan_en's route to the partitions so that route and partition tree together
# stay inside that bound. A partition's view gives its scan_en tree as a setup time
# against its clock pin, set by the memory enables, which take scan_en to hold the
# memories off in shift. That setup time is shorter by the memories' clock latency, so
# the route's bound is the crossing bound less the earliest late latency of the
# partition's memories at SS. The latency is read from the partition's clock latency
# file, which the flow names in PORT_CLOCK_SLOW, and which otherwise lies beside the
# partition's views under build/. Flat timing checks the whole path to every endpoint.
if { [info exists ::env(PORT_CLOCK_SLOW)] } {
    set port_clock_file $::env(PORT_CLOCK_SLOW)
} else {
    set port_clock_file [file join [file dirname [file normalize [info script]]] .. build auth_port results auth_port_slow.clock]
}
set port_clock [open $port_clock_file r]
set memory_latency {}
foreach line [split [read $port_clock] "\n"] {
    if { [lrange $line 0 1] eq "core_clk macros" && [lindex $line 3] eq "late" } {
        set memory_latency [lindex $line 4]
    }
}
close $port_clock
if { ![string is double -strict $memory_latency] } {
    error "no memory clock latency of core_clk in $port_clock_file"
}
set_max_delay [expr { $crossing_bound - $memory_latency }] -ignore_clock_latency \
    -from [get_ports scan_en] -to [get_pins u_port*/scan_en]

# Both resets are asserted asynchronously and released through a reset synchronizer,
# so each gets one core period from its pin as a bound in place of a port budget and a
# recovery check, and no removal check
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Crossings between the clocks pass two-flop synchronizers or a request and acknowledge
# handshake that holds its data, so each path gets one core period as a bound on its
# skew in place of a clock check, and no hold check
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
