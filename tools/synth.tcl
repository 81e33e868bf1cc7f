# gatesyn script for both levels; tools.mk sets the SYNTH_ variables
set top $::env(SYNTH_TOP)
set result $::env(SYNTH_OUTPUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The slow standard cells come first because the first Liberty file sets the units.
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

# Cell choice
# Plain flops only: the layout flow swaps them for scan flops after the floorplan.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Keep every register of the RTL under its own name and polarity, so that sign-off's RTL check and the
# equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
    set_keep_hierarchy -all
}

# Design
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
set options {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    file delete -force $::env(SYNTH_STAGES)
    lappend options -stages $::env(SYNTH_STAGES)
}
synthesize {*}$options

# Reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_memories > $reports/synth_memories.txt

write_netlist $result
