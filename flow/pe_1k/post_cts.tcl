# SRAM clock pins back on the register tree, each ahead of its read registers
source [file join [file dirname [info script]] sram_leads.tcl]
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]

proc centre {iterm} {
    set micron [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / double($micron)}] [expr {$y / double($micron)}]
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
                set arrival [sram_clock_arrival "[$inst getName]/[[$iterm getMTerm] getName]" slow]
                if {[llength [$out getITerms]] <= 8 && $arrival ne ""} {
                    lappend taps [list $out $arrival {*}[centre $iterm]]
                }
            }
        }
    }
    return $taps
}

# Hang a buffer on a tap, beside the tap's driver
# The tree then gains only a few microns of wire, and the buffer drives the long wire to the SRAM.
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

# Lead and slew at the SRAM's clock pin as the buffer now stands, slow corner
proc measure {sram registers} {
    estimate_parasitics -placement
    set clock [sram_clock_arrival $sram/A_CLK slow]
    set earliest [tcl::mathfunc::min {*}[lmap pin $registers {sram_clock_arrival $pin slow}]]
    list [expr {$earliest - $clock}] [get_property [get_pins $sram/A_CLK] slew_max]
}

# Taps and buffer sizes tried for each SRAM
# The tap sets the lead in steps of one tree level, the buffer's size the delay and slew of the long wire
# to the SRAM. A trial scores one for a lead of at least the need and one for a slew of at most 0.18 ns
# at slow, which is about 135 ps at the typical corner, inside sign-off's 150 ps for a clock pin. Of the
# best scores, the lead nearest the aim wins, and a near tap is preferred by 50 ps for each 100 um.
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set guess 0.2
set slew_limit 0.18
set taps [tree_taps]

foreach entry $::sram_clock_pins {
    lassign $entry sram pin_name
    set pin [[$block findInst $sram] findITerm $pin_name]
    set registers [sram_read_registers $sram]
    set arrivals [lmap register $registers {sram_clock_arrival $register slow}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    if {[string match *u_dmem* $sram]} {
        set aim $::env(SRAM_CLOCK_DATA_LEAD)
        set need $::env(SRAM_CLOCK_DATA_NEED)
    } else {
        set aim $::env(SRAM_CLOCK_LEAD)
        set need 0.0
    }

    set name "sram_clock_buffer_[lindex [split $sram .] 0]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sizes 0]] $name]
    set out_net [odb::dbNet_create $block "${name}_clk"]
    $out_net setSigType CLOCK
    [$buffer findITerm X] connect $out_net
    $pin connect $out_net
    lassign [centre $pin] pin_x pin_y

    # The five taps that promise a lead nearest the aim, with the guessed delay of buffer and wire
    set ranked {}
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set promise [expr {$earliest - $arrival - $guess}]
        if {$promise < $need} {
            continue
        }
        set cost [expr {abs($promise - $aim) + 0.0005 * (abs($tap_x - $pin_x) + abs($tap_y - $pin_y))}]
        lappend ranked [list $cost $tap]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 4]
    if {[llength $ranked] == 0} {
        utl::error FLW 973 "No tree net arrives early enough to give $sram a lead of $need ns."
    }

    set best ""
    foreach candidate $ranked {
        set tap [lindex $candidate 1]
        lassign $tap net arrival tap_x tap_y
        set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
        hang $buffer $tap
        foreach size $sizes {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            lassign [measure $sram $registers] lead slew
            set fits [expr {($lead >= $need) + ($slew <= $slew_limit)}]
            set cost [expr {abs($lead - $aim) + 0.0005 * $distance}]
            puts [format "SRAM clock trial %s: %s on %s, lead %.3f ns, slew %.3f ns" $sram $size [$net getName] $lead $slew]
            if {$best eq "" || $fits > [lindex $best 0] || ($fits == [lindex $best 0] && $cost < [lindex $best 1])} {
                set best [list $fits $cost $tap $size]
            }
        }
    }
    lassign $best fits cost tap size
    hang $buffer $tap
    $buffer swapMaster [[ord::get_db] findMaster $size]
    puts [format "SRAM clock %s: %s on %s, aim %.2f ns" $sram $size [[lindex $tap 0] getName] $aim]
}
global_connect
detailed_placement
estimate_parasitics -placement
report_sram_leads slow

# Constraints again and repair, as at every level, then the leads held to their need
source [file join [file dirname [info script]] .. common post_cts.tcl]
estimate_parasitics -placement
check_sram_leads
