# Release 1.1 changes to the frozen sources, applied in this order
adc_enable.patch
adc_enable_bench.patch
random_start.patch
