# Setup and hold of one level, mode and corner from the hand-off files alone

set out $::env(READBACK_OUT)

# Corner and netlist
define_corners $::env(READBACK_CORNER)
foreach library $::env(READBACK_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)

# Slack
report_worst_slack -max -digits 6 > $out/summary.txt
report_worst_slack -min -digits 6 >> $out/summary.txt

# Worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end > $out/setup_endpoints.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end > $out/hold_endpoints.txt
report_checks -path_delay max -format full_clock_expanded -digits 4 > $out/setup_path.txt
report_checks -path_delay min -format full_clock_expanded -digits 4 > $out/hold_path.txt

# Drivers without parasitics
# A driver whose net reaches nothing else, such as an output of PE 3 that leads nowhere, has no wire that
# matters, so only the others are listed.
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
    } else {
        set driver [get_ports -quiet $name]
        set net [get_nets -quiet $name]
    }
    set ends 0
    if {$net ne ""} {
        set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    }
    if {$driver eq "" || $ends > 1} {
        puts $missing $name
    }
}
close $missing
