# Top level, scan shift mode

# Set the budgets in ps and fF
set shift_period 10000
set core_setup_uncertainty 27
set fabric_setup_uncertainty 60
set hold_uncertainty 8
set crossing_bound 888
set shift_input 3000
set shift_output 3000
set port_load 5
set port_driver BUFx4_ASAP7_75t_L

# Create the shift clock on the core clock port
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# Create the shift clock on the fabric clock port
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]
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

# Shift mode holds scan_en high, so every chain register loads its scan input
set_case_analysis 1 [get_ports scan_en]

# Shift mode holds test_mode high, which holds the synchronized resets inactive
set_case_analysis 1 [get_ports test_mode]

# Drive and load the ports as the tester's buffers do
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Split the scan chains by domain, 0 to 57 core and 58 to 59 fabric
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 58} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set fabric_scan_in {scan_in[58] scan_in[59]}
set fabric_scan_out {scan_out[58] scan_out[59]}

# Time the fabric ports against the fabric shift clock
set fabric_in [get_ports $fabric_scan_in]
set fabric_in [concat $fabric_in [get_ports -filter "direction == input" ahb_*]]
set fabric_out [get_ports [concat ahb_readyout ahb_resp ahb_rdata* $fabric_scan_out]]
set_input_delay {*}$fabric_outside -max $shift_input $fabric_in
set_input_delay {*}$fabric_outside -min 0 $fabric_in
set_output_delay {*}$fabric_outside -max $shift_output $fabric_out
set_output_delay {*}$fabric_outside -min 0 $fabric_out

# Time the core ports against the core shift clock
set core_in [get_ports -filter "direction == input" {rx* mask*}]
set core_in [concat $core_in [get_ports [concat scan_en test_mode $core_scan_in]]]
set core_out [get_ports -filter "direction == output" {rx* mask* tx* verdict*}]
set core_out [concat $core_out [get_ports $core_scan_out]]
set_input_delay {*}$core_outside -max $shift_input $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max $shift_output $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# Add the fabric clock to scan_en and test_mode, which reach registers of both domains
set_input_delay {*}$fabric_outside -max $shift_input -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports {scan_en test_mode}]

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
