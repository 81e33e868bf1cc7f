# Setup and hold of the paths through the held ADC_EN copy, from the hand-off files of one corner

define_corners $::env(PATHS_CORNER)
foreach library $::env(PATHS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(PATHS_NETLIST)
link_design lullaby_top
read_spef $::env(PATHS_SPEF)
read_sdc $::env(PATHS_SDC)

set held [get_pins {u_capture.enable_held$_DFFE_PP0P_/CLK}]
set held_input [get_pins {u_capture.enable_held$_DFFE_PP0P_/D}]
if {[llength $held] != 1 || [llength $held_input] != 1} {
    error "the netlist has no held ADC_EN copy"
}
foreach delay {max min} {
    report_checks -path_delay $delay -from $held -format full_clock_expanded -digits 3
    report_checks -path_delay $delay -to $held_input -format full_clock_expanded -digits 3
}
puts "paths reported"
