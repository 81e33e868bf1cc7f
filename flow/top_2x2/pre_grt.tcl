# Before global routing: routing capacity, the ADC clock net and the antenna diodes

# Metal2 and Metal3 capacity, as in lullaby_top
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.35

# ADC clock pin
# The tree gives the net into u_adc/CLK a rule of double width and spacing. The pin is entered through the
# keep-out's 2 um Metal2 band, where the rule's spacing does not fit, so the short net from the leaf buffer
# to the pin routes with the default rule.
set adc_clock [[[ord::get_db_block] findITerm u_adc/CLK] getNet]
if {[$adc_clock getNonDefaultRule] ne "NULL"} {
    $adc_clock setNonDefaultRule NULL
}

source [file join [file dirname [info script]] .. top antennas.tcl]
