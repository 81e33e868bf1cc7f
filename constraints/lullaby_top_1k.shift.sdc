# lullaby_top_1k, scan shift mode

source /opt/signoff/sdc.tcl

set shift_period 40.0

# Shift clock
# The clock muxes select clk for the AXI and ADC domains, so every register runs on this one clock.
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# test_mode selects clk behind both clock muxes and passes the reset pins around their synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Resets held inactive
# With the synchronizers bypassed, a reset pin reaches the registers directly. Holding both pins high
# makes sure that no scanned bit can reset the design during shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports axi_aresetn]

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Ports, 40% of the shift period outside
# axi_aclk carries clk in this mode and is timed as data.
set shift_outside [at_mean_arrival clk]
set shift_inputs [get_ports {s_axi_* res_ready scan_in*} -filter "direction == input"]
set shift_outputs [all_outputs]
set_input_delay {*}$shift_outside -max 16.0 $shift_inputs
set_input_delay {*}$shift_outside -min 0.0 $shift_inputs
set_output_delay {*}$shift_outside -max 16.0 $shift_outputs
set_output_delay {*}$shift_outside -min 0.0 $shift_outputs
