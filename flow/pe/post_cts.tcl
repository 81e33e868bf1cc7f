# SRAM clock pins back on the register tree, each ahead of its read registers
set block [ord::get_db_block]
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

# Late arrival of a rising clock edge at a pin at the slow corner, or empty where the clock is inverted
proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $pin]]
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return $late
    }
    return ""
}

proc centre {iterm} {
    set micron [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / double($micron)}] [expr {$y / double($micron)}]
}

# Clock pins of the registers behind the read data
proc capture_clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set clock [[$load getInst] findITerm CLK]
            if {[$load isInputSignal] && $clock ne "NULL"} {
                lappend pins "[[$load getInst] getName]/CLK"
            }
        }
    }
    return [lsort -unique $pins]
}

# Nets of the ungated tree with room for one more load: {net arrival x y}
# Only the tree cells between the clock port and the clock gates are walked, because the SRAMs must see
# every edge: a configuration write can take one in a stalled cycle.
proc tree_taps {} {
    set block [ord::get_db_block]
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
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set out [$iterm getNet]
                lappend nets $out
                set arrival [rising_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[llength [$out getITerms]] <= 8 && $arrival ne ""} {
                    lappend taps [list $out $arrival {*}[centre $iterm]]
                }
            }
        }
    }
    return $taps
}

# Best tap for an arrival aim at a pin: 50 ps of error counts as much as 100 um of wire to the SRAM
proc best_tap {taps aim x y} {
    set best ""
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set cost [expr {abs($arrival - $aim) + 0.0005 * (abs($tap_x - $x) + abs($tap_y - $y))}]
        if {$cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    return $best
}

# Feed the buffer from a tap and place it beside the tap's driver
# The tree then gains only a few microns of wire, and the buffer drives the long wire to the SRAM. A buffer
# at the SRAM pin once hung a 428 um branch on the net of the adder's clock gate and made that branch late.
proc hang {buffer tap} {
    set micron [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
    lassign $tap net arrival tap_x tap_y
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    $buffer setLocation [expr {round($tap_x * $micron)}] [expr {round($tap_y * $micron)}]
    $buffer setPlacementStatus PLACED
}

# One buffer for each SRAM, aimed at SRAM_CLOCK_LEAD ahead of the mean of its read registers
estimate_parasitics -placement
set taps [tree_taps]
set buffers {}
foreach entry $::sram_clock_pins {
    lassign $entry name pin_name
    set inst [$block findInst $name]
    set pin [$inst findITerm $pin_name]
    set captures [capture_clock_pins $inst]
    set target [expr {[tcl::mathop::+ {*}[lmap capture $captures {rising_arrival $capture}]] / [llength $captures] - $lead}]

    set buffer_name "sram_clock_buffer_[lindex [split $name .] 0]"
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set out_net [odb::dbNet_create $block "${buffer_name}_clk"]
    $out_net setSigType CLOCK
    [$buffer findITerm X] connect $out_net
    $pin connect $out_net

    lassign [centre $pin] pin_x pin_y
    set tap [best_tap $taps [expr {$target - 0.1}] $pin_x $pin_y]
    hang $buffer $tap
    lappend buffers [list $buffer $pin $tap $target $captures $pin_x $pin_y]
}
global_connect
detailed_placement

# Second choice with the buffer's own delay and wire as measured
estimate_parasitics -placement
foreach entry $buffers {
    lassign $entry buffer pin tap target captures pin_x pin_y
    set own [expr {[rising_arrival "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] - [rising_arrival [$buffer getName]/A]}]
    set better [best_tap $taps [expr {$target - $own}] $pin_x $pin_y]
    if {[lindex $better 0] ne [lindex $tap 0]} {
        hang $buffer $better
    }
}
detailed_placement
estimate_parasitics -placement

# Leads as built
foreach entry $buffers {
    lassign $entry buffer pin tap target captures
    set sram [[$pin getInst] getName]
    set arrival [rising_arrival "$sram/[[$pin getMTerm] getName]"]
    set mean [expr {[tcl::mathop::+ {*}[lmap capture $captures {rising_arrival $capture}]] / [llength $captures]}]
    puts [format "SRAM clock %s: %.3f ns, %d read registers at %.3f ns mean, lead %.3f ns (aim %.3f), from %s" \
        $sram $arrival [llength $captures] $mean [expr {$mean - $arrival}] $lead [[[$buffer findITerm A] getNet] getName]]
}

# Constraints again and repair, as at every level
source [file join [file dirname [info script]] .. common post_cts.tcl]
