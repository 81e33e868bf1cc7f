# lullaby_pe_1k, functional mode

# Core clock
create_clock -name clk -period 8.5 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test inputs
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load at the partition edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {xin_valid xin_data[*] yin_valid yin_data[*] xout_credit yout_credit}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_load 0.010 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West links, east credits, configuration and reset
set inputs [get_ports {xin_valid xin_data[*] yin_valid yin_data[*] xout_credit yout_credit cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 4.5 $inputs
set_input_delay {*}$outside -min 0.1 $inputs

# East links, west credits, status and scan
set outputs [get_ports {xout_valid xout_data[*] yout_valid yout_data[*] xin_credit yin_credit sts_rvalid sts_rdata[*] sts_running scan_out[*]}]
set_output_delay {*}$outside -max 4.5 $outputs
set_output_delay {*}$outside -min -0.1 $outputs
