# Clock arrival behind each port budget of one level, mode and corner, for the stand-alone constraints

set out $::env(ARRIVAL_OUT)

# Corner and netlist
define_corners $::env(ARRIVAL_CORNER)
foreach library $::env(ARRIVAL_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design $::env(ARRIVAL_TOP)
read_spef $::env(ARRIVAL_SPEF)

# Constraints of the mode, with the budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

# Registers that the sign-off run counted the budgets from, one clock and pin a line, where they are given
set references {}
if {[info exists ::env(ARRIVAL_REFERENCES)]} {
    set file [open $::env(ARRIVAL_REFERENCES)]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] clock pin_name
        dict set references $clock $pin_name
    }
    close $file
}

# One line a clock: name, mean register arrival, the register that at_mean_arrival names (or the sign-off
# run's), and the early and late arrival of the clock's rising edge at that register, all in ns after the
# clock's own edge. A clock that reaches no register gets "none".
set report [open $out w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[dict exists $references $name]} {
        set pin [get_pins -quiet [dict get $references $name]]
        if {[llength $pin] != 1} {
            error "the sign-off run's register [dict get $references $name] of $name is not one pin of this netlist"
        }
    } else {
        set words [at_mean_arrival $name]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            puts $report [join [list clock $name none] \t]
            continue
        }
        set pin [lindex $words [expr {$at + 1}]]
    }
    set pin_name [get_full_name $pin]
    set mean [mean_clock_arrival $name]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]

    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set pattern "\\($name \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
    if {![regexp $pattern $text -> early late]} {
        error "no rising arrival of $name at $pin_name in: $text"
    }
    puts $report [join [list clock $name $mean $pin_name [expr {$early - $edge}] [expr {$late - $edge}]] \t]
}
puts $report end
close $report
