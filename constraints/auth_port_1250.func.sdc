# Port partition, functional mode, 1.25 GHz grade

# Set the budgets in ps and fF
set core_period 800
set core_setup_uncertainty 27
set hold_uncertainty 8
set ingress_input 435
set ingress_output 494
set egress_output 494
set band_input 200
set band_output 200
set test_input 645
set scan_enable_bound 595
set port_load 5
set port_driver BUFx4_ASAP7_75t_L

# Create the core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# Functional mode holds test_mode low, as at the top, although the partition reads it nowhere yet
set_case_analysis 0 [get_ports test_mode]

# Drive and load the ports as the top's buffers do
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Ingress frames and tag masks, south edge
set ingress_in [get_ports {rx_valid rx_data* rx_sop rx_eop rx_bytes* rx_assoc* mask_valid mask_data*}]
set_input_delay {*}$core_outside -max $ingress_input $ingress_in
set_input_delay {*}$core_outside -min 0 $ingress_in
set_output_delay {*}$core_outside -max $ingress_output [get_ports {rx_ready mask_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {rx_ready mask_ready}]

# Egress frames and verdicts, north edge
set egress_out [get_ports {tx_* verdict_*}]
set_output_delay {*}$core_outside -max $egress_output $egress_out
set_output_delay {*}$core_outside -min 0 $egress_out

# Install, response and statistics ports to the top's band registers, north edge
set band_in [get_ports {inst_* stat_credit core_rst_n}]
set band_out [get_ports {rsp_* stat_valid stat_zero stat_assoc* stat_bytes*}]
set_input_delay {*}$core_outside -max $band_input $band_in
set_input_delay {*}$core_outside -min 0 $band_in
set_output_delay {*}$core_outside -max $band_output $band_out
set_output_delay {*}$core_outside -min 0 $band_out

# Scan chains, south edge, under the top's scan pins of this partition
set scan_in [get_ports scan_in*]
set_input_delay {*}$core_outside -max $ingress_input $scan_in
set_input_delay {*}$core_outside -min 0 $scan_in
set_output_delay {*}$core_outside -max $ingress_output [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Test mode from the top's west edge
set_input_delay {*}$core_outside -max $test_input [get_ports test_mode]
set_input_delay {*}$core_outside -min 0 [get_ports test_mode]

# scan_en is 0 through functional mode and 1 through shift. It changes only while the
# chip's clock controller holds the clocks stopped, between the last shift pulse and the
# capture pulses, so it gets a bound from its pin to every scan flop and clock gate in
# place of a port budget, and no hold check, as at the top.
set_input_delay -clock core_clk 0 [get_ports scan_en]
set_max_delay $scan_enable_bound -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
