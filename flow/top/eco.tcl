# ECO on the routed top: the last timing and electrical repairs on extracted wires, then a routing update
# Runs as the flow variant eco on a copy of the final database (6_0_eco_start) and writes 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_start.odb 6_0_eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics as sign-off extracts them
# The kit's extraction rules are nominal, and sign-off widens them by scaling the capacitance by 1.12 at
# the slow corner and 0.88 at the fast one. The repairs below see the same wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/6_0_eco.spef
write_spef $nominal
set handle [open $nominal]
set text [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
    regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled
    set handle [open $::env(RESULTS_DIR)/6_0_eco_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_$corner.spef
}

proc report_state {title} {
    puts "ECO $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before the repairs"

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repairs
# The keep-out's placement blockages stay in the database, so new and moved cells keep out of it.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement

# Every net on a new, resized or moved cell is routed again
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

# Detailed route with antenna repair, as in the flow
set route_options [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_options
    incr rounds
}

# Fill cells and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_state "after the repairs, on the wires of the start"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
