# Port slack of one level and corner, timed through its netlist and parasitics or through its timing view

source [file join [file dirname [info script]] unannotated.tcl]
set out $::env(VIEWCHECK_OUT)

# Corner and netlist
define_corners $::env(VIEWCHECK_CORNER)
foreach library $::env(VIEWCHECK_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(VIEWCHECK_NETLIST)
link_design $::env(VIEWCHECK_TOP)
if {$::env(VIEWCHECK_SPEF) ne ""} {
    read_spef $::env(VIEWCHECK_SPEF)
    write_unannotated_loaded $out/unannotated_loaded.txt
}
read_sdc $::env(VIEWCHECK_SDC)

# Slack and slew at every port
# Every port has a delay of 0 against the clock pin, so the slack at a port is that of its own worst
# path, and the port's setup, hold and clock-to-output times follow from it. A port whose net reaches no
# cell has no path, though the timer gives it a slack of 0.
set table [open $out/ports.tsv w]
foreach port [concat [all_inputs] [all_outputs]] {
    set values [list [get_property $port direction] [get_full_name $port]]
    set cells [llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]]
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [expr {$cells ? [get_property $port $property] : "INF"}]
    }
    foreach property {slew_max_rise slew_max_fall} {
        lappend values [get_property $port $property]
    }
    puts $table [join $values \t]
}
puts $table end
close $table
