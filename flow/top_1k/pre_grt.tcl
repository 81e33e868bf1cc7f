# Before global routing: routing capacity, the ADC clock net and the antenna diodes

# Metal2 and Metal3 capacity
# The floorplan's cuts (0.65 and 0.5) left a gcell edge or two over capacity: on Metal3 above PE 3, where
# its configuration taps and the result path pass under the ADC keep-out, and on Metal2 in the ADC's pin
# opening. More of both layers routes with no overflow.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.35

# ADC clock pin
# The tree gives the net into u_adc/CLK a rule of double width and spacing. In the keep-out's opening the
# ADC's south pins stand 0.48 um apart, and the rule took one track too many there, so the short net from
# the leaf buffer to the pin routes with the default rule.
set adc_clock [[[ord::get_db_block] findITerm u_adc/CLK] getNet]
if {[$adc_clock getNonDefaultRule] ne "NULL"} {
    $adc_clock setNonDefaultRule NULL
}

source [file join [file dirname [info script]] antennas.tcl]
