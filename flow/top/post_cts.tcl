# Staging SRAM clock pins back on the register tree, port buffers, then the repair after the tree
# Both pins of an SRAM go on one net of the clk tree, chosen so that they lead the registers that take
# the read data (stage0_word, stage1_word) by about SRAM_CLOCK_LEAD at the slow corner. The read path is
# 6.4 to 6.6 ns of the 8.5 ns period, and the write side has time to spare.
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]
set lead $::env(SRAM_CLOCK_LEAD)
estimate_parasitics -placement

# Late arrival of the rising clk edge at a pin, slow corner
proc clk_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $pin]]
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return $late
    }
    return ""
}

proc sta_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Nets of the ungated tree that can take two more loads: {net arrival x y}
# Only the tree cells between the clock port and the clock gates are walked, because an SRAM must see
# every edge. A net below a gate also carries clk at about the right time, and one of them was once chosen.
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![string match clkbuf* [$inst getName]]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            lappend nets [$out getNet]
            if {[llength [[$out getNet] getITerms]] > 7} {
                continue
            }
            set arrival [clk_arrival "[sta_name $inst]/[[$out getMTerm] getName]"]
            if {$arrival ne ""} {
                lassign [$out getAvgXY] found x y
                lappend taps [list [$out getNet] $arrival [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
            }
        }
    }
}

# One net for each SRAM: 50 ps off the aim weighs as much as 100 um of wire
set by_sram {}
foreach entry $::sram_clock_pins {
    dict lappend by_sram [lindex $entry 0] [lindex $entry 1]
}
dict for {name pins} $by_sram {
    set inst [$block findInst $name]
    # Placement repair can put buffers on the read data, so the walk goes through buffers to the registers
    set captures {}
    set read_nets {}
    foreach iterm [$inst getITerms] {
        if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend read_nets [$iterm getNet]
        }
    }
    while {[llength $read_nets]} {
        set net [lindex $read_nets 0]
        set read_nets [lrange $read_nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            if {[$load_inst findITerm CLK] ne "NULL"} {
                set arrival [clk_arrival "[sta_name $load_inst]/CLK"]
                if {$arrival ne ""} {
                    lappend captures $arrival
                }
            } elseif {[string match sg13g2_buf_* [[$load_inst getMaster] getName]]} {
                set out [$load_inst findITerm X]
                if {[$out getNet] ne "NULL"} {
                    lappend read_nets [$out getNet]
                }
            }
        }
    }
    if {[llength $captures] == 0} {
        utl::error FLW 984 "No register that takes the read data of $name has a clk arrival."
    }
    set aim [expr {[tcl::mathop::+ {*}$captures] / [llength $captures] - $lead}]
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($micron)}]
    set pin_y [expr {$pin_y / double($micron)}]

    set best ""
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net arrival x y
        set cost [expr {abs($arrival - $aim) + 0.0005 * (abs($x - $pin_x) + abs($y - $pin_y))}]
        if {$cost < $best_cost && [llength [$net getITerms]] + [llength $pins] <= 8} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        utl::error FLW 982 "No net of the clk tree can take the clock pins of $name."
    }
    foreach pin $pins {
        [$inst findITerm $pin] connect $best
    }
    dict set by_sram $name [list $pins $captures $best]
}

estimate_parasitics -placement
dict for {name entry} $by_sram {
    lassign $entry pins captures net
    set pin_arrival [clk_arrival "$name/[lindex $pins 0]"]
    set mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
    puts [format "SRAM clock %s: %.3f ns, %d read registers at %.3f ns, lead %.3f ns, on %s" \
        $name $pin_arrival [llength $captures] $mean [expr {$mean - $pin_arrival}] [$net getName]]
}

# Port buffers
# Sign-off wants a buffer between each switching port and the logic, and placement repair can take one
# away (res_ready lost its own once). Such an input gets a buffer of its own again, kept by dont_touch. clk,
# the analog inputs and the ports held by case analysis in every mode are left as they are.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [regexp {^(clk|test_mode|scan_en|adc_vin.*)$} $name]} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0 || [llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_[string map {[ _ ] {}} $name]"]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "${name}_buffered"]
    foreach load $loads {
        $load disconnect
        $load connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    set_dont_touch [get_cells [$buffer getName]]
    puts "Port buffer put back on $name"
}

# Forwarded clock delay
# The tree builder balances the axi_aclk pin like a register, so a delay in front of it in the RTL would be
# taken back by the tree. The delay that holds the pin behind the shift-mode reference of the flat design
# therefore goes in once the tree stands: one delay cell between the tree and the pin, about 0.7 ns at the
# slow corner and 0.3 ns at the fast one. The floorplan document derives it, and the clock tree report
# holds the result to its window.
set aclk_port [$block findBTerm axi_aclk]
set port_net [$aclk_port getNet]
set tree_net [odb::dbNet_create $block axi_aclk_tree]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
}
set delay_cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ACLK_DELAY_CELL)] aclk_delay]
set pin_box [[lindex [$aclk_port getBPins] 0] getBBox]
$delay_cell setLocation [$pin_box xMin] [$pin_box yMin]
$delay_cell setPlacementStatus PLACED
[$delay_cell findITerm A] connect $tree_net
[$delay_cell findITerm X] connect $port_net
set_dont_touch [get_cells aclk_delay]
puts "Delay cell $::env(CTS_ACLK_DELAY_CELL) put in front of axi_aclk"
global_connect

# Spare flops held again before the repair
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch true
    }
}

source [file join [file dirname [info script]] .. common post_cts.tcl]
