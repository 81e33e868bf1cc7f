# lullaby_top_1k, functional mode

source /opt/signoff/sdc.tcl

set core_period 8.5

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# AXI clock: the gate passes every second core pulse. Edges 1, 2 and 5 of clk give a 17 ns clock that is
# high for one core half-period.
set axi_gate_out [get_pins u_clock_gen.u_axi_gate.u_cell/GCLK]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate_out

# ADC clock: bit 3 of the divide-by-16 counter, defined on the kit buffer behind the counter because a
# clock created on the counter's own output stops the tree builder.
set adc_buffer_out [get_pins u_clock_gen.u_adc_clk_buf.u_cell/X]
create_generated_clock -name adc_clk -source [get_ports clk] -divide_by 16 $adc_buffer_out

# Forwarded AXI clock, the host's reference for every s_axi_ transfer
create_generated_clock -name axi_aclk -source $axi_gate_out -master_clock axi_clk -divide_by 1 [get_ports axi_aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
# Functional mode runs with the scan muxes, clock bypass muxes and reset bypasses in their mission position.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Resets
# Both resets are asserted asynchronously at the reset synchronizers, which release them on their own
# clock. Those wires are bounded to one core period and have no hold check. The AXI slave also reads
# axi_aresetn, and the bridge's AXI half reads rst_n, at the first edge that samples them low, one edge
# ahead of their synchronizers. Those paths keep their setup and hold checks against the input delays,
# which count from the mean arrival of clk like the other core inputs, so every register that reads a
# pin sees one level at each edge.
set reset_ports [get_ports {rst_n axi_aresetn}]
set reset_stages [get_cells u_clock_gen.u_reset_*]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 3.4 $reset_ports
set_input_delay {*}$core_outside -min 0.0 $reset_ports
set_max_delay -ignore_clock_latency $core_period -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages

# AXI4-Lite slave, counted from the mean arrival of axi_clk at our registers
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max 8.5 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 8.5 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# The host itself launches and captures on the axi_aclk pin, which trails that mean arrival by 0.35 to 1.0 ns
# at the slow corner and 0.28 to 0.7 ns at the fast one (the clock tree report holds it there). The same
# budgets, added against the forwarded clock, time the ports as the host sees them.
set_input_delay -clock axi_aclk -max 8.5 -add_delay $axi_inputs
set_input_delay -clock axi_aclk -min 0.0 -add_delay $axi_inputs
set_output_delay -clock axi_aclk -max 8.5 -add_delay $axi_outputs
set_output_delay -clock axi_aclk -min 0.0 -add_delay $axi_outputs

# Result stream
set_input_delay {*}$core_outside -max 3.4 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 3.4 [get_ports {res_data* res_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res_data* res_valid}]

# Sensor timing and test ports, 40% of the core period outside
set core_inputs [get_ports {scan_in* scan_en test_mode}]
set core_outputs [get_ports {sensor_sync sensor_line scan_out*}]
set_input_delay {*}$core_outside -max 3.4 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 3.4 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
