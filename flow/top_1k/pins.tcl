# lullaby_top_1k pin sides, from the die and the planned macro sizes
# The places along each side are left to the pin placer, which runs after the first global placement.
# The adc_vin pins are fixed above the ADC's inputs by the macro placement.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [[$block getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_right [expr {[$die xMax] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set pe_height [expr {[[$db findMaster lullaby_pe_1k] getHeight] / double($micron)}]
set adc_width [expr {[[$db findMaster adc_4ch12] getWidth] / double($micron)}]
set pe_top [expr {$core_bottom + $pe_height}]
set adc_keepout_left [expr {$core_right - $adc_width - 40.0}]

# West: clock, resets, AXI and scan inputs, beside the AXI block in the north strip
set west [get_ports {clk rst_n axi_aresetn axi_aclk s_axi_* scan_in* scan_en test_mode}]
set_io_pin_constraint -pin_names $west -region [format "left:%.2f-%.2f" [expr {$pe_top + 20.0}] [expr {$die_top - 20.0}]]

# East: result stream and scan outputs beside PE 3, below the ADC keep-out
set east [get_ports {res_* scan_out*}]
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" [expr {$core_bottom + 20.0}] [expr {$pe_top - 20.0}]]

# North: sensor timing beside the ADC, just west of its keep-out
set north [get_ports {sensor_sync sensor_line}]
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" [expr {$adc_keepout_left - 200.0}] [expr {$adc_keepout_left - 20.0}]]
