# lullaby_pe_1k, scan shift mode

# Shift clock, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# Every scan flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The top's reset synchronizer passes its pin straight through in test mode and the top holds that pin
# inactive, so no shifted bit can reset the PE.
set_case_analysis 1 [get_ports rst_n]

# Drive and load at the partition edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {xin_valid xin_data[*] yin_valid yin_data[*] xout_credit yout_credit}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_load 0.010 [all_outputs]

# Port budgets against the mean clock arrival, 40% of the shift period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {scan_in[*] xin_valid xin_data[*] yin_valid yin_data[*] xout_credit yout_credit cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.1 $inputs

set outputs [get_ports {scan_out[*] xout_valid xout_data[*] yout_valid yout_data[*] xin_credit yin_credit sts_rvalid sts_rdata[*] sts_running}]
set_output_delay {*}$outside -max 16.0 $outputs
set_output_delay {*}$outside -min -0.1 $outputs
