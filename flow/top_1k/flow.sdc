# Layout constraints: the functional ones with scan_en left free
# With scan_en held at 0 the shift paths and the scan_en tree would go untimed in the flow and get no
# hold repair. test_mode stays at 0, because it switches the clock muxes.
source constraints/lullaby_top_1k.func.sdc
unset_case_analysis [get_ports scan_en]
