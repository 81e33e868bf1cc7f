# ECO on the routed PE: last repairs on extracted wires, then the changed nets routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics as sign-off extracts them
# The kit's rules are nominal. Sign-off scales their capacitance by 1.12 for the slow corner and 0.88 for the
# fast one, and so do we, so that the repairs see the same wires as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $nominal]
    set text [read $source]
    close $source
    regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text
    set target [open $::env(RESULTS_DIR)/6_0_eco_$corner.spef w]
    puts -nonewline $target $text
    close $target
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_$corner.spef
}

# Slack and limits
proc report_state {title} {
    puts "ECO $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before the repairs"

# Cells as they stand, to find what the repairs change
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repairs
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement

# Wires of every net on a new, resized or moved cell are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental

# Detailed route of the changed nets, with antenna repair as in the flow
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
    incr rounds
}

# Fill cells and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Written as the fill stage of the eco variant, where the flow's final step and GDS merge take over
report_state "after the repairs, on the wires of the start"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
