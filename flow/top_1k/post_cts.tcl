# Staging SRAM clocks, port buffers and the forwarded clock's delay, then the repair after the tree
# Each SRAM's clock pins go on a net of their own, driven by a cell beside the pins from a net of the
# ungated clk tree nearer the root. The tap net and the cell are chosen so that the pins lead the registers
# that take the read data by the lead planned in SRAM_CLOCK_LEADS at the slow corner. The 1024-word
# u_stage1 reads in up to 7.71 ns of the 8.5 ns period, so its lead is what lets the read meet timing
# (floorplan document, staging SRAM clocks).
set block [ord::get_db_block]
set db [ord::get_db]
set micron [[$block getTech] getDbUnitsPerMicron]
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

# Trunk nets of the ungated tree: {net arrival x y}
# Only the tree cells between the clock port and the clock gates are walked, because an SRAM must see
# every edge. A tap is a net that drives tree buffers alone, so that no register's leaf gains a load.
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
            set loads [lmap iterm [[$out getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
            if {[llength $loads] > 6 || [llength [lsearch -all -inline -not -glob [lmap load $loads {$load getName}] clkbuf*]]} {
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
puts "SRAM clock taps: [llength $taps] nets of the ungated tree with room for one more load"

# Registers that take an SRAM's read data, through any buffers that placement repair put on it
proc read_captures {inst} {
    set read_nets {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend read_nets [$iterm getNet]
        }
    }
    set captures {}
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
    return $captures
}

# Tap cell of one SRAM, driving its clock pins from a tree net
proc connect_tap {inst master tap_net clock_net} {
    set name "[string map {. _} [$inst getName]]_clock_tap"
    set cell [[ord::get_db_block] findInst $name]
    if {$cell ne "NULL"} {
        odb::dbInst_destroy $cell
    }
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    lassign $::tap_place x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            $iterm connect $tap_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $clock_net
        }
    }
    return $cell
}

set sram_pins {}
foreach entry $::sram_clock_pins {
    dict lappend sram_pins [lindex $entry 0] [lindex $entry 1]
}
set planned [dict create {*}$::env(SRAM_CLOCK_LEADS)]
dict for {name pins} $sram_pins {
    if {![dict exists $planned $name]} {
        utl::error FLW 985 "SRAM_CLOCK_LEADS plans no lead for $name."
    }
    set lead [dict get $planned $name]
    set inst [$block findInst $name]
    set captures [read_captures $inst]
    if {[llength $captures] == 0} {
        utl::error FLW 984 "No register that takes the read data of $name has a clk arrival."
    }
    set capture [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
    set aim [expr {$capture - $lead}]

    # The cell goes on a site in the row just below the pins, which lie on the SRAM's south edge
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
    set ::tap_place [list $pin_x [expr {[[$inst getBBox] yMin] - round(12.0 * $micron)}]]
    set pin_x [expr {$pin_x / double($micron)}]
    set pin_y [expr {$pin_y / double($micron)}]
    set clock_net [odb::dbNet_create $block "[string map {. _} $name]_clock"]
    $clock_net setSigType CLOCK
    foreach pin $pins {
        [$inst findITerm $pin] connect $clock_net
    }

    # Each cell is tried once on the tap nearest the aim less a first guess of its delay, and then on the
    # tap nearest the aim less the delay it showed. The pair closest to the aim wins, where 50 ps weigh as
    # much as 100 um of wire to the tap.
    set best {}
    set best_cost 1e9
    foreach master $::env(SRAM_CLOCK_TAP_CELLS) {
        set delay 0.15
        for {set round 0} {$round < 2} {incr round} {
            set chosen ""
            set chosen_cost 1e9
            foreach tap $taps {
                lassign $tap net arrival x y
                set cost [expr {abs($arrival + $delay - $aim) + 0.0005 * (abs($x - $pin_x) + abs($y - $pin_y))}]
                if {$cost < $chosen_cost} {
                    set chosen $tap
                    set chosen_cost $cost
                }
            }
            lassign $chosen net arrival x y
            connect_tap $inst $master $net $clock_net
            estimate_parasitics -placement
            set reached [clk_arrival "$name/[lindex $pins 0]"]
            if {$reached eq ""} {
                utl::error FLW 986 "The clock of $name does not reach its pins through $master."
            }
            set delay [expr {$reached - $arrival}]
            set cost [expr {abs($reached - $aim) + 0.0005 * (abs($x - $pin_x) + abs($y - $pin_y))}]
            if {$cost < $best_cost} {
                set best [list $master $net $reached]
                set best_cost $cost
            }
        }
    }
    lassign $best master net reached
    connect_tap $inst $master $net $clock_net
    puts [format "SRAM clock %s: %s from %s, pins at %.3f ns, %d read registers at %.3f ns, lead %.3f ns (planned %.2f)" \
        $name $master [$net getName] $reached [llength $captures] $capture [expr {$capture - $reached}] $lead]
}
detailed_placement
estimate_parasitics -placement

# Port buffers
# Sign-off wants a buffer between each switching port and the logic, and placement repair can take one
# away. Such an input gets a buffer of its own again, kept by dont_touch. clk, the analog inputs and the
# ports held by case analysis in every mode are left as they are.
set buffer_master [$db findMaster sg13g2_buf_2]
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
# One delay cell between the tree and the axi_aclk pin once the tree stands, as in lullaby_top (floorplan
# document, forwarded clock). The clock tree report holds the result to its window.
set aclk_port [$block findBTerm axi_aclk]
set port_net [$aclk_port getNet]
set tree_net [odb::dbNet_create $block axi_aclk_tree]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
}
set delay_cell [odb::dbInst_create $block [$db findMaster $::env(CTS_ACLK_DELAY_CELL)] aclk_delay]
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

# SRAM clock leads held as they stand, then the repair
foreach inst [$block getInsts] {
    if {[string match *_clock_tap [$inst getName]]} {
        set_dont_touch [get_cells [sta_name $inst]]
    }
}
source [file join [file dirname [info script]] .. common post_cts.tcl]
source [file join [file dirname [info script]] lead_check.tcl]
