# PE pin placement, from the placed SRAMs
# West and east pins pair up at the same height, so that a link or scan chain crosses the channel to the
# neighbouring PE in a straight wire. Everything else goes on the north edge, in the gap beside the
# program SRAM.
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($micron)}]
set die_right [expr {[$die xMax] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]

# Every third track of Metal3 (west, east) and Metal4 (north)
set side_layer Metal3
set side_pitch 1.26
set north_layer Metal4
set north_pitch 1.44
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc macro_box {pattern} {
    set micron [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($micron)}}]
        }
    }
    utl::error FLW 911 "No macro matches $pattern."
}

# Pins ordered by bit within each bus, buses in the order given
proc ports_matching {patterns} {
    set ports {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                set bit 0
                regexp {\[(\d+)\]$} $name -> bit
                lappend group [list $bit $name]
            }
        }
        foreach entry [lsort -integer -index 0 $group] {
            lappend ports [lindex $entry 1]
        }
    }
    return $ports
}

proc on_track {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

# Band between the SRAM strips
lassign [macro_box *u_prog*] program_left program_bottom program_right program_top
set band_bottom 0.0
foreach pattern {*u_dmem0* *u_dmem1*} {
    set band_bottom [expr {max($band_bottom, [lindex [macro_box $pattern] 3])}]
}
set band_bottom [expr {$band_bottom + $halo_y}]
set band_top [expr {$program_bottom - $halo_y}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set band_height [expr {$band_top - $band_bottom}]

# Links, Y below X, each bus then valid then credit
set west_links [ports_matching {yin_data* yin_valid yin_credit xin_data* xin_valid xin_credit}]
set east_links [ports_matching {yout_data* yout_valid yout_credit xout_data* xout_valid xout_credit}]
if {[llength $west_links] != [llength $east_links]} {
    utl::error FLW 912 "West and east links differ: [llength $west_links] against [llength $east_links] pins."
}
set y [on_track [expr {$band_middle - ([llength $west_links] - 1) * $side_pitch / 2}] 0.42]
foreach west $west_links east $east_links {
    place_pin -pin_name $west -layer $side_layer -location [list $die_left $y] -force_to_die_boundary
    place_pin -pin_name $east -layer $side_layer -location [list $die_right $y] -force_to_die_boundary
    set y [expr {$y + $side_pitch}]
}

# Scan chains
# Chain k is stitched through the k-th quarter of the band from the south, so its pins sit in the middle
# of that quarter.
set scan_inputs [ports_matching {scan_in*}]
set scan_outputs [ports_matching {scan_out*}]
set chains [llength $scan_inputs]
foreach input $scan_inputs output $scan_outputs chain [lsearch -all $scan_inputs *] {
    set y [on_track [expr {$band_bottom + ($chain + 0.5) * $band_height / $chains}] 0.42]
    place_pin -pin_name $input -layer $side_layer -location [list $die_left $y] -force_to_die_boundary
    place_pin -pin_name $output -layer $side_layer -location [list $die_right $y] -force_to_die_boundary
}

# North gap
# Configuration requests west of the clock and test inputs, status east of them.
set placed [concat $west_links $east_links $scan_inputs $scan_outputs]
set north [ports_matching {cfg_valid cfg_write cfg_addr* cfg_wdata* clk rst_n scan_en test_mode sts_running sts_rvalid sts_rdata*}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ni $placed && $name ni $north && [$bterm getSigType] ni {POWER GROUND}} {
        utl::error FLW 913 "Port $name has no side in the pin plan."
    }
}
set gap_left [expr {$program_right + $halo_x}]
set span [expr {([llength $north] - 1) * $north_pitch}]
if {$gap_left + $span > $die_right - $north_pitch} {
    utl::error FLW 914 [format "%d north pins need %.1f um, the gap beside the program SRAM has %.1f um." \
        [llength $north] $span [expr {$die_right - $north_pitch - $gap_left}]]
}
set x [on_track [expr {($gap_left + $die_right - $span) / 2}] 0.48]
foreach name $north {
    place_pin -pin_name $name -layer $north_layer -location [list $x $die_top] -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
}
puts [format "Pins: %d west, %d east, %d north from x = %.2f to %.2f" \
    [expr {[llength $west_links] + $chains}] [expr {[llength $east_links] + $chains}] [llength $north] \
    [expr {$x - [llength $north] * $north_pitch}] [expr {$x - $north_pitch}]]
