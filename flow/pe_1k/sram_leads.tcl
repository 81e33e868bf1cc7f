# SRAM clock leads: each SRAM's clock pin against the registers that take its read data
# A lead is counted to the earliest read register, from arrivals midway between early and late. The data
# SRAMs need SRAM_CLOCK_DATA_NEED at the slow corner, and check_sram_leads stops the flow short of it.

proc sram_clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Clock pins of the registers behind an SRAM's read data
# They are found through the timing graph, so that a buffer on a read data net hides none of them.
proc sram_read_registers {sram} {
    set clocks {}
    foreach pin [get_fanout -from [get_pins $sram/A_DOUT*] -endpoints_only -flat] {
        if {[regexp {^(.*)/D$} [get_full_name $pin] -> register]} {
            lappend clocks $register/CLK
        }
    }
    return [lsort -unique $clocks]
}

# {sram clock registers earliest mean lead} for every SRAM
proc sram_leads {corner} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set sram [$inst getName]
        set clock [sram_clock_arrival $sram/A_CLK $corner]
        set arrivals {}
        foreach pin [sram_read_registers $sram] {
            set arrival [sram_clock_arrival $pin $corner]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        if {$clock eq "" || [llength $arrivals] == 0} {
            utl::error FLW 971 "$sram has no clock arrival at $corner on its clock pin or its read registers."
        }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend rows [list $sram $clock [llength $arrivals] $earliest $mean [expr {$earliest - $clock}]]
    }
    return $rows
}

proc report_sram_leads {corner} {
    foreach row [sram_leads $corner] {
        lassign $row sram clock registers earliest mean lead
        puts [format "SRAM lead %s %-16s clock %.3f ns, %2d read registers from %.3f ns (mean %.3f), lead %.3f ns" \
            $corner $sram $clock $registers $earliest $mean $lead]
    }
}

proc check_sram_leads {} {
    set need $::env(SRAM_CLOCK_DATA_NEED)
    set short {}
    foreach row [sram_leads slow] {
        lassign $row sram clock registers earliest mean lead
        if {[string match *u_dmem* $sram] && $lead < $need} {
            lappend short [format "%s %.3f ns" $sram $lead]
        }
    }
    report_sram_leads slow
    if {[llength $short]} {
        utl::error FLW 972 "Data SRAM clock leads under the need of $need ns at the slow corner: [join $short {, }]."
    }
    puts "SRAM leads: both data SRAMs at $need ns or more"
}
