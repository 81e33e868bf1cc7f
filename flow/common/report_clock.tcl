# Clock tree report of a saved stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(REPORT_FILE) w]

# The timer's name of an instance, without the database's escapes
proc sta_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Latency of the rising clock edge at a pin, midway between early and late
proc latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "%5d pins  min %.3f  mean %.3f  max %.3f  spread %.3f" [llength $values] [lindex $sorted 0] $mean \
        [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# Registers, with the clock gate (or none) that each hangs from
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock] || [string match *slgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set driver ""
    set net [[$inst findITerm CLK] getNet]
    while {$driver eq ""} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || ![string match clkbuf* [$source getName]]} {
            set driver [expr {$source eq "" ? "clk" : [$source getName]}]
        } else {
            set net [[$source findITerm A] getNet]
        }
    }
    lappend registers [list [get_full_name $pin] $driver]
}

# Registers on port paths: those joined to a data port by a wire or through port buffers. Inputs are
# followed downstream and outputs upstream.
proc port_register_pins {net downstream} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {$downstream ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend pins "[sta_name $inst]/CLK"
        } elseif {[regexp {_(buf|dly)[a-z]*_} [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
                if {($downstream ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                    lappend pins {*}[port_register_pins [$other getNet] $downstream]
                }
            }
        }
    }
    return $pins
}
set port_registers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|rst_n|scan_en|test_mode|scan_in.*|scan_out.*)$} [$bterm getName]]} {
        continue
    }
    lappend port_registers {*}[port_register_pins [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]]
}
set port_registers [lsort -unique $port_registers]

foreach corner {slow fast} {
    puts $report "Corner $corner"
    set all {}
    foreach entry $registers {
        lassign $entry pin driver
        set value [latency $pin $corner]
        if {$value ne ""} {
            dict set latencies $pin $value
            dict lappend by_gate $driver $value
            lappend all $value
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts $report "  registers        [summary $all]"

    set offsets {}
    foreach pin $port_registers {
        if {[dict exists $latencies $pin]} {
            lappend offsets [expr {abs([dict get $latencies $pin] - $mean)}]
        }
    }
    puts $report [format "  port registers   %5d pins  farthest from the mean %.3f" [llength $offsets] [tcl::mathfunc::max {*}$offsets]]

    # Branches: the ungated registers and those behind each clock gate
    set gate_means {}
    dict for {driver values} $by_gate {
        if {$driver eq "clk"} {
            puts $report "  ungated          [summary $values]"
        } else {
            lappend gate_means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    puts $report [format "  gated branches   %5d  branch means from %.3f to %.3f" [llength $gate_means] \
        [tcl::mathfunc::min {*}$gate_means] [tcl::mathfunc::max {*}$gate_means]]
    if {$corner eq "slow"} {
        set slow_branches $by_gate
    }

    # SRAM clock pins against their read registers
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set captures {}
        foreach iterm [$inst getITerms] {
            if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    set pin "[sta_name [$load getInst]]/CLK"
                    if {[$load isInputSignal] && [dict exists $latencies $pin]} {
                        lappend captures [dict get $latencies $pin]
                    }
                }
            }
        }
        set arrival [latency [get_pins [$inst getName]/A_CLK] $corner]
        set read_mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
        puts $report [format "  SRAM %-16s clock %.3f  read registers %.3f  lead %.3f" [$inst getName] $arrival $read_mean \
            [expr {$read_mean - $arrival}]]
    }
    set by_gate {}
    set latencies {}
}

# Clock gates at the slow corner: latency at the gate and at the registers behind it
puts $report "\nClock gates, slow corner"
foreach gate [lsort [dict keys $slow_branches]] {
    if {$gate eq "clk"} {
        continue
    }
    set values [dict get $slow_branches $gate]
    puts $report [format "  %-44s gate %.3f  registers %4d  from %.3f to %.3f" $gate [latency [get_pins $gate/CLK] slow] \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Tree cells and the scan_en tree
set tree_cells [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkbuf*]]
puts $report "\nClock tree cells: $tree_cells"
set nets [list [[$block findBTerm scan_en] getNet]]
set levels 0
set buffers 0
set widest 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
                incr buffers
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr levels
}
puts $report "scan_en tree: $levels levels, $buffers buffers, fanout at most $widest"
puts $report ""
close $report

report_clock_skew -digits 3 >> $::env(REPORT_FILE)
