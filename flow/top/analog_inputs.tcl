# Analog inputs stay plain wires
# Each adc_vin net joins its pin straight to a VIN pin of the ADC. dont_touch keeps port buffering and
# repair off these nets, so that no digital cell enters an analog path.
set_dont_touch [get_nets adc_vin*]
