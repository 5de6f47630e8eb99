# NPRACH detector, functional mode

# Clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan is idle in functional operation, so the shift muxes, clock gate test enables and reset bypasses are held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk: sample link
set sample_inputs [get_ports {smp_valid smp_tag[*] smp_i[*] smp_q[*]}]
set_input_delay {*}$core -max 3.3 $sample_inputs
set_input_delay {*}$core -min 0.0 $sample_inputs
set_output_delay {*}$core -max 3.3 [get_ports smp_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp_ready]

# clk: occasion strobe
set_input_delay {*}$core -max 4.6 [get_ports occ_strobe]
set_input_delay {*}$core -min 0.0 [get_ports occ_strobe]

# clk: report link
set_input_delay {*}$core -max 4.2 [get_ports rpt_ready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core -max 4.2 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {rpt_valid rpt_data[*]}]

# clk: scan chains 0 to 6
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.333 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.333 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# ring_clk: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_start ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_start ring_out_data[*]}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# ring_clk: scan chain 7
set_input_delay {*}$ring -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Each reset is released by the chip's reset controller with no relation to the block's clock tree, so its budget
# counts from the clock edge at the block's clock port with the tree's latency left out at both ends. The chip
# delivers the reset within 40% of the period of that edge, and the block takes it from the pin to the first
# stage of its synchronizer in the rest of the period, which the maximum delay bounds.
set_input_delay -clock clk -max 3.333 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk -max 16.0 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_rst_n]

# The first stage samples the asynchronous reset, so the path has one period of its clock and no hold check
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clk and ring_clk cross only through the synchronizers and the held configuration word of config_sync, which settle within one core period
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
