# Pin sides of the compact outline
# Every digital port enters on the west edge, within the strip's height, where the clock generator, the
# AXI block, the registers and the result FIFO sit; the adc_vin pins are fixed on the east edge over the
# ADC's VIN pins by macros.tcl, and AVDD and AVSS by analog.tcl. The places within each span are left to
# the pin placer. From north to south the spans follow the data: the result stream and the scan outputs
# beside the result FIFO at the strip's north-west corner, then the clocks, resets, AXI and test ports, and
# the scan inputs and sensor timing at the south end, where the chains start and the sensor wires run east
# along the strip's south side to the capture logic.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [[$block getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($micron)}]
set pe_height [expr {[[$db findMaster lullaby_pe] getHeight] / double($micron)}]
set strip_bottom [expr {$core_bottom + $pe_height}]
set strip_top [expr {$strip_bottom + 530.0}]

proc span {low high} {
    format "left:%.2f-%.2f" $low $high
}

set results [get_ports {res_* scan_out*}]
set_io_pin_constraint -pin_names $results -region [span [expr {$strip_top - 130.0}] [expr {$strip_top - 10.0}]]

set host [get_ports {clk rst_n axi_aresetn axi_aclk s_axi_* scan_en test_mode}]
set_io_pin_constraint -pin_names $host -region [span [expr {$strip_bottom + 60.0}] [expr {$strip_top - 140.0}]]

set starts [get_ports {scan_in* sensor_sync sensor_line}]
set_io_pin_constraint -pin_names $starts -region [span [expr {$strip_bottom + 10.0}] [expr {$strip_bottom + 50.0}]]
