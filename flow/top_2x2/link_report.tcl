# Worst paths of the links that the compact outline stretches, at one corner (CORNERS holds one)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)

# Parasitics of the stage, widened for the corner as sign-off widens them
if {[string match 5_2* $::env(REPORT_STAGE)] || [string match 6_* $::env(REPORT_STAGE)]} {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(REPORT_FILE).spef
    write_spef $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT [dict get {slow 1.12 fast 0.88} $corner] PF" text
    set handle [open $spef w]
    puts -nonewline $handle $text
    close $handle
    read_spef $spef
    file delete $spef
    set parasitics extracted
} elseif {[string match 5_1* $::env(REPORT_STAGE)]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set parasitics "global route"
} elseif {[string match 4_* $::env(REPORT_STAGE)]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set parasitics placement
} else {
    estimate_parasitics -placement
    set parasitics "placement, ideal clocks"
}

# Link groups
set links [dict create \
    "turn u_pe1 to u_pe2" [get_pins {u_pe1/xout_* u_pe1/yout_* u_pe2/xin_credit u_pe2/yin_credit u_pe1/scan_out*}] \
    "feeders to u_pe0" [get_pins {u_pe0/xin_* u_pe0/yin_* u_pe0/scan_in*}] \
    "u_pe3 to result FIFO" [get_pins {u_pe3/xout_* u_pe3/yout_* u_pe3/scan_out*}] \
    "row link u_pe0 to u_pe1" [get_pins {u_pe0/xout_* u_pe0/yout_*}] \
    "row link u_pe2 to u_pe3" [get_pins {u_pe2/xout_* u_pe2/yout_*}] \
    "configuration and start" [get_pins {u_pe*/cfg_* u_pe*/rst_n}] \
    "status" [get_pins {u_pe*/sts_*}] \
    "staging SRAM reads" [get_pins -of_objects [get_cells u_staging.*u_macro] -filter "direction == output"]]

set handle [open $::env(REPORT_FILE) w]
puts $handle "Links at $::env(REPORT_STAGE), $corner corner, $parasitics"
puts $handle [format "%-28s %9s %9s  %s" group setup hold "worst setup endpoint"]
dict for {name pins} $links {
    set setup [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    set hold [find_timing_paths -through $pins -path_delay min -group_path_count 1]
    set setup_slack [expr {[llength $setup] ? [format %.3f [get_property [lindex $setup 0] slack]] : "none"}]
    set hold_slack [expr {[llength $hold] ? [format %.3f [get_property [lindex $hold 0] slack]] : "none"}]
    set endpoint [expr {[llength $setup] ? [get_full_name [get_property [lindex $setup 0] endpoint]] : ""}]
    puts $handle [format "%-28s %9s %9s  %s" $name $setup_slack $hold_slack $endpoint]
}
puts $handle ""
puts $handle "Worst path of the turn"
close $handle
report_checks -through [dict get $links "turn u_pe1 to u_pe2"] -path_delay max -fields {fanout capacitance slew} \
    -digits 3 >> $::env(REPORT_FILE)
