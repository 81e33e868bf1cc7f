# Layout constraints: the functional ones with the test inputs left free
# Holding scan_en at 0 would leave the shift paths and the scan_en tree untimed in the flow, so they would
# get no hold repair. Sign-off times both modes with their own case analysis.
source constraints/lullaby_pe_1k.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
