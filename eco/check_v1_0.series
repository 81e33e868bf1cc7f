# Release 1.0 RTL with only the assertion on the adc_clk register's enable source, then the release 1.1 bench
adc_enable_check_only.patch
adc_enable_bench.patch
