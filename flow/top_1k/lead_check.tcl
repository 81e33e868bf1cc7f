# Staging SRAM clock leads against their need, slow corner
# The need of an SRAM follows from its own Liberty and its read registers: the read must arrive
# SRAM_CLOCK_SLACK before the register's setup, so
#   need = t_access x 1.05 + t_setup + uncertainty - period + SRAM_CLOCK_SLACK
# with the worst clock-to-output of the macro's slow view, the 5% late derate of the constraints, and the
# setup and uncertainty that the timer gives the worst read path. The lead is paid for on the macro's own
# inputs, so the worst path into its address, data and enable pins must keep SRAM_CLOCK_SLACK as well.
# The flow stops on either miss. Sourced at the end of the tree stage, and by the clock report.
set lead_block [ord::get_db_block]
set late_derate 1.05
set lead_aim $::env(SRAM_CLOCK_SLACK)
estimate_parasitics -placement

proc lead_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $pin]]
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return $late
    }
    return ""
}

# Worst clock-to-output of a macro's slow Liberty view, over both output tables
proc access_time {master} {
    foreach library $::env(ADDITIONAL_SLOW_LIBS) {
        if {![string match "*/${master}_slow_*.lib" $library]} {
            continue
        }
        set handle [open $library]
        set text [read $handle]
        close $handle
        set worst ""
        set tables {(cell_rise|cell_fall)\([^)]*\)\s*\{[^\}]*?values\s*\(([^;]*)\);}
        foreach {whole kind values} [regexp -all -inline $tables $text] {
            foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $values] {
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                }
            }
        }
        if {$worst eq ""} {
            utl::error FLW 993 "$library gives no clock-to-output table."
        }
        return $worst
    }
    utl::error FLW 994 "No slow Liberty view of $master among ADDITIONAL_SLOW_LIBS."
}

set lead_faults {}
set lead_lines {}
foreach {name planned} $::env(SRAM_CLOCK_LEADS) {
    set inst [$lead_block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 995 "SRAM_CLOCK_LEADS names $name, which the design does not hold."
    }
    set master [[$inst getMaster] getName]
    set t_access [access_time $master]

    # Worst read path, from the macro's clock pins to the registers at its outputs
    with_output_to_variable read_path [list report_checks -scenes slow -path_delay max -format full -digits 4 \
        -from [get_pins "$name/A_CLK $name/B_CLK"]]
    if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $read_path -> setup_step]
        || ![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $read_path -> uncertainty_step]
        || ![regexp {(-?[0-9.]+)\s+slack} $read_path -> read_slack]} {
        puts $read_path
        utl::error FLW 996 "No read path from the clock pins of $name could be read."
    }
    set t_setup [expr {abs($setup_step)}]
    set uncertainty [expr {abs($uncertainty_step)}]
    set period [get_property [get_clocks clk] period]
    set need [expr {$t_access * $late_derate + $t_setup + $uncertainty - $period + $lead_aim}]

    # Lead as built: read registers' mean clk arrival less the SRAM's clock pins
    set captures {}
    foreach iterm [$inst getITerms] {
        if {![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set frontier [list [$iterm getNet]]
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {![$load isInputSignal]} {
                    continue
                }
                if {[$load_inst findITerm CLK] ne "NULL"} {
                    set arrival [lead_arrival "[string map {\\ {}} [$load_inst getName]]/CLK"]
                    if {$arrival ne ""} {
                        dict set captures [$load_inst getName] $arrival
                    }
                } elseif {[string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
                    lappend frontier [[$load_inst findITerm X] getNet]
                }
            }
        }
    }
    set pins {}
    foreach pin {A_CLK B_CLK} {
        set arrival [lead_arrival "$name/$pin"]
        if {$arrival eq ""} {
            utl::error FLW 997 "The clock does not reach $name/$pin."
        }
        lappend pins $arrival
    }
    if {[dict size $captures] == 0} {
        utl::error FLW 998 "No register that takes the read data of $name has a clk arrival."
    }
    set values [dict values $captures]
    set capture [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set lead [expr {$capture - [tcl::mathfunc::max {*}$pins]}]

    # Worst path into the macro's own inputs, which the lead makes earlier
    set patterns {A_ADDR* A_DIN* A_WEN A_REN A_MEN A_BM* B_ADDR* B_DIN* B_WEN B_REN B_MEN B_BM*}
    set inputs [get_pins -quiet [lmap pattern $patterns {string cat $name / $pattern}]]
    with_output_to_variable write_path [list report_checks -scenes slow -path_delay max -format full -digits 4 \
        -to $inputs]
    if {![regexp {(-?[0-9.]+)\s+slack} $write_path -> write_slack]} {
        puts $write_path
        utl::error FLW 999 "No path into the inputs of $name could be read."
    }

    lappend lead_lines [format "SRAM lead %s (%s): t_access %.3f, setup %.3f, need %.3f ns, planned %.2f,\
 built %.3f ns; read slack %+.3f, input slack %+.3f ns" \
        $name $master $t_access $t_setup $need $planned $lead $read_slack $write_slack]
    if {$lead < $need} {
        lappend lead_faults [format "%s leads its read registers by %.3f ns, short of the %.3f ns that its read needs" \
            $name $lead $need]
    }
    if {$write_slack < $lead_aim} {
        lappend lead_faults [format "%s's inputs keep %.3f ns of setup slack under its lead, short of %.2f ns" \
            $name $write_slack $lead_aim]
    }
}
puts [join $lead_lines \n]
if {[llength $lead_faults]} {
    foreach fault $lead_faults {
        puts "SRAM lead check: $fault"
    }
    utl::error FLW 992 "[llength $lead_faults] SRAM clock lead checks failed."
}
