# Abstract and timing view of the one corner that the run gives as CORNERS
# The constraints are the stage's without set_driving_cell, which would count the slow library's driver
# into every arc of every corner.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
set constraints $::env(RESULTS_DIR)/views.sdc
set source [open $::env(RESULTS_DIR)/$::env(VIEW_STAGE).sdc]
set target [open $constraints w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target

load_design $::env(VIEW_STAGE).odb [file tail $constraints]
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
