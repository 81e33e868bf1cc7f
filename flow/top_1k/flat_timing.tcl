# Flat timing of lullaby_top_1k with every PE copy, one mode and one corner per session

set out $::env(FLAT_OUT)
set path_count $::env(FLAT_PATHS)

# Corner
define_corners $::env(FLAT_CORNER)
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}

# Netlists
# The PE netlist defines lullaby_pe_1k once and every copy in the top's netlist links to it. No PE timing
# view is read, so the copies are timed through their own cells.
read_verilog $::env(FLAT_PE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP_MODULE)

# Parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_PE_INSTANCES) {
    read_spef -path $instance $::env(FLAT_PE_SPEF)
}

# Constraints of the mode
# The port budgets count from the mean arrival of the built tree, which the SDC finds only with
# clock_tree_built set.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Slack
report_worst_slack -max -digits 4 > $out/summary.txt
report_tns -max -digits 4 >> $out/summary.txt
report_worst_slack -min -digits 4 >> $out/summary.txt
report_tns -min -digits 4 >> $out/summary.txt

# Failing endpoints
report_checks -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end \
    > $out/setup_endpoints.txt
report_checks -path_delay min -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end \
    > $out/hold_endpoints.txt

# Slew, capacitance and fanout against Liberty's limits, each PE copy with its own wires
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $out/electrical.txt
set electrical [open $out/electrical.txt a]
puts $electrical "electrical check done"
close $electrical

# Worst paths
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -format json > $out/setup.json
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -format json > $out/hold.json
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/hold_paths.txt

# Forwarded clock
# In shift mode axi_aclk carries clk as data, and its hold check counts from the register nearest the mean
# clk arrival. A clock used as data earns no credit for the buffers that it shares with that register, so
# this check is reported with reconvergence pessimism removal turned off, as sign-off times it.
set forwarded [open $out/forwarded_clock.txt w]
puts $forwarded [format "mean_clk_arrival %.4f" [mean_clock_arrival clk]]
set sta_crpr_enabled 0
with_output_to_variable text {report_checks -path_delay min -to [get_ports axi_aclk] -format end -digits 4}
puts $forwarded $text
with_output_to_variable text {report_checks -path_delay min -to [get_ports axi_aclk] -format full_clock_expanded -digits 4}
puts $forwarded $text
set sta_crpr_enabled 1
close $forwarded

# Paths across a PE boundary
set boundary [get_pins -of_objects [get_cells $::env(FLAT_PE_INSTANCES)]]
report_checks -path_delay max -through $boundary -group_path_count $path_count -endpoint_path_count 1 \
    -format json > $out/crossing_setup.json
report_checks -path_delay min -through $boundary -group_path_count $path_count -endpoint_path_count 1 \
    -format json > $out/crossing_hold.json

# Drivers without parasitics
# Tie cells and drivers with no load carry no wire that matters, so only the others are listed.
report_parasitic_annotation -report_unannotated > $out/unannotated.txt
set listing [open $out/unannotated.txt]
set names [lmap line [split [read $listing] \n] {
    if {![string match " *" $line]} {
        continue
    }
    string trim $line
}]
close $listing

set missing [open $out/unannotated_loaded.txt w]
foreach name $names {
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
        set tie [string match *tie* [get_property [get_cells -of_objects $driver] ref_name]]
    } else {
        set driver [get_ports -quiet $name]
        set net [get_nets -quiet $name]
        set tie 0
    }
    set ends 0
    if {$net ne ""} {
        set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$driver eq "" || (!$tie && $ends > 1)} {
        puts $missing $name
    }
}
close $missing
